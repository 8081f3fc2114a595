# Stage 6: fill, the final database, its netlist and parasitics, and timing at each corner from them

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/lib/util.tcl
source flow/lib/extract.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_db $build/$::env(ROUTED).odb
set block [ord::get_db_block]

# Every row filled. Plain fillers only: a decap's metal beside routed wires can break spacing. Gaps
# beside SLVT cells need SLVT fillers, whose implant matches (DPL-0050 otherwise).
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# Abstract, which also takes the routing keep-outs out of the database
source flow/lib/abstract_lef.tcl
write_block_abstract $block $build/6_final.lef

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# The kit has one set of extraction rules, so every corner's SPEF holds the same extraction.
extract_routed $platform
foreach scene {SS TT FF} {
  write_spef $build/6_final_$scene.spef
}

# The SDC goes in after the parasitics, since its port budgets take the register nearest the mean arrival
# as their reference pin when it is read.
set ::clock_tree_built 1
foreach scene $corners {
  read_spef -corner $scene $build/6_final_$scene.spef
}
read_sdc constraints/${design}_func.sdc
write_sdc -no_timestamp $build/6_final.sdc

# Reports
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -fields {input_pin slew cap fanout} \
  -digits 1 > $build/6_final.setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/6_final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.electrical.txt
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build/6_final.latency.txt
report_corner_slack
report_vt_share $block
report_design_area
stage_done finish
