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

Hold at FF
----------

Sign-off's worst hold at FF is +11.9 ps on the 1.0 layout and +7.5 ps on the
ECO's, the same in func and shift mode. These are two different scan hops.
The 1.0 figure is the hop from cosine[7] to shared[12] in u_ifft_col's
rotator, which keeps +11.9 ps on the ECO layout. The 1.1 figure is the hop
from u_core_regs.access_wdata[14] to the SI pin of
u_response.bank_write_data[12], which had +17.6 ps on 1.0. The ECO therefore
took 10.0 ps from that path, not 4.4 ps. The hop itself is a 1.0 one, and its
data net has 1.65 fF on both layouts. The same path is the worst hold of the
ECO layout at SS and TT too (+55.8 to +27.5 ps and +32.3 to +16.4 ps).

The cause is the capture clock. bank_write_data[12] hangs on
clknet_leaf_46_core_clk, the leaf of the STATUS sticky flops, which is where
the ECO put its nine flops. The script places each new cell at the centre of
the cells on its small signal nets and leaves clock nets out of that centre.
The flops therefore landed 15 to 71 um from the leaf's buffer, while the 17
sinks of 1.0 stand within 6 um of it. Because the leaf's pins changed, its
wire was removed and routed again to reach the new flops, mostly on M6 and
M7. The launching flop is on leaf 48, which the ECO did not change.

.. list-table:: The path at FF, func mode, sign-off's parasitics and derates (release run)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - sinks on leaf 46
     - 17
     - 26
   * - leaf 46 wire, load (pins and wire)
     - 16 um, 11.1 fF
     - 138 um, 31.6 fF
   * - leaf 46 buffer (BUFx8), late delay
     - 29.3 ps
     - 35.4 ps
   * - launch clock arrival, access_wdata[14]/CLK
     - 176.7 ps
     - 176.9 ps
   * - data arrival, bank_write_data[12]/SI
     - 214.9 ps
     - 215.1 ps
   * - capture clock arrival, bank_write_data[12]/CLK
     - 203.0 ps
     - 211.1 ps
   * - clock slew at the capture pin
     - 15.5 ps
     - 34.6 ps
   * - library hold time of the SI pin
     - 6.0 ps
     - 8.1 ps
   * - hold slack
     - +17.6 ps
     - +7.5 ps

Of the 10.0 ps, 6.1 ps is the leaf buffer's delay, 1.9 ps the longer wire to
the capture pin, and 2.1 ps the hold time that the slower clock edge asks of
the flop. Every other cell and net on the two clock paths, the common part and
its pessimism removal included, moves by 0.2 ps or less, so coupling from new
wires and changed parasitics on shared nets do not account for the loss. The
load came mostly from the wire (wire capacitance 2.2 fF before, 18.1 fF after),
and the nine clock pins added 3.6 to 4.7 fF. In the run before the reset fix
the flops stood 11 to 27 um from the buffer, the leaf carried 22.7 fF and the
path kept +11.7 ps, which is the 4.1 ps change that sign-off's record check
saw. The final run placed most of the flops further out. The same leaf now
has the slowest clock pin of the block, 52.0 ps at TT (sat_units[5]) against
26.4 ps on 1.0, where sign-off allows 60 ps on ASAP7.

We timed both layouts in OpenROAD, one session for each layout and mode, on
the sign-off folders of the release run (``runs/release_1_1.rst``): the
exported ``layout/final.odb``, ``parasitics/FF.spef`` and the fast Liberty
files listed in ``timing/func/FF/sta.tcl``. Each session reads the SPEF,
sources ``sdc/cde_engine_func.sdc`` or ``sdc/cde_engine_shift.sdc`` from the
project's root with ``clock_tree_built`` set, propagates the clocks, sets
on-chip variation and reads the SPEF again, as sign-off does. Then:

.. code-block:: tcl

   report_checks -path_delay min \
     -from [get_pins {u_core_regs.access_wdata[14]$_DFFE_PP_/CLK}] \
     -to [get_pins {u_response.bank_write_data[12]$_DFF_P_/SI}] \
     -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4
   report_net -digits 3 clknet_leaf_46_core_clk

and the same ``report_checks`` for the 1.0 rotator hop. The sessions give
sign-off's slacks exactly (+17.573, +7.538 and +11.945 ps) in both modes.
The wire lengths are the sums of the routed segments of the leaf in each
final DEF. No script was kept for this.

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
* The script places the nine flops without regard to their clock leaf, and
  that is a weakness of the ECO. It should have kept them beside the leaf's
  buffer, or fed them from a buffer of their own, and then checked hold on the
  1.0 registers of that leaf and the leaf's slew. ``make eco-paths`` times
  only the registers that the ECO changed, so it did not see the 10.0 ps that
  the bank_write_data[12] scan hop lost at FF (see Hold at FF). The released
  layout is not rebuilt, and the hop keeps +7.5 ps.
