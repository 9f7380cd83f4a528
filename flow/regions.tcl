# ----------------------------------------------------------------------------
# regions.tcl : floorplan regions from the core and macro sizes
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Arrangement of the buffer pairs: ring (a column at each side edge), cross
# (the same columns with a wide link channel and the thinnest strips) or
# block (one 2x2 block at the west edge)
set floorplan [expr {[info exists ::env(CGW_FLOORPLAN)] ? $::env(CGW_FLOORPLAN) : "cross"}]
if {$floorplan ni {ring cross block}} {
    error "regions: CGW_FLOORPLAN is '$floorplan', not ring, cross or block"
}

# ----------------------------------------------------------------------------
# Sizes and margins (um)
# ----------------------------------------------------------------------------

set directory_master  sky130_sram_2kbyte_1rw1r_32x512_8
set buffer_master     sky130_sram_1kbyte_1rw1r_32x256_8
set halo              10.0
set edge_gap          4.6
set link_channel      [expr {$floorplan eq "cross" ? 270.0 : 120.0}]
set pair_gap          30.0

# The global router's cells are 6.9 um square from the die origin. A macro's
# pins on its top face are routed from the cell above the face, and with
# the top edge 0.8 um above a cell boundary (up to run 14) the macro's
# obstruction reached into that cell and left it no capacity: ten of rc20's
# fifteen overflowing cells were such pins, each with capacity 0 and usage
# 1. A top edge 0.2 um below a boundary leaves the cell above clear (probe
# dn10 of run 15 on rc20's tree: one such cell left). Macro x edges sit on
# the 0.46 um site grid.
set ::cgw_gcell_offset -0.2
proc snap_top {limit} {
    return [expr {floor(($limit - $::cgw_gcell_offset) / 6.9) * 6.9 + $::cgw_gcell_offset}]
}

proc snap_top_above {limit} {
    return [expr {ceil(($limit - $::cgw_gcell_offset) / 6.9) * 6.9 + $::cgw_gcell_offset}]
}

proc snap_x {x} {
    return [expr {round($x / 0.46) * 0.46}]
}

proc snap_x_below {x} {
    return [expr {floor($x / 0.46 + 1e-6) * 0.46}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "regions: no master $name" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size $directory_master] directory_width directory_height
lassign [master_size $buffer_master]    buffer_width    buffer_height

# ----------------------------------------------------------------------------
# Directory rows at the north and south edges
# ----------------------------------------------------------------------------

# Every macro's outer faces stay within edge_gap of the core edge. The gap
# lies inside the halo, so no row is left behind a macro, and it gives the
# router a few tracks to the tied port-1 pins on the outer faces.
set west_x [snap_x [expr {$core_left + $edge_gap}]]

set directory_west $west_x
set directory_east [snap_x_below [expr {$core_right - $edge_gap - $directory_width}]]
set central_width  [expr {$directory_east - $directory_west - $directory_width}]

set upper_top    [snap_top $core_top]
set upper_bottom [expr {$upper_top - $directory_height}]
set lower_top    [snap_top_above [expr {$core_bottom + $directory_height}]]
set lower_bottom [expr {$lower_top - $directory_height}]
set band_bottom  $lower_top
set band_top     $upper_bottom
set band_height  [expr {$band_top - $band_bottom}]
set band_middle  [expr {($band_top + $band_bottom) / 2.0}]

# ----------------------------------------------------------------------------
# Buffer pairs in the band
# ----------------------------------------------------------------------------

# Each pair or row of pairs keeps a link channel between its two halves,
# centred in the band and open to the west edge.
set channel_top    [snap_top_above [expr {$band_middle + $link_channel / 2.0 + $buffer_height}]]
set north_bottom   [expr {$channel_top - $buffer_height}]
set south_top      [snap_top [expr {$band_middle - $link_channel / 2.0}]]
set south_bottom   [expr {$south_top - $buffer_height}]
set channel_bottom $south_top
set channel_height [expr {$north_bottom - $south_top}]

set north_strip [expr {$band_top - $channel_top}]
set south_strip [expr {$south_bottom - $band_bottom}]
if {$north_strip < 4 * $halo || $south_strip < 4 * $halo} {
    error "regions: the band leaves [format %.1f/%.1f $north_strip $south_strip] um strips beside the buffer pairs"
}

# ring and cross: inbound column at the west edge, outbound column at the
# east edge; block: inbound pair above the outbound pair at the west edge
set east_x [snap_x_below [expr {$core_right - $edge_gap - $buffer_width}]]
set joint_x [expr {$west_x + $buffer_width}]
set block_east_x [snap_x [expr {$joint_x + $pair_gap}]]

switch $floorplan {
    ring - cross {
        set logic_west [expr {$west_x + $buffer_width + $halo}]
        set logic_east [expr {$east_x - $halo}]
    }
    block {
        set logic_west [expr {$block_east_x + $buffer_width + $halo}]
        set logic_east [expr {$core_right}]
    }
}
set logic_width [expr {$logic_east - $logic_west}]

# ----------------------------------------------------------------------------
# Pin intervals on the edges
# ----------------------------------------------------------------------------

# Pins stay clear of the macros' outer faces, whose corridor carries only the
# macros' own nets. In ring and block the SRIO inbound pins take the link
# channel's mouth and the outbound pins the west end of the south strip. The
# cross channel's mouths hold every SRIO and every ACE-Lite pin.
set channel_middle [expr {($channel_bottom + $north_bottom) / 2.0}]
set south_gap [list [expr {$directory_west + $directory_width}] $directory_east]
set clk_core_side right
set clk_core_at   $channel_middle

switch $floorplan {
    ring {
        set rx_pins           [list $channel_bottom $north_bottom]
        set tx_pins           [list $band_bottom $south_bottom]
        set ace_data_pins     [list $channel_bottom $north_bottom]
        set ace_address_pins  [list $channel_top $band_top]
        set ace_response_pins [list $band_bottom $south_bottom]
    }
    cross {
        set rx_pins           [list $channel_middle $north_bottom]
        set tx_pins           [list $channel_bottom [expr {$channel_middle - 1}]]
        set ace_data_pins     [list [expr {$channel_middle - 60}] [expr {$channel_middle + 55}]]
        set ace_address_pins  [list [expr {$channel_middle + 56}] $north_bottom]
        set ace_response_pins [list $channel_bottom [expr {$channel_middle - 61}]]
    }
    block {
        set rx_pins           [list $channel_bottom $north_bottom]
        set tx_pins           [list $band_bottom $south_bottom]
        set ace_data_pins     [list $channel_bottom $north_bottom]
        set ace_address_pins  [list $north_bottom $band_top]
        set ace_response_pins [list $band_bottom $channel_bottom]
    }
}
