# ----------------------------------------------------------------------------
# table_array.tcl : transaction table registers held in an entry array
# ----------------------------------------------------------------------------

# CGW_TABLE_ARRAY gives the array box as x1 y1 x2 y2 in um and the direction
# in which the entries follow one another (x or y). Each entry's registers
# take one stripe of the box in the same field order, so that a field bit
# lines up across the entries. The registers are held while the global
# placer runs, and post_global_place.tcl releases them.

global anchored_insts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
lassign $::env(CGW_TABLE_ARRAY) x1 y1 x2 y2 direction
set row_height [expr {round(2.72 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]
set depth 24

# ----------------------------------------------------------------------------
# Field order and widths
# ----------------------------------------------------------------------------

set packed_width [dict create pending 16 entry_to_send 16 entry_data_slot 6 entry_join_slot 6 \
    entry_join_pe 4 entry_join_tid 8 entry_int_type 2 entry_lock_way 2 recall_pe 4 answer 2 writes_out 2]
set ::table_field_order {
    line_q pair pe_q recall_pe entry_join_pe tid_q entry_join_tid gen_q
    entry_data_slot entry_join_slot entry_int_type entry_lock_way answer writes_out
    entry_valid spare work recall need_read read_issued read_finished need_inval
    inval_issued inval_finished answer_sent entry_lock data_write owner_gave_up
    joined join_write join_done first_free_q last_free_q payload_gate
}

# Pending and to-send bits of one sharer sit side by side.
proc field_rank {field bit} {
    set field_order $::table_field_order
    if {$field in {pending entry_to_send}} {
        set rank [lsearch $field_order pair]
        return [list $rank [expr {2 * $bit + ($field eq "entry_to_send")}]]
    }
    set rank [lsearch $field_order $field]
    if {$rank < 0} { return {} }
    return [list $rank $bit]
}

set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_core/u_txn_table/* $name]} continue
    set local [string range $name [string length u_core/u_txn_table/] end]
    if {[regexp {^g_entry\\\[(\d+)\\\]\.u_payload_gate/} $local -> entry]} {
        set key [field_rank payload_gate 0]
    } elseif {[regexp {^g_entry\\\[(\d+)\\\]\.(\w+)\\\[(\d+)\\\]\$} $local -> entry field bit]} {
        set key [field_rank $field $bit]
    } elseif {[regexp {^(\w+)\\\[(\d+)\\\]\$} $local -> field index]} {
        set width [expr {[dict exists $packed_width $field] ? [dict get $packed_width $field] : 1}]
        set entry [expr {$index / $width}]
        set key [field_rank $field [expr {$index % $width}]]
    } else {
        continue
    }
    if {$key eq "" || $entry >= $depth} continue
    dict lappend members $entry [list {*}$key $inst]
}
if {[dict size $members] != $depth} {
    error "table_array: found registers of [dict size $members] entries, not $depth"
}

# ----------------------------------------------------------------------------
# Slots in each entry's stripe
# ----------------------------------------------------------------------------

set count [llength [dict get $members 0]]
set box_width  [expr {$x2 - $x1}]
set box_height [expr {$y2 - $y1}]
if {$direction eq "x"} {
    set stripe_width  [expr {$box_width / $depth}]
    set stripe_height $box_height
} else {
    set stripe_width  $box_width
    set stripe_height [expr {$box_height / $depth}]
}
set slot_width 11.5
set across [expr {max(1, int($stripe_width / $slot_width))}]
set rows   [expr {int(ceil(double($count) / $across))}]
set pitch  [expr {$stripe_height / $rows}]
if {$pitch < 2.72} {
    error "table_array: $count registers need [expr {$rows * 2.72}] um of stripe height, $stripe_height um given"
}

proc snap {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

dict for {entry list} $members {
    set list [lsort -command {apply {{a b} {
        set c [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$c != 0} { return $c }
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $list]
    if {$direction eq "x"} {
        set origin_x [expr {$x1 + $entry * $stripe_width}]
        set origin_y $y1
    } else {
        set origin_x $x1
        set origin_y [expr {$y1 + $entry * $stripe_height}]
    }
    set slot 0
    foreach item $list {
        set inst [lindex $item 2]
        set x [expr {$origin_x + ($slot % $across) * $slot_width}]
        set y [expr {$origin_y + ($slot / $across) * $pitch}]
        $inst setLocation [snap [expr {round($x * $dbu)}] [$core xMin] $site_width] \
            [snap [expr {round($y * $dbu)}] [$core yMin] $row_height]
        $inst setPlacementStatus FIRM
        lappend anchored_insts $inst
        incr slot
    }
}
puts "table_array: [expr {$depth * $count}] registers of $depth entries held in stripes along $direction, $across across, [format %.2f $pitch] um apart"
