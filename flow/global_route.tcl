# ----------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
# ----------------------------------------------------------------------------

source $::env(CGW_ROOT)/flow/padding.tcl

set_routing_layers -signal met1-met4 -clock met3-met4

# Demand stands near the raw track count of met1 to met4 (run 07), so only
# a small reserve is kept for pin access.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Routing through overflow
# The flow's later incremental routes (after power recovery and repair) are
# called without -allow_congestion and stop on the overflow (GRT-0116). Where
# the flow's arguments allow congestion, every call here does.
if {[string first -allow_congestion $::env(GLOBAL_ROUTE_ARGS)] >= 0 &&
    [info commands ::cgw_stock_global_route] eq ""} {
    rename ::global_route ::cgw_stock_global_route
    proc ::global_route {args} {
        if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
        uplevel 1 [list ::cgw_stock_global_route {*}$args]
    }
}
