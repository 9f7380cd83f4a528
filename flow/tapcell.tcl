# ----------------------------------------------------------------------------
# tapcell.tcl : row cutting around the SRAM halos and well taps
# ----------------------------------------------------------------------------

# Rows under a hard placement blockage (the side strips of macros.tcl, which
# carry routing only) are cut away first, so that no tap stands there.
set block [ord::get_db_block]
set cut_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend cut_boxes [$blockage getBBox]
    }
}
set rows_cut 0
foreach box $cut_boxes {
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r yMin] >= [$box yMax] || [$r yMax] <= [$box yMin] ||
            [$r xMin] >= [$box xMax] || [$r xMax] <= [$box xMin]} {
            continue
        }
        set site  [$row getSite]
        set width [$site getWidth]
        set name  [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set count  [$row getSiteCount]
        set left_sites  [expr {([$box xMin] - $origin_x) / $width}]
        set right_start [expr {$origin_x + (([$box xMax] - $origin_x + $width - 1) / $width) * $width}]
        set right_sites [expr {$count - ($right_start - $origin_x) / $width}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left_sites $width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_start $origin_y $orient HORIZONTAL $right_sites $width
        }
        incr rows_cut
    }
}
puts "tapcell: $rows_cut rows cut under [llength $cut_boxes] hard blockages"

# Rows are cut 10 um clear of every macro, and a row left narrower than two
# tap spacings is dropped, because a cell there would be out of tap reach.
tapcell \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -distance       14 \
    -halo_width_x   10 \
    -halo_width_y   10 \
    -row_min_width  14
