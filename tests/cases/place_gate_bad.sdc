# Known-bad constraints for the placement gate: a port that does not exist
source constraints/qrl_slice_func.sdc
set_input_delay -clock clk 10 [get_ports no_such_port]
