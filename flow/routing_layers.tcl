# ============================================================================
# routing_layers.tcl  Routing layers for signals and clocks
# ============================================================================

# met5 carries only the supply. The placer reads the adjustments too, so the
# floorplan keeps them mild and global routing sets its own.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
