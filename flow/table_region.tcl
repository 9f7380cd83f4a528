# ----------------------------------------------------------------------------
# table_region.tcl : transaction table held in one region
# ----------------------------------------------------------------------------

# CGW_TABLE_REGION gives the region's boxes, each as x1 y1 x2 y2 in um.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set boxes  $::env(CGW_TABLE_REGION)
if {[llength $boxes] == 0 || [llength $boxes] % 4 != 0} {
    error "table_region: CGW_TABLE_REGION '$boxes' is not a list of boxes"
}

set region [odb::dbRegion_create $block table_region]
foreach {x1 y1 x2 y2} $boxes {
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set group [odb::dbGroup_create $region table_group]

# The placer fences a region's group and keeps every other cell out of it.
# post_global_place.tcl removes both before repair and legalization, so that
# the repair buffers of the table's nets may land inside.
set count 0
foreach inst [$block getInsts] {
    if {[string match u_core/u_txn_table/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} { error "table_region: no cell of u_txn_table found" }
puts "table_region: $count cells of u_txn_table in [expr {[llength $boxes] / 4}] boxes: $boxes um"
