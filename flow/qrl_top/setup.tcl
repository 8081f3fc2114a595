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
# Over a slice M6 is the only east-west layer. Each bit's cells take a row of their own, away from the
# 0.57 um routing tiles (15 M2 pitches) that an M6 strap pair covers and with at most two bits a tile, so
# that the bus runs straight over the slices at its rows' heights.
set routing_tile 0.57
set bits_per_tile 2

# Power grid
set strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
# The M8/M9 mesh at the M6/M7 strap pitch. At twice that pitch the largest currents ran in M8 beside the
# M9 vias (3.75 mA), and the drop at the slices' supply pins was 2.73% on VDD and 2.94% on VSS (run 61).
set mesh_pitch 10.8

# Global route
# FastRoute leaves M6 about three tracks a 0.57 um tile over a slice, under half of what the tracks give
# (the M6 resources fall from 2.19 to 1.19 million tiles when the four slices are present), and its route
# of the passing bus over the slices did not converge in 2 h 20 min. CUGR counts the tracks themselves and
# routes the same placement in seconds.
set global_router_options {-use_cugr}

# Placement
set place_density 0.55
# Without timing weights the placer spread the tenant stage's refill logic 130 um along the channel, and
# its worst path crossed that distance four times (run 62).
set place_timing_driven 1
# The strips hold the passing-bus stations at a density that leaves no room for padding beside the cells.
set cell_padding 0
set routing_layers {M1 M7}
set m2_adjustment 0.5
# SLVT stays in reserve for timing repair, which may use it on up to a quarter of the cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# Scan
set chain_count 8
