# qrl_slice, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 1119.8 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, so scan_en is held low and the scan inputs of the flops stay unselected.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qrl_slice_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Arrival port from the top's dispatch
set_input_delay {*}$outside -max 600 [get_ports {arr_valid arr_data[*] arr_held arr_release[*]}]
set_input_delay {*}$outside -min 0 [get_ports {arr_valid arr_data[*] arr_held arr_release[*]}]
set_output_delay {*}$outside -max 600 [get_ports arr_ready]
set_output_delay {*}$outside -min 0 [get_ports arr_ready]

# Release port to the top's merge
set_output_delay {*}$outside -max 600 [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_data[*]}]
set_input_delay {*}$outside -max 600 [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]

# Time base
set_input_delay {*}$outside -max 600 [get_ports {time_now[*] time_tick}]
set_input_delay {*}$outside -min 0 [get_ports {time_now[*] time_tick}]

# Reset and scan, half the period outside
set_input_delay {*}$outside -max 559.9 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 559.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
