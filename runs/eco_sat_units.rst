SAT_UNITS: the ECO on the routed 1.0 database
=============================================

Release 1.1 adds SAT_UNITS as an ECO on the signed-off 1.0 layout
(``flow/eco_sat_units.tcl``, ``make eco-final``). The script starts from the
1.0 final database after ``flow/scripts/eco_start_check.py`` has matched the
rebuilt DEF and netlist with the SHA-256 in the 1.0 release notes. It finds the
eight unit flags and the STATUS sticky flops by name, checks that the sticky
flops' leaf reaches core_clk through buffers only, locks every 1.0 cell and
makes every 1.0 cell and net don't-touch, and then adds its cells on nets of
its own. The figures below are from the last run of that script, at commit
a71dfbc, and from sign-off's checks on it.

What the ECO adds
-----------------

The logic follows the RTL patch (``eco/sat_units_rtl.patch``) gate for gate
where it can, and reuses the 1.0 netlist's own nets where the patch only
changes a term:

* Core side: the nine flops (``u_core_regs.sat_units[7:0]`` and
  ``units_clear``) on the sticky flops' leaf ``clknet_leaf_46_core_clk``, their
  set and clear logic, and a buffer beside each of the five unit flags that
  lie more than 60 um from the core registers. They join scan chain 2 after
  ``sticky[2]``, which grows from 2,076 to 2,085 flops (all chains 2,075 to
  2,085).
* The STATUS clear must not act on a SAT_UNITS write. The 1.0 netlist has one
  net that enables the clear of all three sticky bits
  (``u_core_regs._779696444769_``, found as the only net in their fan-in that
  depends on both request_clear and access_busy). Request bin bit 3 is ANDed
  into each sticky bit's data input, taken as deep in its buffer chain as the
  data bit is in its own.
* cfg side: 0x0020 is decoded from the address register, and the 1.0 decode
  is made to see STATUS (0x0008) there by two OR gates and a NOR on the
  decode's own loads of address bits 5 and 3. The loads that carry those bits
  into the address and request_bin registers keep the real address. So a
  SAT_UNITS write gets STATUS's error rules, handshake and clear request, and
  only the read data needs new logic: bits 7:0 take SAT_UNITS and bits 10:8
  and 1:0 drop the STATUS bits in READ_ACCEPT, and ID bit 4 is set.

.. list-table:: Cells added (``make eco-final``; sign-off's frozen check counts the same 78)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - SDFHx1
     - 9
     - the flags and units_clear
   * - AOI221x1
     - 8
     - next state of each flag
   * - NOR2x1
     - 22
     - clear of each flag (8), read term of each flag (8), sticky data gating
       (3), units_clear, READ_ACCEPT, remapped address bit 3
   * - NAND2x1, NAND3x2
     - 1, 1
     - SAT_UNITS clear request, read select
   * - AND5x1, AND3x1, AND2x2, OR2x2
     - 3, 3, 4, 2
     - 0x0020 and ID decode, READ_ACCEPT, read data bits 10:8, the remapped
       address bits
   * - AO21x1, AO211x2
     - 7, 1
     - read data bits 7:0 (bit 4 with ID)
   * - BUFx4
     - 11
     - beside the five far unit flags, and 6 hold buffers from repair
   * - BUFx2
     - 6
     - 4 hold buffers and 2 slew buffers from repair

The patch synthesized alone (``eco/sat_units_alone.sv``, ``make
eco-patch-size``) is 53 cells, so the goal is at most 106. The two register
units synthesized whole grow by only 25 cells with the patch, because
synthesis folds the new read term into the existing read multiplexer; that
figure is not what an ECO can reach by adding cells beside a frozen netlist.
The script removed 129 filler cells, only under new cells, and filled the
gaps again after routing. Sign-off's frozen check counts neither filler
removed nor filler added (cells_added 78, cells_moved 0, cells_removed 0,
cells_resized 0). 140 nets were rerouted.

Timing on the changed paths
---------------------------

``make eco-paths`` times the registers that the ECO changed on each layout's
own extracted wires (the flow's parasitics), setup at SS and hold at FF, here
on the final layout:

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - STATUS sticky bits (3)
     - +110.2 ps
     - +132.8 ps
     - +18.0 ps
     - +24.7 ps
   * - read data 10:0 (11)
     - +305.4
     - +235.0
     - +21.3
     - +21.3
   * - slave state and responses (9)
     - +314.0
     - +312.9
     - +21.4
     - +21.4
   * - requests to the core (47)
     - +228.6
     - +227.8
     - +21.0
     - +21.0
   * - SAT_UNITS flags (9)
     - none
     - +473.1
     - none
     - +17.0

The read data loses 70 ps to the new read gates and keeps 235 ps; the other
cfg-side paths through the remapped decode lose about 1 ps. The worst hold of
every group is a scan path. The clock pair window (``make eco-checks``) is
95.1 ps with cfg_clk later (request_toggle to access_wdata[27]) and 70.1 ps
with it earlier (request_data[15] to access_wdata[15]) on sign-off's
parasitics in the release run, against 91.6 and 75.6 ps on 1.0, and at least
35 ps is asked. On the flow's own parasitics the same layout gave 80.9 and
75.4 ps.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added
     - Setup / hold (flow, SS / FF)
     - What went wrong
   * - first
     - 57 + 52
     - -39.1 / -181.3 ps
     - The RTL patch cleared SAT_UNITS from request_data in the cycle the
       request executed. cfg_clk reaches its flops about 224 ps before the
       sticky leaf, so each of the eight request_data paths needed some 250
       ps of hold buffers (51 of them), and the bin bit ahead of the shared
       clear enable, with a heavily loaded NAND, cost the sticky[0] path 180
       ps.
   * - registered clear
     - 59 + 25
     - +31.0 / +10.5
     - The RTL patch now registers the clear (units_clear) and takes the mask
       from access_wdata, core registers both. The STATUS clear gate still
       took bin bit 3 straight from its register, which needed 19 hold
       buffers.
   * - delayed bin bit
     - 59 + 7
     - +31.0 / +10.3
     - Sign-off passed frozen, equivalence and slack, but u_twiddle_conj's
       flag drove the new wire across the die from a 1.0 net that repair may
       not touch (slew 408 ps against 320 ps), and the clock pair window with
       cfg_clk later fell from 91.6 to 38.1 ps.
   * - flag nets open to repair
     - 61 + 23
     - -67.5 / +10.3
     - Repair buffered the flag net at its driver and put the 1.0 sat_event
       path to sticky[0] behind a chain of new buffers.
   * - buffers beside the far flags
     - 66 + 11
     - +31.0 / +11.8
     - Buffers beside the far flags, and the bin bit on the sticky data side
       at the data's depth. Sign-off passed as a whole (29 checks, with
       ``--record``). The equivalence check of the hand-off views, which
       leaves scan_mode free, found s_axi_rdata[0] differing: the new logic
       took its reset from the synchronizer's last flop, so in scan mode the
       tester's reset pin did not reach it.
   * - final
     - 66 + 12
     - +31.0 / +7.8
     - The reset of each domain is taken past its scan-mode multiplexer, on
       the reset tree's net nearest the new logic; the multiplexer's Liberty
       function is checked to pass the flop's value with scan_mode at 0.

One try in between stopped in the script itself, because the bin bit was
asked for at depth 0, where it is still inverted. The ECO's own checks stop
it on a broken start (``make eco-bad``): a renamed unit flag ("register
u_ifft_row.sat is missing"), a sticky flop moved to a gated leaf ("clock gate
or logic u_gate_fft_col.u_cell (ICGx2_ASAP7_75t_L) between the sticky flops'
leaf and core_clk") and an edited DEF ("SHA-256 450418192747636f..., the
release notes give b514c2a1e1dd9dd1...").

Open and weak
-------------

* The STATUS clear enable, the decode loads of the address bits and each
  domain's reset multiplexer are found by the netlist's structure. The script stops when it finds other than one
  enable, three sticky gates, one inverter on each address bit, a gate that
  carries an address bit both to decode and to a register, or a multiplexer
  that does not pass its flop with scan_mode at 0. Sign-off's equivalence
  check and the hand-off's, with scan_mode free, prove the result.
* The remap makes the 1.0 decode see STATUS at 0x0020, so every path through
  the decode gains two gates (about 1 ps of setup on this layout).
