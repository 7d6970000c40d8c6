Whole sign-off of the routed design, ROTATORS = 1
=================================================

The layout of RTL 08b81c4 was rebuilt from its floorplan with the flow of this
commit (2 um M8/M9 mesh, reset bypass muxes without their consensus term, port
flops beside their pins, gate fan-out split, hold ECO at a 10 ps margin) and
taken through the final step to GDS. ``signoff run signoff/cde_engine.toml``
then ran whole on it. The two runs before it are described in
``grid_rotators1.rst``.

.. image:: route_rotators1.png
   :width: 600

The picture shows the ten SRAMs, the clock tree and the cell columns, without
the signal wires and the supply mesh.

Verdict
-------

The run ended ``SIGNOFF FAIL cde_engine (not signed off): 27 passed; failed:
rtl``. Every layout, timing, power and deck check passed. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS / TT / FF, func (ps)
     - +32.8 / +185.3 / +235.4
   * - hold at SS / TT / FF, func (ps)
     - +28.1 / +20.7 / +12.0
   * - setup at SS, shift (ps)
     - +4,481.5
   * - port registers from the mean arrival, worst (ps)
     - 50.0 (limit 58.8)
   * - clock latency / skew (ps)
     - 343.9 / 108.1
   * - power, workload at TT (mW)
     - 86.7, of which 57.2 in the ten SRAMs (estimate, 4 mW each plus Liberty)
   * - static drop, VDD / VSS
     - 10.8 mV (1.54%) / 10.1 mV (1.44%), limit 3%
   * - drc
     - 0 markers beyond the 12 stock rules (42,137 stock markers), on 118 of 588 windows
   * - router violations, opens, shorts
     - 0
   * - die / core (um2)
     - 56,023 / 54,993 (277.40 x 201.96 um)
   * - cells (no fill, decap or tap) / cell area
     - 73,307 / 12,087 um2
   * - wire length (um)
     - 352,970

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - setup (ps)
     - hold (ps)
     - instances
   * - placement (ideal clocks)
     - -229.7 (in_accept)
     - -6.6
     - 70,009
   * - detailed route, our extraction
     - +27.8
     - +8.7
     - 76,020
   * - after the hold ECO (1,737 cells, one round)
     - +27.8
     - +12.2
     - 77,757

At placement the in_accept output missed its budget by 229.7 ps: its flop was
put beside the pin, but the inverter between flop and pin stayed where the
placer had left it, so the path crossed the core twice. Repair after the tree
mended it (+20.7 ps at the tree), and the port budgets pass at sign-off, but
the step should move such a flop's buffers and inverters with it. The router
left no violation after routing or after the ECO. The ECO's
margin of 10 ps is kept on purpose; its 1,737 delay cells are 2.4% of the
instances.

What failed or was not run
--------------------------

The rtl check failed on register correspondence, not on a wrong gate:

.. code-block:: text

   fail registers: 8 of 16667 registers' next states differ from the RTL:
     u_fft_col.first[0], u_fft_row.first[0], u_ifft_col.first[0],
     u_ifft_row.first[0], u_ct3.capture_first and 3 more
   note: 5 registers of the final netlist have no partner: scan_lockup_7,
     u_fft_col.g_stage[5].u_butterfly.u_markers.first_line[1], ...

All eight are frame markers. Synthesis joins registers that hold the same
value from reset on, and kept the marker of one unit's last delay line in
place of the next unit's copy, so the names no longer pair up. The equiv check
(final netlist against synthesis) passed, and the equivalence checker's proof
of the placed netlist against the RTL is the stand-in. Listing these registers
under [[retimed]] is the next step; the rtl check takes 41 minutes and was not
run again.

Our own checks on the same layout: the scan shift through all eight chains
passed on the placed and the final netlist (2,204 cycles), the four-state
reset check passed on the RTL and on the synthesized, placed and final
netlists, the Vt mix holds no SLVT cell at any stage, and the clock report ran
at both corners. The placed size check fails (70,009 placed instances against
at most 55,000), which stands in ``signoff/pending``. The whole
``make signoff`` target, which rebuilds from a clean checkout before the run,
was not run end to end; the layout signed off here was built by the same make
targets from the floorplan on, on the netlist that synthesis had already
written.
