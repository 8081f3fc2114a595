# qrl_slice settings, by stage

# Floorplan
set outline {160.16 108.54}
set utilization 0.52
set core_margin 1.08
set pool_channel 14.0
set state_channel 14.0
set wheel_channel 12.0
set macro_halo 2.0
set bank_edge_gap 4.0
set pin_layer M4
set pin_edge east

# Power grid
set strap_pitch 5.4

# Placement
set place_density 0.62
set place_routability {}
set cell_padding 1
# Repair splits longer wires. At 40 um placement added 1,300 repeaters and the global route kept an
# overflow of 32 beside the north state banks.
set max_wire_length 80
set routing_layers {M1 M5}
# Global routing keeps 45% of M2's tracks for pin access. At 50% the repaired RTL overflowed by 66 around the
# north state banks (27 of it on M2), and at 45% both global routes end with none.
set m2_adjustment 0.45
# SLVT stays in reserve for timing repair, which may use it on up to a quarter of the cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# Scan
set chain_count 2
