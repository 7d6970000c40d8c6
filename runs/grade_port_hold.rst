Hold at the grade's input ports
===============================

The integration notes promise 10 ps of hold at the block's ends at FF,
because the chip's flat timing reads hold a few ps worse than the block
alone. Release 1.2, the 1 GHz grade, kept +7.9 ps on a west in_sample input
into its port flop. Its hold ECO aims at 10 ps (ECO_HOLD_MARGIN), but its
three rounds ended at +8.4 ps in the flow's session.

Cause
-----

Each round of ``flow/eco.tcl`` pads the ends under the margin with hold
buffers and then, for the grade, swaps the buffers of the input port paths
to LVT (``flow/port_paths.tcl``), since an LVT buffer costs less setup at SS
for the same hold at FF. The swap came after the padding, so it took back
part of the delay that the round had just added to those paths. The release
1.2 log shows the rounds stalling on the port paths:

.. code-block:: text

   Routed: setup 20.7 ps, hold -1.7 ps
   ECO round 1: 21 buffers on the input port paths to low Vt
   After round 1: setup 18.4 ps, hold 4.1 ps
   ECO round 2: 7 buffers on the input port paths to low Vt
   After round 2: setup 18.4 ps, hold 8.4 ps
   ECO round 3: 7 buffers on the input port paths to low Vt
   After round 3: setup 18.4 ps, hold 8.4 ps

The worst endpoints after round 3 were u_frame.sample_port[5], [17] and [4]
at +8.4 to +9.0 ps.

Fix
---

Release 1.6 (``make GRADE=1g FIX=1``) sets two ECO settings of its own in the
Makefile. PORT_LVT_FIRST swaps the port paths' buffers before each round
pads them, so the round's delay stays. PORT_HOLD_UNCERTAINTY gives the 22
input port flops 10 ps of hold uncertainty in the ECO session in place of the
clocks' 8 ps, so that those paths are padded 2 ps past the margin, to cover
the difference between the flow's session and sign-off's. The other ends keep
the 10 ps margin. The ECO's round 1 did it all:

.. code-block:: text

   Port flops: 22 with 10 ps of hold uncertainty
   Routed: setup 25.4 ps, hold -3.1 ps
   ECO round 1: 0 buffers on the input port paths to low Vt
   ECO round 1: 1719 cells added, 0 routed nets opened
   After round 1: setup 9.7 ps, hold 10.5 ps

Result
------

The west input paths trade setup for hold, within the 9 ps setup margin that
the grade's repairs keep (SETUP_SLACK_MARGIN). Figures at sign-off:

.. list-table::
   :header-rows: 1

   * - West input port paths
     - Release 1.2
     - Release 1.6
   * - hold at FF
     - +7.9 ps
     - +12.3 ps (in_start)
   * - setup at SS
     - +17.4 ps
     - +10.2 ps (in_sample[5])

The release 1.6 figures come from ``signoff run signoff/cde_engine_1_6.toml
--record`` on the 1.6 layout, which rebuilds byte for byte (final DEF and
netlist) from commits 392e41d and ba325f5. The worst hold of the whole block at
FF is the port paths' +12.3 ps, so every end of the block keeps more than
10 ps. The flow's own sessions on the final layout (``make GRADE=1g FIX=1
timing-sessions``) read the block's worst setup at SS as +8.7 to +12.4 ps
and its worst hold at FF as +12.1 to +12.7 ps, depending on how the wires and
constraints are read.
