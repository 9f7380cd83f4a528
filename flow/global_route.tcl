# ----------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
# ----------------------------------------------------------------------------

source $::env(CGW_ROOT)/flow/padding.tcl

# CGW_CLOCK_LAYERS is a probe setting (run 11); the kept flow routes clocks on
# met3 and met4.
set clock_layers [expr {[info exists ::env(CGW_CLOCK_LAYERS)] ? $::env(CGW_CLOCK_LAYERS) : "met3-met4"}]
set_routing_layers -signal met1-met4 -clock $clock_layers

# Demand stands near the raw track count of met1 to met4 (run 07), so only
# a small reserve is kept for pin access.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
