The 1 GHz grade: the flow's timing against sign-off, and the west-port margins
==============================================================================

The grade's third layout signed off with +2.5 ps of setup at SS and +1.7 ps
of hold at FF, both on in_sample ports into their port flops, while the
flow's own routed timing read hold as -5.0 ps on the same layout and its hold
ECO gave up after three rounds. These runs found why the two disagreed, fixed
the flow's sessions, and then widened the west-port margins. Every run used
8 threads. The figures below come from ``make GRADE=1g timing-sessions``,
which times one final layout in each kind of session (the flow's two-corner
session, one corner a session, the flow's extraction or sign-off's SPEF,
wires read before or after the constraints), and from sign-off's timing
reports.

Why the flow read 6.7 ps less hold
----------------------------------

On the third layout, the worst hold path was the same in both tools:
in_sample[8] through two hold buffers and the input buffer into
u_frame.sample_port[8]. Compared stage by stage, the data path (42.3 and
42.1 ps of cells), the capture flop's clock (195.6 and 196.7 ps) and the
library hold time agreed. The launch did not. Every port delay counts from
the mean clock arrival at the registers, through a reference pin that the
constraints pick when they are read. The flow read its constraints right
after loading the routed database, before it extracted the wires, so the
reference pin was picked on clock arrivals without wires:
u_fft_row...bypass_1[0], at 159.7 ps early at FF once the wires were in.
Sign-off reads its SPEF first and picked u_ifft_row...delay_line[4][26], at
167.5 ps. The launch was 7.8 ps early in the flow, which is the whole
difference.

.. list-table:: Worst slacks on the third layout (ps)
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
   * - flow: both corners, own extraction, constraints first
     - +1.93
     - -4.99
   * - both corners, own extraction, wires first
     - +4.31
     - +1.51
   * - both corners, sign-off's SPEF, wires first
     - +4.14
     - +2.52
   * - one corner a session, own extraction, wires first
     - +3.06
     - +0.98
   * - one corner a session, sign-off's SPEF, wires first
     - +3.04
     - +2.52
   * - sign-off
     - +2.5
     - +1.7

The ECO, the stage reports and the repair after the clock tree now get
their wires before the constraints, and again after them for the loads
that they set (``PARASITICS_BEFORE_SDC``, a grade setting, so that
releases 1.0 and 1.1 rebuild unchanged). What stays is small and has three
causes, which partly cancel:

- In a session with both corners, one reference register must serve both,
  and the one nearest the mean at each corner is another register. This
  makes the flow read setup 1.3 to 1.6 ps better than one corner a session
  does.
- The layout tool's extraction is not sign-off's. With one corner a session,
  its own extraction reads up to 1.5 ps less than sign-off's SPEF.
- The layout tool and sign-off's timer price the clock pin's driving cell
  differently. At FF the core_clk pin costs 7.6 ps in the layout tool and
  14.2 ps in sign-off. Launch and capture share it, so about 0.8 ps of it
  reaches a port path.

The west-port margins
---------------------

In the third layout both worst paths were in_sample ports. The input delay
of 765 ps leaves 200 ps of the 1,000 ps period after the 35 ps setup
uncertainty. The capture flop's clock is early-derated at SS and the
reference pin late-derated, which takes about 45 ps more. At FF the capture
flop comes late and the reference early by about 30 ps, which hold delay has
to cover. With RVT buffers, whose delay grows 2.9 times from FF to SS on
these paths, the window closed at +2.5 ps of setup and +1.7 ps of hold.

We first tried the flop cell and the buffers on the timed third layout, by
swapping them in one timing session, and then in a trial layout whose
scripts were not kept. LVT
buffers grow only 2.4 times from FF to SS, and an SDFHx4 LVT flop has a hold
time near zero at FF. In the trial, the port flops and their buffers were swapped at
placement and again after the hold repair that follows the clock tree. Its
sign-off timing (``--only timing``) was no better (+2.6 ps setup, +6.3 ps
hold), for two reasons found in the logs. The setup repair after the clock tree sizes
every cell for area and slack before detailed routing, and put the port
flops back to SDFHx1 and SDFHx2 RVT. The hold repair after global routing
kept no setup margin and spent the setup that the LVT buffers had freed.

The flow now makes both choices before detailed routing
(``PRE_DETAIL_ROUTE_TCL``, after the last repair that sizes every cell), and
the ECO turns the hold buffers that it adds on these paths to LVT after each
round. Every repair, the ECO's hold rounds included, keeps 9 ps of setup
slack (``SETUP_SLACK_MARGIN``). The ECO read +20.7 ps of setup and -1.7 ps
of hold after routing and ended at +18.4 and +8.4 ps after three rounds, with
2,145 cells added. This fourth layout was built by the flow of commit d914a4b
on the RTL frozen at 9f0ded6, and ``signoff run signoff/cde_engine_1g.toml
--record`` on it ended ``SIGNOFF PASS cde_engine_1g: 29 passed``.

.. list-table:: The worst paths of the west input ports at sign-off (ps)
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Port flop
     - Buffers on the path
   * - third
     - +2.5 (in_sample[16])
     - +1.7 (in_sample[8])
     - SDFHx1 and SDFHx2 RVT
     - three RVT, 128.6 ps at SS, 41.7 ps at FF
   * - fourth
     - +17.4 (in_sample[6])
     - +7.9 (in_sample[5])
     - SDFHx4 LVT
     - four or five LVT, 112.7 ps at SS, 47.6 ps at FF

On the fourth layout the setup path has 200 ps less 45.9 ps of clock
(capture at 322.1 ps early, reference at 368.0 ps late), 21.9 ps of setup
time and 114.8 ps of data. The hold path needs 31.8 ps of clock (capture at
199.8 ps late, reference at 168.0 ps early), 8 ps of uncertainty and 0.5 ps
of hold time, against 48.2 ps of data. The port flops stand within -4.7 to
+5.0 ps of the mean arrival at FF and -6.8 to +5.8 ps at SS. The budgets,
their reference and the uncertainties are unchanged.

The flow's sessions against sign-off on the fourth layout:

.. list-table:: Worst slacks on the fourth layout (ps)
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
   * - both corners, own extraction, constraints first (the old flow)
     - +14.22
     - +2.16
   * - flow: both corners, own extraction, wires first
     - +18.33
     - +8.32
   * - both corners, sign-off's SPEF, wires first
     - +19.12
     - +8.52
   * - one corner a session, own extraction, wires first
     - +16.69
     - +7.49
   * - one corner a session, sign-off's SPEF, wires first
     - +18.14
     - +7.67
   * - sign-off
     - +17.4
     - +7.9

The flow's session reads 0.9 ps more setup and 0.4 ps more hold than
sign-off.

The other classes
-----------------

``make GRADE=1g margins`` on sign-off's parasitics, worst path of each class
of the 1,000 worst endpoints:

.. list-table:: Setup at SS by class (ps)
   :header-rows: 1

   * - Class
     - Third layout
     - Fourth layout
   * - west input ports into u_frame
     - +3.0
     - +18.1
   * - u_ifft_row
     - +24.4
     - +50.4
   * - u_response
     - +25.3
     - +47.0
   * - u_fft_row
     - +29.1
     - +35.3
   * - u_twiddle_conj
     - +29.8
     - +38.0
   * - u_fft_col
     - +31.5
     - +33.7
   * - u_twiddle
     - +33.3
     - +37.6
   * - u_ifft_col
     - +37.4
     - +37.8
   * - u_frame to in_accept
     - +41.6
     - +38.2

.. list-table:: Hold at FF by class (ps)
   :header-rows: 1

   * - Class
     - Third layout
     - Fourth layout
   * - west input ports into u_frame
     - +2.5
     - +7.7
   * - u_fft_col scan hops
     - +12.5
     - +12.7
   * - u_fft_row scan hops
     - +13.0
     - +12.9
   * - u_ifft_row scan hops
     - +13.2
     - +13.7
   * - u_ifft_col scan hops
     - +13.7
     - +13.0

The margins script times these on the layout tool's timer, which reads the
west ports 0.2 to 0.7 ps differently from sign-off. Only in_accept lost setup
(3.4 ps), and the scan hops moved by less than a picosecond either way.

What was not done
-----------------

The port flops' clock arrival was not moved: they already stand within 7 ps
of the mean at both corners, and an earlier flop buys hold only with setup.
The two-corner session's own residuals above were recorded, not removed.
