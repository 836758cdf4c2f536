# LAYER CAPACITY
# Set here and not in FASTROUTE_TCL, because the placer reads that too and would
# inflate cells against these figures. met1 and met2 keep the platform's own 20%.
# At 45% and 35% the router found no room in the hub once the clock nets were in,
# and detoured thousands of nets over the SRAMs (run grt-3).
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met2-met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
