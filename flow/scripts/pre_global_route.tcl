# LAYER CAPACITY
# Set here and not in FASTROUTE_TCL, because the placer reads that too and would
# inflate cells against these figures.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
