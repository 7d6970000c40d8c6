# Setup margin for synthesis of cde_engine_1g, read after the functional
# constraints. Synthesis times wires by fan-out alone and, where it sees
# slack, builds adders as ripple chains that placement then finds up to
# 200 ps too slow at 1 GHz. 100 ps more setup uncertainty keeps its adders
# fast. The layout and sign-off use the functional constraints alone.
set_clock_uncertainty -setup 135 [all_clocks]
