# ----------------------------------------------------------------------------
# post_global_place.tcl : anchors and probes released, scan stitched
# ----------------------------------------------------------------------------

global anchored_insts

foreach inst $anchored_insts {
    $inst setPlacementStatus PLACED
}
puts "post_global_place: [llength $anchored_insts] anchored registers released"

set table_region [[ord::get_db_block] findRegion table_region]
if {$table_region ne "NULL"} {
    foreach group [$table_region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $table_region
    puts "post_global_place: table region removed"
}

global partial_blockages
if {[info exists partial_blockages]} {
    foreach blockage $partial_blockages {
        odb::dbBlockage_destroy $blockage
    }
    puts "post_global_place: [llength $partial_blockages] partial blockages removed"
}

source $::env(CGW_ROOT)/flow/scan_stitch.tcl
