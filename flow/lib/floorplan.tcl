# Stage 2: netlist to floorplan with scan flops, taps and the power grid

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/lib/util.tcl
source flow/$design/setup.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
source flow/lib/libraries.tcl
read_verilog $build/1_synth.v
link_design $design

# Scan flops first, so that the outline counts their area
source flow/lib/scan_swap.tcl

source flow/$design/floorplan.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$design/pdn.tcl

write_db $build/2_floorplan.odb
stage_done floorplan
