# qrl_top, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 1119.8 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, so scan_en is held low and the scan inputs of the flops stay unselected.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qrl_top_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor in, west edge
set_input_delay {*}$outside -max 450 [get_ports {desc_in_valid desc_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_in_valid desc_in_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports desc_in_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_in_ready]

# Descriptor out, east edge
set_output_delay {*}$outside -max 615 [get_ports {desc_out_valid desc_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_out_valid desc_out_data[*]}]
set_input_delay {*}$outside -max 615 [get_ports desc_out_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_out_ready]

# Passing bus
set_input_delay {*}$outside -max 500 [get_ports {pass_in_valid pass_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pass_in_valid pass_in_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {pass_out_valid pass_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pass_out_valid pass_out_data[*]}]

# Reset and scan, half the period outside
set_input_delay {*}$outside -max 559.9 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 559.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
