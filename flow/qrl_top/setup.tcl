# qrl_top settings, by stage

# Floorplan
set aspect 1.6
set channel_height 10.0
set strip_width 8.0
set edge_gap 2.16
set macro_halo 2.0

# Passing bus
# One buffer drives a piece over a slice within the 320 ps slew limit at SS up to about 205 um on the
# placement's wire estimate. The 500 ps edge budgets leave some 480 ps for such a piece, which it takes
# about 150 ps of, so the slew and not the budget sets the length.
set pass_piece_limit 205.0
set pass_in_buffer BUFx6f_ASAP7_75t_L
set pass_out_driver INVx8_ASAP7_75t_L
set pass_out_buffer BUFx4_ASAP7_75t_L

# Power grid
set strap_pitch 10.8
set mesh_pitch 21.6

# Placement
set place_density 0.55
# The strips hold the passing-bus stations at a density that leaves no room for padding beside the cells.
set cell_padding 0
set routing_layers {M1 M7}
# SLVT stays in reserve for timing repair, which may use it on up to a quarter of the cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# Scan
set chain_count 8
