First clock tree and routing, ROTATORS = 1
==========================================

The placed design (RTL 139bf9e) was taken on through the clock tree and detailed routing, to
find what the layout steps after placement need. Timing is at SS for setup and
FF for hold, with propagated clocks; after routing the parasitics are
extracted.

The first routing attempt stopped before global routing: all 866 signal pins of
the SRAMs lay off the M4 tracks, because the macros had been placed exactly at
their planned y, which is not a multiple of the 48 nm M4 pitch. Letting the
macro placement snap each macro onto the tracks (a move of a few nm) mended
it. The second attempt routed but left 22 spacing faults, all between the VDD
and VSS straps on M8 and M9: straps of 1 um and more need 1 um between them,
and they had 0.4. With 1 um, detailed routing ends with no violation.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin on
     - leaf of its address flop
     - one buffer above that leaf
     - one buffer above, hold margin 20 ps
   * - hold buffers (tree, global route)
     - 3,762 + 1,288
     - 3,697 + 1,089
     - 7,798 + 694
   * - after the tree: setup / hold (ps)
     - +24.4 / +4.3
     - +24.0 / +2.3
     - +18.1 / +9.9
   * - after routing: setup / hold (ps)
     - -5.3 / -47.6
     - -5.3 / -46.2
     - +22.8 / -68.3
   * - worst hold at an SRAM input after routing (ps)
     - -47.6 (u_response bank 0 wd_in[19])
     - -21.0 (u_response bank 0 wd_in[28])
     -
   * - instances after routing, fillers apart
     - 76,123
     - 75,803
     - 79,509

The flow keeps the SRAM clock one buffer above its address flops' leaf, with a
5 ps hold margin. Routing then took about 4 minutes, with 362,745 um of signal
wire and no violation.

On the RTL at commit 08b81c4 the same flow gave +7.4 ps setup and +5.1 ps
hold after the tree (74,760 instances, 109 + 3,777 hold buffers), and after
routing +62.5 ps setup and -45.9 ps hold, with no router violation, 358,208 um
of wire and 75,988 instances (fillers apart). The worst hold ends there are the
in_start and in_valid port flops (-45.9 and -27.4 ps), two scan-in pins in
u_ct3 (-30 ps) and the chip enable of a response bank (-18.9 ps).

What fails after routing is hold, and it comes from skew that the tree left
between branches, which extraction makes larger than the estimate: the port
flop of in_start (-46 ps against the mean arrival that the input delay counts
from), and the address and write flops of the response banks on the ungated
branch, launched from u_core_regs (-35 ps). The flow has no repair after
detailed routing yet, and the tree does not yet balance the ungated branch
against the gated ones. Both are the next work on the clock tree, before
sign-off's timing is run.

Note that the hold and setup figures after routing above were timed without
the routed wires, because the extraction had not reached the timer. Timed on
them, the database of RTL 08b81c4 met hold by 4.2 ps (``eco_rotators1.rst``).
