# Functional constraints with one exception on a port that does not exist,
# for the placement gate's own test
source sdc/cde_engine_func.sdc
set_false_path -from [get_ports no_such_port]
