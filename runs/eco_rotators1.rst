Hold after routing and the hold ECO, ROTATORS = 1
=================================================

The routed design of ``route_rotators1.rst`` was reported with hold down to
-45.9 ps, at the port flops of in_start and in_valid, scan-in pins in u_ct3 and
a chip enable of a response bank. Before changing the clock tree for it we
read the paths again, and found that the report had timed the routed database
without its wires. The extraction ran, but the timer only sees its result
through a SPEF or with ``extract_parasitics -for_timing``, and the log said
so (LPN-0014, then STA-9772, "the design is placed, but its wires have no
parasitics"). The clock tree and the data paths were therefore timed on pin
loads alone, and the skew between branches came out wrong.

With the extraction handed to the timer, the same database gave:

.. list-table::
   :header-rows: 1

   * - Routed database (RTL 08b81c4)
     - without wires
     - extracted
   * - setup at SS (ps)
     - +62.5
     - +41.2
   * - hold at FF (ps)
     - -45.9
     - +4.2
   * - hold ends under 0 ps
     - 43
     - 0
   * - worst hold end
     - u_frame.start_port
     - u_regs.data[30] (from s_axi_wdata[30])

The clock arrivals at FF, extracted, show a tree that is balanced well enough
for the ports and the SRAMs:

.. list-table::
   :header-rows: 1

   * - Registers
     - arrival at FF (ps)
   * - all core_clk registers, mean
     - 188.6
   * - port flops of u_frame and u_output
     - 180.1 to 191.2
   * - u_response, partly on the ungated branch
     - 169.6 to 217.8
   * - SRAM clock pins
     - 180.6 to 231.1
   * - u_ct3, the latest unit
     - 194.7 to 266.1

The port flops stand within 11 ps of the mean arrival that the port delays
count from, and the ungated response branch lies inside the spread of the
gated ones. So the tree was left as it was for hold, and
``flow/scripts/report_place.tcl`` now extracts with ``-for_timing``.

The last hold ends are mended by the ECO on the routed database
(``flow/eco.tcl``). It extracts the routed wires, pads every end under a 10 ps
margin with delay cells without moving other cells, routes again only the nets
that the repair opened (the router keeps all other wires), places fillers
again and extracts once more. The margin covers the difference between our
extraction and sign-off's and the few ps by which flat timing at the chip
reads hold inside a block worse.

.. list-table::
   :header-rows: 1

   * - Run
     - hold before (ps)
     - cells added
     - hold after (ps)
     - router violations
     - sign-off hold at FF (ps)
   * - first grid, RTL 08b81c4
     - +4.2
     - 932
     - +11.9
     - 0
     - +11.4
   * - 2 um M8/M9 mesh
     - +5.3
     - 1,238
     - +12.2
     - 0
     - see ``signoff_full.rst``

One round was enough in both. Setup was unchanged by the ECO (+41.2 and
+31.0 ps in our extraction, +46.1 ps at SS in sign-off's first run).
