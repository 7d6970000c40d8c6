Power mesh and the first whole sign-off runs, ROTATORS = 1
==========================================================

The first routed design carried the floorplan's mesh: M8 and M9 straps of
1.6 um on a 21.6 um pitch, 7% of each layer for each rail. Before the first
whole sign-off we fed that mesh from the bump sites that the plan gives (a
100 um pitch on each rail, six sites for each rail on this die) and solved the
static drop ourselves, on the routed database with the flow's parasitics and
the default activity at TT (232 mW, far above the workload's, so the figures
below compare meshes and are no sign-off figures):

.. list-table::
   :header-rows: 1

   * - Mesh, feed
     - average drop (mV)
     - worst drop (mV)
   * - 1.6 um straps on 21.6 um, one point a bump
     - 112
     - 214 (30.6%)
   * - 2 um straps on 6 um, one point a bump
     - 29
     - 95 (13.6%)
   * - 2 um straps on 6 um, 16 um pads
     - 16
     - 79 (11.2%)

Even beside a bump the old mesh dropped 55 mV, so the drop lay in carrying the
current sideways on M8 and M9, not in the stacks or the rails. The mesh now
takes the most metal that the rules allow: 2 um is M8's largest width and wide
straps need 1 um between them, which gives a pair every 6 um. The stock final
report's own drop (18.8%) feeds the grid from its default bump pattern and was
not used.

The first whole sign-off (on the old mesh) could not read the final netlist:
the lockup latch scan_lockup_7 and its output net had the same name, which
stopped every check that reads the netlist (rtl, structure, crossings, equiv,
gatesim, power, ir). The net is now scan_lockup_q_7. That run also found:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Fix
   * - drc
     - M6.W.2 (219 markers) and V6.S.1-2-3 (12,819) in the M5 to M8 via stacks
     - stacks with a 78 nm cut pitch and at most four rows
   * - slack, shift mode
     - cfg_rst_n to s_axi_rdata[19] -417 ps, removal at u_core_reset -69 ps,
       s_axi_rresp[1] output hold -79 ps
     - both resets held released in shift, AXI pins timed from cfg_clk
   * - electrical
     - u_gate_ct3 GCLK 93.04 fF at FF, limit 92.16
     - a buffer above each half of a gate's leaves past 12

The second whole run, on the 2 um mesh, passed drc (no marker beyond the stock
rules), ir (1.33% on VDD and 1.42% on VSS, at 86.8 mW from the workload, with
4 mW for each SRAM), power, equiv, gatesim, lvs, routing and slack in both
modes. It failed two checks:

* crossings, reset: synthesis builds each synchronizer's scan bypass as an
  OA222, a mux with the consensus term (reset_n_in | stages[1]). With
  scan_mode = 0 that term is masked only logically, and the check, which
  follows constants through the cells, saw the raw resets reach 1,528
  registers behind the synchronizers. The floorplan step now rebuilds each
  such mux as OA22 from its two select terms (``flow/reset_bypass.tcl``),
  which is the same function.
* clocks, port_skew at SS: u_frame.valid_port was clocked 73.8 ps after the
  mean (limit 58.8). The placer had pulled in_valid's and in_start's flops to
  (106, 199) um, away from their pins and onto a late part of the ungated
  tree. Port flops more than 20 um from their pin are now put back beside it
  after placement, and after the tree a port flop more than 20 ps from the
  mean moves to a leaf under the same gate within 40 um that is closer to it.

Both fixes are in the layout of ``signoff_full.rst``.
