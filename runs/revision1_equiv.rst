Equivalence of the first release 1.4 database
=============================================

Release 1.4 adds STATUS[11] OVERRUN in the metal and via layers of the routed
release 1.3 layout. The two registers that the RTL patch adds,
``u_frame.overrun_event`` and ``u_core_regs.sticky[3]``, stand in the fixed
netlist as the spare flops ``spare_r1_flop_core1`` and
``spare_r1_flop_core2`` of register island r1. Sign-off's equivalence checks
had never met such renamed registers in a metal fix, so we ran them on the
first fixed database before any other check.

What was run
------------

The fixed layout came from the metal-fix stage with
``flow/metal_fixes/overrun.txt`` on release 1.3's final database, at 8
threads, and the final views from the stock report and GDS steps::

   make SPARES=1 revision1-layout revision1-final
   make SPARES=1 revision1-synth
   signoff run signoff/cde_engine_revision1.toml --only equiv,rtl --out build/signoff_equiv14 -j 4 -v

``equiv`` compares the netlist of the fixed DEF with the patched RTL
synthesized alone with release 1.3's settings (build/revision1/synth), and
``rtl`` compares it with the patched RTL. The ``-v`` option only prints the
passed items too.

Result
------

::

   PASS  equiv        6 of 6 items passed, 76 s
           pass registers: 16667 of 16667 registers' next states proved equal to the synthesised netlist
           pass clocks: 16621 of 16621 registers' clocks and edges proved equal to the synthesised netlist
           pass resets: 16621 of 16621 registers' resets and sets proved equal to the synthesised netlist
           pass outputs: 64 of 64 outputs proved equal to the synthesised netlist
           pass macros: 530 of 530 macro inputs proved equal to the synthesised netlist
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  rtl          7 of 7 items passed, 604 s
           pass registers: 15439 of 16665 registers' next states proved equal to the RTL
           pass clocks: 16619 of 16619 registers' clocks and edges proved equal to the RTL
           pass resets: 16619 of 16619 registers' resets and sets proved equal to the RTL
           pass outputs: 64 of 64 outputs proved equal to the RTL
           pass macros: 530 of 530 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 1226 of 50497 compare points rest on 20000 random cycles (u_fft_col.g_stage[1].g_factor.g_w8.u_multiplier.operand[1][14], ...)
   SIGNOFF PARTIAL cde_engine_revision1 (not signed off): 2 passed; not run: ...

The ports items passed in both checks (the same port bits).

What it shows
-------------

Both registers were paired with their spare flops. Against the release 1.3
sign-off run, the counts of registers whose clock and reset were proved rose
by exactly two in each check, while the netlist's register total stayed the
same, because the spares were already there:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4, first fixed database
   * - equiv, registers
     - 16667 of 16667
     - 16667 of 16667
   * - equiv, clocks and resets
     - 16619
     - 16621
   * - rtl, clocks and resets
     - 16617
     - 16619
   * - rtl, next states proved
     - 15435 of 16665
     - 15439 of 16665

The points left unproved are the same kind as in release 1.3. equiv's
points.txt lists only the scan lockup latch (``scan_lockup_7``), as before.
rtl's lists 1226 multiplier registers of the FFT stages that rest on the
random runs (1230 in release 1.3, a slightly different set of the same
multipliers), and neither OVERRUN register is among them. The spare flops
keep the base's polarity (D takes the next value, QN its complement), which
the clock, reset and next-state proofs confirm.

A first database without the two delay buffers on the request_data[11] tap
also passed equiv with the same figures. We stopped its rtl run when the
buffers went into the fix file, and ran both checks again on the database
above. The check needed no setting for the renamed registers, so no
configuration change or stand-in proof was needed.

Not run here
------------

The bench, gate-level simulation, structure, crossings and the layout and
deck checks were not part of this run.
