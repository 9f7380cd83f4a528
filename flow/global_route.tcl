# ----------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
# ----------------------------------------------------------------------------

source $::env(CGW_ROOT)/flow/padding.tcl

# CGW_CLOCK_LAYERS is a probe setting (run 11); the kept flow routes clocks on
# met3 and met4.
set clock_layers [expr {[info exists ::env(CGW_CLOCK_LAYERS)] ? $::env(CGW_CLOCK_LAYERS) : "met3-met4"}]
set_routing_layers -signal met1-met4 -clock $clock_layers

# Demand stands near the raw track count of met1 to met4 (run 07), so only
# a small reserve is kept for pin access. The cells' pins lie on li1 and
# met1, and met3 and met4 carry only the macros' pins, so the detailed router
# needs no reserve there. With 0.05 kept on them, rc20's route left all of
# its overflow to the layer assignment on met3 and met4 (50 and 60 of 122)
# while they stood at 53% and 45% of their tracks; at 0.0 the same tree with
# the run 15 floorplan routed without overflow (probe a00 of run 15). The
# detailed route of the kept run is the check that the reserve sufficed.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# CGW_REGION_ADJUSTMENT is a probe setting (run 16), off in the kept flow:
# boxes as x1 y1 x2 y2 layer adjustment (um), each a capacity reserve inside
# the box. A met1 reserve of 0.45 over the table (rc31) moved its demand to
# met2 to met4 and left 2,327 overflow.
if {[info exists ::env(CGW_REGION_ADJUSTMENT)] && $::env(CGW_REGION_ADJUSTMENT) ne ""} {
    if {[llength $::env(CGW_REGION_ADJUSTMENT)] % 6 != 0} {
        error "global_route: CGW_REGION_ADJUSTMENT '$::env(CGW_REGION_ADJUSTMENT)' is not a list of boxes with layers and adjustments"
    }
    foreach {x1 y1 x2 y2 layer adjustment} $::env(CGW_REGION_ADJUSTMENT) {
        set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
        puts "global_route: $layer reserve $adjustment in $x1 $y1 $x2 $y2"
    }
}
