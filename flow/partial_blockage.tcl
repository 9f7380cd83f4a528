# ----------------------------------------------------------------------------
# partial_blockage.tcl : partial placement blockages for global placement
# ----------------------------------------------------------------------------

# CGW_PARTIAL_BLOCKAGE gives boxes as x1 y1 x2 y2 max_density (um and percent).
# post_global_place.tcl removes them before legalization.
global partial_blockages

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set items $::env(CGW_PARTIAL_BLOCKAGE)
if {[llength $items] == 0 || [llength $items] % 5 != 0} {
    error "partial_blockage: CGW_PARTIAL_BLOCKAGE '$items' is not a list of boxes with densities"
}

set partial_blockages {}
foreach {x1 y1 x2 y2 density} $items {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
    lappend partial_blockages $blockage
}
puts "partial_blockage: [llength $partial_blockages] blockages"
