set_net_routing -layers M5-M7 [get_nets [lmap net $port_nets { $net getName }]]
