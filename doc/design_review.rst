Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it and recomputed its budgets. The index algebra, the bank schedule, the
latency sum, throughput, the register map and the SRAM facts held. The table
keeps each fault found, its fix and the test or run that covers it. Bench runs
are named as in ``design.json`` (for example ``test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Each corner turn wrote every sample through a 64-entry delay, about
       10,000 cells and 256 cycles in all.
     - medium
     - Read 64 cycles ahead. A frame's read starts 4,032 cycles after its first
       sample, and each sample is written on arrival to the address read 64
       cycles earlier.
     - The bank assertion in cde_corner_turn, live in every bench run; bench
       runs ``test=workload`` (back to back) and ``test=refusal_gaps`` (bubble
       frames) bit-exact against the model.
   * - DR-02
     - A gated flop misses the synchronous reset while its gate is closed.
     - high
     - Every clock gate is held open while its domain's reset is asserted.
     - Four-state simulation from reset with no traffic on the RTL and the
       netlists (``make xcheck``); bench run ``test=power_up``.
   * - DR-03
     - A cfg reset alone returned OVERLAP, SCALE and the shift to their defaults
       under blocks still in flight.
     - high
     - The data path uses core_clk copies, loaded only while idle and reset only
       by the core reset.
     - Bench run ``test=cfg_reset``.
   * - DR-04
     - The toggle handshake lost step across independent resets, giving a
       spurious response access or OKAY for a write that never happened.
     - high
     - Either reset clears both ends. An access still waiting for the core
       domain when it takes the reset ends with SLVERR.
     - Bench runs ``test=core_reset`` and ``test=cfg_reset``.
   * - DR-05
     - One-cycle core_clk events held in cfg_clk registers are lost on every
       other phase.
     - medium
     - Counters and sticky bits live on core_clk. AXI reads them over the timed
       path, and write-1-to-clear goes through the handshake.
     - Bench runs ``test=saturation`` (a block and a single saturation at
       each start phase against cfg_clk) and ``test=refusal_gaps`` (refusals
       and gaps at both phases).
   * - DR-06
     - An internal stage could overflow and wrap silently for a legal SCALE.
     - medium
     - Every stage saturates at its word width and sets the sticky saturation
       bit.
     - Bench run ``test=saturation`` (full-scale DC block, forward scaling off).
   * - DR-07
     - Gating the whole data path while idle stopped the response banks that
       firmware loads only while idle.
     - medium
     - The response banks and their registers stay on an ungated branch.
     - Bench run ``test=response``.
   * - DR-08
     - The south band held 79% of the logic in 43% of the free area (97% local
       utilization).
     - high
     - Macro pairs back to back with pins outward, logic columns between the
       buffers they join, column and band sizes from each unit's cells.
     - Trial placement with per-region utilization from
       ``flow/scripts/check_floorplan.tcl`` (``make check``, in CI), the trial
       global route (``make congestion``) and the layout picture, recorded in
       ``runs/place_rotators1.rst``.
   * - DR-09
     - The cell budget left out the corner-turn delays, so placed instances
       would end well above 50,000.
     - medium
     - Delays removed (DR-01). Placed instances budgeted with tree and repair
       overhead, and ROTATORS chosen by the placed count. After trial
       synthesis the plan was corrected to about 64,000 synthesized cells
       and 70,000 placed instances, because each pipeline's delay lines
       alone take 2,268 flops.
     - Trial synthesis and placement at ROTATORS = 1 and 2, recorded in
       ``runs/sizing.rst``, and the placed count of every layout against the
       corrected figure (``make place-summary``).
   * - DR-10
     - The sign-off cell ceiling of 100,000 lets a netlist of three times the
       requirement pass the size check.
     - low
     - No change to the ceiling, which is a locked limit. The project's own
       count holds the placed size to within 10% of the corrected 70,000
       either way, so a netlist well off the plan fails even where the
       ceiling passes it.
     - Placed instance count against 63,000 to 77,000 from
       ``signoff/scripts/place_summary.py`` (``make place-summary``), seen to
       fail at 60,000 and 80,000 (``make checks-bad``), and in the README's
       targets table.
   * - DR-11
     - SRAM address and control inputs driven straight from flops fail the
       macro's 50 ps hold at the fast corner.
     - medium
     - Each macro's clock pin joins the register tree ahead of its input flops.
       Hold buffers are the fallback.
     - Sign-off hold at FF on every macro input pin (``signoff run``, timing
       group) and the SRAM clock arrival against its input flops from
       ``signoff/scripts/clock_report.tcl`` (``make clock-report``).
   * - DR-12
     - Sign-off treats core_clk and cfg_clk as unrelated unless they are
       listed, so every timed crossing fails.
     - low
     - The sign-off configuration lists the pair under related_clocks. The
       crossing paths are also repaired for 35 ps of skew between the two
       clock pins either way, which the chip must hold.
     - Sign-off crossings check (``signoff run``, logic group), and the skew
       that the crossing paths tolerate on the routed block (``make
       clock-pair``, in ``make signoff``, ``runs/margins.rst``).

Second review
-------------

A second reading of the plan against the requirements gave four more cases,
found on paper. Each now has a directed test, an assertion or a timing check,
run on the design as it stands. The covering bench runs also run on broken
copies of the RTL (``make review-bad``, in CI), and each must fail there, to
show that the test sees the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Outcome and fix
     - Covered by
   * - DR-13
     - A reset pin asserted just before a clock edge reached every control
       register's D input, the clock gate enables, ENABLE and the AXI state
       machine straight from the synchronizer's capture flops, with no launch
       edge, so some flops could take it and others not, and the ports could go
       metastable. RTL simulation can't show it.
     - high
     - Held, and fixed: two plain flops retime each synchronizer's output, and
       registers, handshake ends and clock gates take only the retimed reset.
       Only the AXI output AND gates keep the early copy, so the slave shows
       no valid or ready while the reset is applied.
     - Reset path check on the placed database (``make reset-paths``, in CI),
       which fails on a database whose core reset skips the retiming flops
       (``make check-bad``); sign-off timing of the retimed reset paths; bench
       run ``test=core_reset`` (a response write with the reset pin falling
       20 ps before each of eight edges, a STATUS write cut by a core reset
       while blocks run).
   * - DR-14
     - After one domain's reset, blocks ran with settings other than those the
       registers show: after a core reset if the copies stayed at their reset
       values, and after a cfg reset with ENABLE set again before the engine
       drained, since the copies load only while idle.
     - high
     - The core reset half was already handled: IDLE follows the pipeline, not
       ENABLE, so the copies load from the registers on the first edge after a
       core reset. The cfg reset half held and is fixed: block-starts are
       refused after a cfg reset until the engine has been idle once. The RTL
       of commit 0cebe27, before the fix, accepted those blocks and failed the
       run (seen once, by hand); the ``stale`` copy of ``make review-bad``
       fails it the same way.
     - Bench run ``test=config_resets`` (settings other than the reset values,
       a core reset alone, then a cfg reset alone with ENABLE set again at
       once while blocks run back to back); the register unit bench in
       ``tests/unit/control`` checks the refusal flag through a cfg reset,
       while busy after it and once idle.
   * - DR-15
     - Under a rule of no logic between any pin and its flop, bready and
       rready could only reach a flop, so a slave could clear bvalid or rvalid
       one edge late and a master holding ready high would take a response
       twice.
     - medium
     - Already handled: the port-flop rule covers the sample ports only, and
       bready and rready at the pins decide the next bvalid and rvalid within
       the 1,180 ps budget. The interface document now says so.
     - Bench run ``test=response`` (every kind of access with bready and
       rready held high); the bench's master fails any response still valid
       after the edge that took it, which a copy of the slave that clears
       bvalid one edge late fails in every run.
   * - DR-16
     - A cfg reset after an odd number of requests, with both toggles at 1,
       could clear the core end one core_clk edge before the cfg end, which
       reads as a new request: a STATUS clear repeated over a new SAT, or a
       response access taken from a running block.
     - high
     - Already handled: the core end acts on no request while the synchronized
       cfg reset is low, and the cfg end checks the core reset before it looks
       at the acknowledge. With the reset now retimed, both ends still clear
       within that window.
     - Bench run ``test=saturation`` (a cfg reset after one request, with both
       toggles at 1, while a block that saturates once has set SAT, the pin
       falling before each kind of core_clk edge). A copy of the RTL without
       the mask loses SAT and fails it.

Release 1.1 ECO
---------------

The plan for SAT_UNITS as an ECO on the 1.0 layout was read the same way,
with the requirements alone, and gave five cases. The bench runs below are
those of the patched design description (``make eco-bench``, and sign-off's
bench on ``signoff/cde_engine_sat.toml``); ``make eco-bench-bad`` shows the
new run failing on broken copies of the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Flags clocked from a data-path leaf stop while the engine is idle, so
       a write of 1 after IDLE gets OKAY and leaves the bit set.
     - high
     - The flags sit in u_core_regs on the sticky bits' own leaf, and the ECO
       script stops if a clock gate lies between that leaf and core_clk.
     - Bench run ``test=sat_units`` (a block that saturates in one unit,
       ENABLE cleared, IDLE awaited, a write of 1 to that bit, read back 0,
       and the same for STATUS.SAT, for each unit). ``make eco-bad`` moves a
       sticky flop to the gated leaf of u_fft_col and the script stops at
       u_gate_fft_col.
   * - E-2
     - Repair and legalization on the changed paths resize, move or remove
       1.0 cells, and filler fills every free site, so the goals of no cell
       moved or removed fail.
     - medium
     - Every 1.0 cell is locked and don't-touch before placement and repair,
       and filler is taken only under new cells and filled again after
       routing.
     - Sign-off's frozen check on the ECO: cells_moved 0, cells_removed 0,
       cells_resized 0, cells_added 78 (goal at most 106). It counts no
       filler (``runs/eco_sat_units.rst``).
   * - E-3
     - The per-unit clamp nets need not survive flat synthesis, so the ECO
       could not tap one net per unit.
     - medium
     - Each unit's registered ``sat`` flag is the source, found by name, and
       the script stops if one is missing.
     - ``make eco-bad`` renames u_ifft_row.sat and the script stops with that
       name. Sign-off's equivalence check proves the ECO netlist equal to the
       synthesized patched RTL.
   * - E-4
     - A rebuild of 1.0 gives new GDS and parasitics checksums because of
       header dates.
     - low
     - None needed: the 1.0 flow zeroes the GDS dates, and the ECO starts only
       when the rebuilt DEF and netlist match the SHA-256 in the 1.0 release
       notes.
     - ``make eco-layout`` runs ``flow/scripts/eco_start_check.py`` first;
       ``make eco-bad`` shows it failing on an edited DEF.
   * - E-5
     - ID still reads 0x0CDE0100, so firmware can only probe 0x0020, which a
       1.0 engine answers with SLVERR.
     - low
     - ID reads 0x0CDE0110 in the RTL patch and the ECO.
     - Every bench run's register check on the patched RTL, and on the ECO
       netlist in sign-off's gate-level runs; ``make eco-checks`` reads ID
       0x0CDE0110 on the ECO netlist after reset.
   * - S-1
     - The 1 GHz grade kept the 1.0 outline, which 1.0 sized to exactly 53%
       start. 2,000 to 3,500 more flops would start it at 56% to 58%.
     - high
     - The grade's outline is sized again at 53% start from its own netlist
       with scan flops, within 1.1 to 1.4, with the 1.0 pin edges and order
       and the macro row. Every column and the south band are sized by their
       units' cells. The die area joins the grade's limits at its RTL freeze.
     - ``make GRADE=1g check`` (the floorplan check on the grade's placed
       design: 52.70% start, each region, pin sides, macro row, layers,
       chains) and ``make GRADE=1g check-bad``; sign-off's frozen check on
       ports and pin order against the 1.0 final layout
       (``signoff/cde_engine_1g.toml``).
   * - S-2
     - At 1,000 ps the in_accept output has 200 ps, which cannot also hold a
       clock insertion of some 120 ps from the south-edge clock pin.
     - rejected in part
     - The port budgets count from the mean clock arrival, as in 1.0, so the
       insertion is not in the 200 ps. What is left is the port flops'
       distance from the mean, kept within about 20 ps.
     - Sign-off's port budgets (slack) and its clocks check at every corner;
       the port flops against the mean arrival in ``make GRADE=1g margins``
       (``runs/grade_1g.rst``).
   * - S-3
     - Delaying every side signal by the cut moves operands that enter a
       product ahead of the cut one cycle too far, and a busy delayed by the
       added latency would accept an in_start 8 cycles after the first and
       give OKAY to a SCALE write in that window.
     - medium
     - Operands that enter ahead of a cut (coefficient and twiddle indices,
       the response read address) do not move; markers, valid bits and
       saturation flags move with the product. Busy still rises at
       acceptance.
     - The locked bench's runs on the grade's RTL, bit-exact at overlaps 256,
       1,024 and 2,048 (``test=overlap256``, ``test=workload``,
       ``test=overlap2048``), in sign-off's bench check; ``make
       grade-refusal`` (in_starts at +1 to +1,000 cycles and SCALE, OVERLAP,
       SHIFT and RESPONSE writes early in the first block's flight, on the
       grade's and release 1.1's RTL) and ``make grade-refusal-bad`` (busy
       seen 8 cycles late, SCALE writable while busy).
   * - S-4
     - On the grade's third layout the flow's routed timing read hold at FF
       as -5.0 ps where sign-off read +1.7 ps, so the hold ECO repaired
       against figures that sign-off does not share.
     - medium
     - The flow read its constraints before its wires, and the port delays'
       reference pin was picked on unwired clock arrivals. The grade's ECO,
       stage reports and post-tree repair now read the wires first. The
       flow's session reads within 0.9 ps of sign-off's on the fourth
       layout; the causes of what is left are recorded.
     - ``make GRADE=1g timing-sessions`` (the final layout in the flow's
       session and in one corner a session, on the flow's extraction and
       on sign-off's SPEF), against sign-off's slack check
       (``runs/flow_timing_1g.rst``).
   * - S-5
     - The grade's worst setup (+2.5 ps at SS) and worst hold (+1.7 ps at
       FF) were both west input ports into their port flops, which left the
       chip no room on either side.
     - medium
     - SDFHx4 LVT port flops and LVT buffers on those paths, chosen before
       detailed routing and kept by the ECO, and a 9 ps setup margin in
       every repair. Sign-off reads +17.4 ps of setup and +7.9 ps of hold
       there, with the budgets and uncertainties unchanged.
     - Sign-off's slack check at every corner; ``make GRADE=1g margins``
       (every class before and after, the port flops against the mean)
       (``runs/flow_timing_1g.rst``).

Release 1.3 spare cells
-----------------------

The plan for spare cells and the metal revision field was read against the
requirements in the same way and gave five cases. Each has a check or a run
on the 1.3 layout, and M-1 and M-2 have their last test in the release 1.4
fix, which is built from the spares alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The south band can't carry a change of the size of the 1.1 change as
       built (9 core_clk flops with the synchronous core reset, 52 gates and
       17 buffers): eight band islands of one core_clk flop each, one every
       34 um, leave the flops 16 to 122 um from the STATUS sticky flops, and
       cfg_clk flops can't hold one-cycle core events.
     - high
     - Three band islands under u_regs and u_core_regs with four core_clk
       flops and one cfg_clk flop each, placed at the AXI pins' centre and
       16 um to each side.
     - ``make SPARES=1 spare-check`` (count per island, and 12 core_clk spare
       flops within 35 um of a sticky flop: 13.0 to 33.7 um on the final
       layout). Release 1.4's fix uses two flops, two delay buffers and
       five gates of register island r1 and four cells of column island
       c2_1, and nothing else but the revision field's high tie
       (``doc/spares.rst``); its sign-off passes (``doc/release_1_4.rst``).
       Release 1.5 keeps the islands and places the sticky flops beside the
       register islands (``flow/sticky_flops.tcl``): ``make SPARES=1 FIX=1
       spare-check`` gives 0.7 to 18.6 um.
   * - M-2
     - With no delay cells, a fix on a path from cfg_clk into core_clk fails
       hold, because cfg_clk reaches its registers about 140 ps before
       core_clk at FF, and a metal fix can add no cell.
     - high
     - The cfg_clk tree is balanced to core_clk's mean arrival, as in the
       grade. A fix takes cfg-side values into the core only from the
       handshake's core-side registers (``doc/spares.rst``). Two BUFx2 stand
       in each column island and four in each band island.
     - Sign-off's hold check at FF on the 1.3 layout (+12.8 ps), and ``make
       SPARES=1 margins``, which gives both mean arrivals at each corner:
       359.4 and 388.4 ps at SS, 192.9 and 200.2 ps at FF, against 362.5 and
       105.3 ps at SS in 1.0 (``doc/release_1_3.rst``). On the paths that
       the release 1.4 fix reconnects, hold at FF on sign-off's parasitics is
       +68.5 ps from request_data[11] through two island BUFx2 cells, beside
       +69.7 to +72.5 ps on the request_data[10:8] paths of the base
       (``make SPARES=1 revision1-paths``, ``doc/release_1_4.rst``).
   * - M-3
     - A spare flop on the ungated branch can't stand in for a flop of a
       gated unit: equivalence proves a clock gate as an enable, and a hop
       from a gated flop to an ungated one loses the branch's skew on hold.
     - medium
     - Each column island's flop is on a leaf of the clock gate of the unit
       beside it (column 3's shared among its three units). Ungated spare
       flops stand only in the band.
     - ``make SPARES=1 spare-check`` traces each spare flop's clock to the
       gate or port that the plan names; ``make SPARES=1 spare-check-bad``
       shows it failing on a column flop moved to the ungated branch.
   * - M-4
     - Three islands a column leave cells up to 35.5 um (Manhattan) from an
       island, against a 25 um bound.
     - low
     - Four islands a column at 1/8, 3/8, 5/8 and 7/8 of its height, band
       islands centred on the band's height, and the bound stated as about
       30 um.
     - ``make SPARES=1 spare-check`` on the placed and final layouts: 34.2 um
       at most, at the band's south edge between two band islands, within
       the check's 35 um but above the plan's 30 um (listed as open in the
       release notes).
   * - M-5
     - A new layout can't keep the 1.1 pin shapes, because the pin placer
       sets pins after global placement by wire length.
     - medium
     - Every signal pin is placed at its 1.1 layer and place from a table
       taken from the 1.1 final layout (``flow/pins_1_1.txt``), fixed with
       the outline, and the pin placer does not run.
     - Sign-off's frozen check (ports, pins, pin order and outline against
       the 1.1 final DEF) in cde_engine_spares; ``make SPARES=1 handoff``
       compares the 1.3 abstract's pins with 1.1's, layer and shape, and
       ``make SPARES=1 handoff-bad`` shows that comparison failing on a moved
       pin.

Release 1.4 metal fix
---------------------

The plan for STATUS.OVERRUN as a metal-only fix of the 1.3 layout was read
in the same way and gave four cases. The bench runs are those of the 1.4
design description (``make SPARES=1 revision1-bench``, sign-off's bench and
gate-level runs in ``signoff/cde_engine_revision1.toml``), and ``make
SPARES=1 revision1-bench-bad`` shows the run ``test=overrun`` failing on
broken copies of the patched RTL and on the 1.3 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - With OVERRUN cleared through access_wdata, one core cycle after
       REFUSED, and an unregistered set term, an off-phase start whose
       event meets a STATUS clear of bits 10 and 11 leaves REFUSED set and
       OVERRUN clear, so the lost block goes unreported.
     - high
     - The set term is registered once, as refused_event is, and the clear
       comes from request_data[11] under the same STATUS clear, in the same
       core cycle. The rule that cfg-side values reach a fix only through
       the handshake's core-side registers is lifted for this path, since
       1.3 balanced cfg_clk to core_clk.
     - ``test=overrun`` sweeps the start over 17 core cycles around the
       clear and asserts the cycle before (both cleared), the same cycle and
       the cycle after (both set), on the RTL, the synthesized netlist and
       the fixed netlist. The copies late_clear and unregistered fail it.
       Hold at FF on the request_data[11] path is +68.5 ps on sign-off's
       parasitics, beside +69.7 to +72.5 ps on 1.3's request_data[10:8]
       paths (``make SPARES=1 revision1-paths``).
   * - R-2
     - The two new registers stand in the fixed netlist as spare flops with
       spare names, and nothing showed that sign-off's equiv and rtl checks
       can pair them.
     - high
     - equiv and rtl run on the first fixed database before anything else.
       No sign-off setting lists the spares (as in 1.3), so none has to be
       taken off a list once it is used.
     - ``signoff run signoff/cde_engine_revision1.toml --only equiv,rtl`` on
       the first fixed database passed both, with two more registers proved
       than in 1.3 (``runs/revision1_equiv.rst``), and the whole sign-off
       of the fixed layout passed (``doc/release_1_4.rst``). Our own equivalence check of the
       hand-off netlist pairs registers by name and gave no answer, so it
       takes the spare flops' registers from
       ``flow/metal_fixes/overrun_registers.txt``. With the two flops
       swapped it fails without an answer (``make SPARES=1
       revision1-handoff-bad``).
   * - R-3
     - Reading start_enable as ENABLE alone sets OVERRUN during the wait
       for idle after a cfg reset, against the register table.
     - low
     - The term takes the accept gate's own inputs in the gate's cycle, and
       start_enable is ENABLE & ~settings_stale.
     - ``test=overrun``: a cfg reset in mid-traffic, ENABLE set in the first
       access after it, and off-phase starts during the wait set REFUSED
       only; once the engine has been idle and busy again, an off-phase
       start sets both. The copy enable_alone fails it.
   * - R-4
     - Firmware of 1.3 that compares all 32 bits of ID takes 1.4 for an
       unknown engine.
     - low
     - Firmware takes the function from ID[31:4] and the metal revision
       from ID[3:0]. OVERRUN is present when ID[31:4] is 0x0CDE011 and
       ID[3:0] is 1 or more (``doc/interface.rst``, integration notes).
     - Every bench run reads ID 0x0CDE0111, on the RTL and, through
       sign-off's gate-level runs, on the synthesized and the fixed
       netlists. The copy old_id and the 1.3 RTL fail ``test=overrun``.
