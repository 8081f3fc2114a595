# Known-bad parasitics for the flat timing check: a buffer put in front of the top port desc_out_data[0] after
# extraction, as an ECO after the SPEF would. The net from the old driver to the buffer has no parasitics, so the
# check must fail on it.
set port_net [get_nets {desc_out_data[0]}]
set driver [get_pins -of_objects $port_net -filter "direction == output"]

make_net eco_net
make_instance eco_buffer BUFx2_ASAP7_75t_L
disconnect_pin [get_full_name $port_net] $driver
connect_pin eco_net $driver
connect_pin eco_net eco_buffer/A
connect_pin [get_full_name $port_net] eco_buffer/Y
