# qrl_top, scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds scan_en high, so only the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] qrl_top_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, half the shift period outside
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
