Timing margins, clock trees and the core_clk to cfg_clk skew
============================================================

This record reads the final layout of commit 07cc4c0, which was built with the
clock tree of commit 557f6f0. The whole sign-off run on the layout of commit
07cc4c0 (``signoff run signoff/cde_engine.toml``) passed it:

.. code-block:: text

   figures: ... period_ns=1.176 setup_slack_ns=0.040628 hold_slack_ns=0.011945 timed_endpoints=67559 exceptions=10 excepted_endpoints=14 max_delays_ns=3.528
   SIGNOFF PASS cde_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives core_clk a latency of 362.5 ps and a skew of 32.3 ps at SS,
and cfg_clk a mean arrival of 105.3 ps at SS and 52.5 ps at FF. The port
registers stand within 14.9 ps of the mean at SS (limit 58.8 ps).

We then ran our own two scripts in the layout tool on the final database,
one corner per session. They used the parasitics of that sign-off run and the
scripts as committed in 07cc4c0, which are unchanged at 4c3b0ea:

* ``make margins THREADS=4 SIGNOFF_OUT=<that run's folder>`` runs
  ``flow/scripts/margins.tcl``. It lists the ten worst setup paths at SS and
  hold paths at FF in func mode, groups the worst 1,000 endpoints by start
  and end unit, and walks both clock trees from their ports.
* ``make clock-pair THREADS=4 SIGNOFF_OUT=<that run's folder>`` runs
  ``flow/scripts/clock_pair_skew.tcl``. It measures how far apart the chip
  may bring the edges of core_clk and cfg_clk to the block's pins before a
  path between the two clocks fails.

Both logs name the sign-off run's SS.spef and FF.spef, so the newer-than test
in ``checks.mk`` used them and not the flow's 6_final.spef. Each target took
about 15 seconds. The scripts read setup 0.3 ps lower than sign-off (+40.3
against +40.6 ps, on the same endpoint), read hold the same (+11.9 ps), and
give the same mean core_clk arrival (362.5 ps).

A few figures below came from ``report_checks`` and fan-in queries that we
typed into the layout tool on the same database and parasitics. These are
the full crossing paths, the hold cell counts and the slacks at the SRAM
pins. For the earlier layout we ran the same queries on the DEF and
parasitics of its sign-off timing run in ``build/signoff_timing_t``.

The tree change
---------------

On the earlier layout (built by ``make final`` at commit d9360bf, before
557f6f0, with the sign-off figures of ``reset_retiming.rst``), each SRAM's
clock pin sat on the net one buffer above the leaf that clocks its input
flops. That pin has 25 fF,
against under 1 fF for a buffer input, and it slowed every leaf on the net.
324 registers on five such nets saw the clock 47 to 93 ps after the mean, and
the skew at SS was 105.5 ps. The tree builder had reported 26.5 ps before the
SRAMs were joined. Commit 557f6f0 gives each SRAM a BUFx12 of its own, placed
beside the leaf's parent and fed from the parent's input
(``flow/cts_post.tcl``). The SRAM still sees the clock one buffer ahead of its
flops, but no leaf carries its load. The earlier layout also held only
34.0 ps of skew between the two clock pins with cfg_clk early. For that
reason the same commit adds 35 ps of hold uncertainty to the paths between
core_clk and cfg_clk in the repair after the tree and in the hold ECO
(``CLOCK_PAIR_SKEW`` in ``flow/config.mk``).

The earlier figures come from ``signoff run signoff/cde_engine.toml --only
timing --out build/signoff_timing_t -j 4`` and the same two scripts on that
layout. The final figures come from the runs named above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout
     - Final layout
   * - core_clk latency at SS (ps)
     - 363.2
     - 362.5
   * - core_clk skew at SS (ps)
     - 105.5
     - 32.3
   * - registers over 25 ps after the mean at SS
     - 324
     - 0
   * - latest register at SS (ps)
     - 456
     - 384.4
   * - SRAM clocks against the register mean at SS (ps)
     - -11 to +23
     - -36 to -4
   * - setup at SS, func (ps)
     - +30.1
     - +40.6
   * - hold at FF, func (ps)
     - +13.0
     - +11.9
   * - hold into the SRAMs at FF (ps)
     - +20.7
     - +18.1
   * - cfg_clk later than core_clk at the pins, at most (ps)
     - 166.6
     - 91.6
   * - cfg_clk earlier than core_clk at the pins, at most (ps)
     - 34.0
     - 75.6
   * - hold cells, all / on paths from cfg_clk to core_clk
     - 5,914 / 888
     - 5,763 / 1,143

The skew fell as planned. Setup gained 10.5 ps, but the late leaves never
carried the worst setup paths of the earlier layout, whose clocks cost them 0
to 24 ps. We take the gain to be a different outcome of the repair after the
tree, and did not trace it further. Hold lost 1.1 ps and is still set by a scan
hop (see the hold section). The hold budget moved the window
between the clock pins. The earlier side rose by 41.6 ps and the later side
fell by 75.0 ps. Both are now above 35 ps.

Setup at SS
-----------

The ten worst setup paths all stay inside one unit, from an operand register
to a product register. Times are in ps. Launch and capture are the clock
arrivals at the two registers, late and early as the check takes them. The
clock column is what the skew and the removed pessimism cost the slack. The
derate column is the slack gained when the 5% derates are removed.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack
     - Cells (logic + buffers)
     - Clock to output
     - Cell delay
     - Wire delay
     - Launch / capture
     - Clock
     - Derates
   * - u_fft_col stage 2 general rotator, real_term[24], [27], [32], [33], [34]
     - +40.3 to +51.0
     - 18+2 to 19+2
     - 62
     - 966 to 978
     - 6 to 7
     - 393 / 338
     - -24
     - 62
   * - u_response, imag_product_high[26], [25], [23]
     - +45.5 to +57.0
     - 20+5 to 22+5
     - 90
     - 943 to 966
     - 5 to 6
     - 388 / 339
     - -14
     - 59 to 60
   * - u_ifft_col stage 3 W8 multiplier, out_data[16]
     - +51.7
     - 26+2
     - 75
     - 965
     - 3
     - 383 / 332
     - -18
     - 60
   * - u_twiddle, common_product_low[28]
     - +57.9
     - 19+1
     - 107
     - 927
     - 5
     - 389 / 335
     - -10.5
     - 54

These paths are logic bound. Cells take 79 to 83% of the 1,176 ps period,
and wires take under 1%. The worst one runs from the general rotator's operand
register b[1] through 19 logic cells, of which three full adders take 336 ps
between them. Its launch and capture registers part below the first buffer
after u_gate_fft_col, and the two cells on each side cost 24 ps. About half
of that is skew and half is derate. The response multiply loses less to the
clocks (14 ps), but its worst path starts at weight_imag[8] with 90 ps of
clock to output. On every path the derates take 54 to 62 ps, which is more
than the slack.

The worst 1,000 endpoints fall into these classes. Delays are means in ps.

.. list-table::
   :header-rows: 1

   * - Start and end unit
     - Paths
     - Worst
     - Median
     - Logic cells
     - Cell delay
     - Wire delay
     - Clock
   * - u_fft_col
     - 141
     - +40.3
     - +104.3
     - 21.1
     - 916
     - 4.2
     - -15.5
   * - u_response
     - 57
     - +45.5
     - +107.2
     - 18.8
     - 899
     - 5.0
     - -13.6
   * - u_ifft_col
     - 131
     - +51.7
     - +110.7
     - 21.2
     - 898
     - 4.3
     - -14.3
   * - u_twiddle, u_twiddle_conj
     - 79
     - +57.9
     - +104 to +106
     - 20.6 to 21.1
     - 891 to 893
     - 5.8 to 9.1
     - -11.2 to -12.3
   * - u_fft_row
     - 145
     - +62.9
     - +106.5
     - 22.2
     - 904
     - 3.7
     - -13.2
   * - u_ifft_row
     - 142
     - +70.6
     - +109.2
     - 21.9
     - 900
     - 5.0
     - -12.5
   * - u_core_regs to the four FFT units
     - 270
     - +70.9
     - +119 to +128
     - 20.4 to 21.2
     - 860 to 879
     - 3.9 to 7.4
     - -30.7 to -53.4
   * - u_regs to u_core_regs (cfg_clk to core_clk)
     - 33
     - +91.6
     - +107.2
     - 3.1
     - 1,128
     - 11.1
     - +217.1

All classes within one unit look alike. Each has 19 to 22 logic cells, 890 to
916 ps of cell delay and 4 to 9 ps of wire, and loses 11 to 16 ps to the
clocks, because launch and capture part below the unit's clock gate. The
configuration registers of u_core_regs lose 31 to 53 ps. Their clock parts
from the FFT units' clock near the root, so the derates act on nearly all of
both clock paths. Some of them also hang on the latest leaves, described
below. The worst of these paths (u_core_regs.scale[16] into u_ifft_row stage
4) loses 60 ps and still keeps +70.9 ps. The crossing class has three logic
cells but 1,128 ps of cell delay, which is almost all hold cells. It gains
217 ps because cfg_clk reaches its registers earlier. Its worst path sets the
later clock-pair limit, described below. The class tables also listed one
scan-out port path and one scan input, neither of which carries data in func
mode.

Hold at FF
----------

The ten worst hold paths (+11.9 to +13.1 ps) are scan hops inside the FFT
units. In each hop a flop output is wired straight to the next flop's scan
input, with no cell between them. Launch and capture share their clock path
down to the leaf, since the skew less the removed pessimism is under 1 ps.
Each slack is therefore the flop's clock to output (28 to 30 ps), less its
hold time (8 ps) and the 8 ps uncertainty. The ECO pads only ends under
10 ps, so it leaves these as they are. The worst is in a stage 2 rotator of
u_ifft_col (cosine[7] to shared[12]). On the earlier layout these hops read
+13.1 to +13.6 ps. Of the worst 1,000 hold endpoints, 992 are such hops. The
worst paths to other pins are the AXI write data inputs into u_regs.data
(+13.9 ps, one gate and two buffers after a 0 ps input delay) and butterfly
delay lines (+15.6 ps, flop to flop without a cell). The derates take 1.6 to
1.7 ps. Hold at FF is therefore set by the scan flop's own timing, not by the
clock tree.

Clock trees
-----------

.. code-block:: text

   core_clk at the slow corner: 16420 register sinks, arrival min 352.3 mean 362.5 max 384.4 ps, spread 32.2 ps
     sinks by arrival: 350-360: 5801, 360-370: 8249, 370-380: 2337, 380-390: 33
   core_clk at the fast corner: 16420 register sinks, arrival min 186.3 mean 194.1 max 209.4 ps, spread 23.0 ps
   cfg_clk at the slow corner: 191 register sinks, arrival min 104.4 mean 105.3 max 106.8 ps, spread 2.4 ps

core_clk reaches 16,420 register clock pins through six or seven cells, and
the ten SRAMs through five or six. The port is on the south edge, and the
root buffer is 80 um inside it. Arrivals are taken midway between early and
late, as sign-off takes them.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Fanout
     - From the port (um)
     - Cell delay at SS, mean / max (ps)
     - Wire, mostly on
   * - 1
     - 1 BUFx12
     - 3
     - 80
     - 55
     - M6
   * - 2
     - 3 BUFx12
     - 2 to 3
     - 148
     - 48 / 55
     - M6, M7
   * - 3
     - 5 BUFx12, 2 clock gates
     - 1 to 4
     - 35 to 221
     - 44 / 60
     - M6, M7
   * - 4
     - 14 buffers, 3 clock gates
     - 1 to 8
     - 43 to 281
     - 45 / 67
     - M6, M7
   * - 5
     - 37 buffers (2 for SRAMs), 7 clock gates
     - 1 to 26
     - 23 to 316
     - 53 / 70
     - M4 to M7
   * - 6
     - 504 buffers (8 for SRAMs)
     - 1 to 35
     - 5 to 347
     - 51 / 65
     - M2, M3, a third on M4 to M7
   * - 7
     - 261 buffers
     - 1 to 35
     - 44 to 352
     - 46 / 55
     - M2 to M4

The insertion delay of 362.5 ps at SS is made up of about 20 ps at the port,
six or seven cells of 45 to 55 ps, and 3 to 7 ps of wire per level. Four
levels with a fanout of 1 to 8 carry the clock on M6 and M7 from the port to
the foot of the logic columns, up to 281 um away. The columns are 167 um tall
between the macros and only 6.5 to 17.3 um wide. The last two levels
therefore run up them, mostly on M2 and M3, to sinks up to 352 um from the
port. The tree has 25 mm of wire in all. The twelve clock gates of core_clk
sit at levels 3 to 5 and take 20 to 35 ps each. The tree builder balanced
each gated subtree against the rest. As a result u_fft_row, u_ifft_col and
u_ifft_row are six cells deep, and u_fft_col, the twiddle units, the corner
turns, u_output and the gated part of u_response are seven cells deep. The
unit means run from 355.7 ps (u_fft_row) to 372.0 ps (u_ct3).

The skew of 32.3 ps runs from u_fft_row (352.3 ps) to the ungated branch of
u_core_regs, u_frame and u_response (384.4 ps). Apart from one leaf of u_ct1,
the 33 registers after 380 ps hang on leaves of clknet_4_5__f_core_clk.
That is the branch that carried the two response banks before. Its leaves
now see an input slew of 66 to 71 ps at SS, against 100 to 220 ps then. It is
still the latest branch because its level 4 and 5 cells, a BUFx4 and a
BUFx8, take 76 and 68 ps on the late path at SS, against about 50 ps for
most buffers. No register sees the clock more than 22 ps after the mean.

Each SRAM now hangs alone on a BUFx12 of its own
(``u_ct0.u_bank0.u_ram_clock3198`` and so on). The buffer stands beside the
parent of its address flops' leaf and is fed from the parent's input. The
corner-turn banks are at level 6 and the response banks at level 5, one level
above their flops. At SS the SRAM clocks arrive 4 to 36 ps before the register
mean, and at FF between 19 ps before and 9 ps after it. Hold into the SRAMs at
FF is +18.1 ps at worst (u_ct3 bank 1 write data). Setup into them keeps 689
ps at SS, and the read registers keep 852 ps.

cfg_clk has two levels. The port drives eleven BUFx8 leaves, which clock 149
registers of u_regs and u_cfg_reset, and the u_regs clock gate. Behind the
gate, six BUFx12 leaves clock the other 42 registers. All 191 registers see
the clock within 2.4 ps of each other at SS and 4.9 ps at FF. About 40 ps of
that arrival at SS is on the port's own net, which has twelve loads. Its tree
is 257 ps (SS) and 142 ps (FF) shorter than core_clk's, and the two trees are
not balanced from the pins.

Skew between the two clock pins
-------------------------------

The paths between the two clocks end at 89 registers from core_clk to cfg_clk
(into u_regs, such as rdata_reg) and at 116 from cfg_clk to core_clk (into
u_core_regs and u_frame, such as access_wdata, scale and frames_left). A
source latency on cfg_clk moves all of them by the same amount, so the slack
of each check is the skew that it tolerates. The script also sets each limit
as a source latency and checks that the limiting path then reads 0.0 ps.

.. code-block:: text

   clock_pair_skew: cfg_clk may reach its pin up to 91.6 ps later than core_clk (cfg_clk to core_clk setup at slow: u_regs.request_toggle$_SDFFE_PP0P_/QN -> u_core_regs.access_wdata[1]$_DFFE_PP_/D)
   clock_pair_skew: cfg_clk may reach its pin up to 75.6 ps earlier than core_clk (cfg_clk to core_clk hold at fast: u_regs.enable$_SDFFE_PP0P_/QN -> u_frame.frames_left[2]$_SDFFE_PP0P_/D)

.. list-table::
   :header-rows: 1

   * - Check (cfg_clk pin)
     - Earlier layout (ps)
     - Final layout (ps)
     - Worst path on the final layout
   * - cfg_clk to core_clk, setup at SS (later)
     - 199.2
     - 91.6
     - u_regs.request_toggle to u_core_regs.access_wdata[1]
   * - core_clk to cfg_clk, hold at FF (later)
     - 166.6
     - 166.9
     - u_core_regs.reply_data[27] to u_regs.rdata_reg[27]
   * - core_clk to cfg_clk, setup at SS (earlier)
     - 246.0
     - 232.4
     - u_core_reset.aligned[1] to u_regs.request_data[21]
   * - cfg_clk to core_clk, hold at FF (earlier)
     - 34.0
     - 75.6
     - u_regs.enable to u_frame.frames_left[2]

core_clk's registers see the clock about 140 ps after cfg_clk's at FF, so
every path from cfg_clk to core_clk needs hold cells. On the final layout
1,143 of the design's 5,763 hold cells lie on these paths, against 888 of
5,914 before (counted the same way). No hold cell lies on the paths in the
other direction. The budget did what it was meant to do on the earlier side.
The worst hold path from cfg_clk to core_clk has eight BUFx2 hold cells and
now holds with cfg_clk 75.6 ps early, which is 40 ps more than the budget.

The later side paid for this at SS. Its limiting path, from
u_regs.request_toggle to u_core_regs.access_wdata[1], has five logic cells
and 22 hold cells. At SS the hold cells take 915 ps of the 1,154 ps between
the flop's output and the D pin. A BUFx4 hold cell adds about 16 ps at FF
but about 41 ps at SS, so each ps of hold bought at FF costs 2.6 ps of setup
at SS. The path also carries two chains of hold cells. Eight follow
request_toggle itself, ahead of its fan-out. Thirteen sit at the D pin of
access_wdata[1], so they also lie on the short path from
u_regs.request_data[1] through the same OA222. That short path holds at FF
with +89.4 ps against the constraints' 8 ps uncertainty, which is 54 ps more
than 35 ps of skew needs, so the chain at the D pin is longer than this
layout needs. On the earlier layout the same path from request_toggle had 17
hold cells and +227.2 ps at SS. The worst path of that class was then
u_cfg_reset.aligned[1] to access_wdata[16] at +199.2 ps.

We also ran the script directly, the way ``checks.mk`` calls it, with
``SPEF`` set to the flow's own extraction (6_final.spef). The limits then read
76.7 ps later and 80.7 ps earlier, so the check must keep using sign-off's
parasitics. Two crossings are left out, the port path from
u_regs.request_bin[7] to scan_out[7] and the scan input of u_regs.address[0],
because neither carries data in func mode.

Changes not tried
-----------------

None of these has been tried in a layout. The gains are estimates from this
layout.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Expected effect
   * - Put the hold delay of each short request_data path ahead of the OA222
       where it joins the request_toggle path, not at the access_wdata D pin
     - ``flow/eco.tcl``, after the hold repair
     - the request_toggle paths lose up to 13 hold cells (about 500 ps at SS),
       and the later limit rises toward 167 ps, where core_clk to cfg_clk hold
       at FF takes over
   * - Move the product registers of the stage 2 general rotators onto their
       operand registers' leaf, as is done for the port flops
     - ``flow/cts_post.tcl``, after the tree
     - up to about 20 ps on those paths, after which u_response (+45.5 ps)
       limits setup
   * - Larger cells for the top levels (BUFx16f, BUFx24) in ``CTS_BUF_LIST``
     - ``flow/config.mk``
     - perhaps one level fewer and about 50 ps less insertion at SS, with a few
       ps for the u_core_regs classes, whose clocks part at the root, and
       little for the worst paths

Only an RTL change, such as one more pipeline register in the general
rotator, would move the worst setup class by much, since its cells take 83%
of the period. We still leave out balancing cfg_clk's tree to core_clk's.
It would remove most of the crossing hold cells, but the window between the
two limits would then be about 46 ps (an estimate on the earlier layout).
That is under the 70 ps that 35 ps each way needs.

What was not run
----------------

The scripts read func mode only, with setup at SS and hold at FF. The shift
mode and the TT corner were covered by the whole sign-off run alone. The
rebuild has since overwritten the earlier layout's own database, so its hold
cell count and crossing path come from the DEF and parasitics in
``build/signoff_timing_t``. The
queries typed into the layout tool are not kept as scripts. The tolerance is
measured as a source latency at the pins, behind the BUFx4 driver of the
constraints, and a chip driver of another size moves the port delays a
little. Every path that touches an SRAM rests on its typical view, so those
figures are estimates.
