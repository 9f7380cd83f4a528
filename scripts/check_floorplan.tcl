# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on a placed database
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Expected floorplan
# ----------------------------------------------------------------------------

# Macro roles are found by query: directory macros by master and position,
# buffer pairs by the port that clocks their write port (clk0).
set directory_master sky130_sram_2kbyte_1rw1r_32x512_8
set buffer_master    sky130_sram_1kbyte_1rw1r_32x256_8

# The buffer pairs stand as a column at each side edge (ring, and cross with
# its wider channel) or as one 2x2 block at the west edge (block). Each pair's roles are named by the
# axis along which its two macros lie.
set arrangement [expr {[info exists ::env(CHECK_ARRANGEMENT)] ? $::env(CHECK_ARRANGEMENT) : "cross"}]

#   role               orientation
set macro_tables {
    ring {
        directory_d0       MY
        directory_d1       R0
        directory_d2       R180
        directory_d3       MX
        inbound_north      MY
        inbound_south      R180
        outbound_north     R0
        outbound_south     MX
    }
    cross {
        directory_d0       MY
        directory_d1       R0
        directory_d2       R180
        directory_d3       MX
        inbound_north      MY
        inbound_south      R180
        outbound_north     R0
        outbound_south     MX
    }
    block {
        directory_d0       MY
        directory_d1       R0
        directory_d2       R180
        directory_d3       MX
        inbound_west       MY
        inbound_east       R0
        outbound_west      R0
        outbound_east      MY
    }
}
if {![dict exists $macro_tables $arrangement]} {
    puts [format "%-4s %-20s %s" FAIL macro_orientation "arrangement '$arrangement' unknown"]
    exit 1
}
set macro_table [dict get $macro_tables $arrangement]

#   side   port patterns
set pin_table {
    west   {srio_* clk_link}
    east   {ace_* clk_core}
    south  {apb_* scan_* test_mode pclk rst_core_n rst_link_n rst_apb_n}
}

set chain_count   8
set length_spread 0.10
set domain_order  {clk_core clk_link pclk}

set odb_file    $::env(CHECK_ODB)
set util_window [expr {[info exists ::env(CHECK_UTIL_WINDOW)] ? $::env(CHECK_UTIL_WINDOW) : "46 50"}]
set halo        [expr {[info exists ::env(CHECK_HALO)] ? $::env(CHECK_HALO) : 10.0}]
set scan_mode   [expr {[info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : "require"}]

source [file join [file dirname [info script]] netlist_trace.tcl]

proc report {status rule text} {
    puts [format "%-4s %-20s %s" $status $rule $text]
}

proc verdict {ok rule text} {
    report [expr {$ok ? "PASS" : "FAIL"}] $rule $text
}

proc names_of {items {count 4}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    set more [expr {[llength $items] - [llength $shown]}]
    return "[join $shown {, }][expr {$more > 0 ? " and $more more" : ""}]"
}

if {[catch {read_db $odb_file} message]} {
    report FAIL database "cannot read $odb_file: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    report FAIL database "$odb_file holds no block"
    exit 1
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
report INFO database "$odb_file"

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)} [$master getName]]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
lassign $util_window util_low util_high
if {$free_area <= 0} {
    report FAIL utilization "core area [format %.0f $core_area] um2 is not larger than macro area [format %.0f $macro_area] um2"
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    verdict [expr {$utilization >= $util_low && $utilization <= $util_high}] utilization \
        [format "%.2f%% (cells %.0f um2 with taps %.0f, core %.0f less macros %.0f; window %s..%s%%)" \
            $utilization $cell_area $tap_area $core_area $macro_area $util_low $util_high]
}

# ----------------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc by_x {insts} {
    return [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] < [lindex [centre $b] 0] ? -1 : 1}}}} $insts]
}

proc by_y_descending {insts} {
    return [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] > [lindex [centre $b] 1] ? -1 : 1}}}} $insts]
}

set directory {}
set buffers   [dict create clk_link {} clk_core {}]
set stray     {}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $directory_master} {
        lappend directory $inst
    } elseif {$master_name eq $buffer_master} {
        set write_clock [trace::clock_root [$inst findITerm clk0]]
        if {[dict exists $buffers $write_clock]} {
            dict lappend buffers $write_clock $inst
        } else {
            lappend stray "[$inst getName] (clk0 from '$write_clock')"
        }
    } else {
        lappend stray "[$inst getName] ($master_name)"
    }
}

set roles [dict create]
set role_errors $stray
if {[llength $directory] == 4} {
    set rows [by_y_descending $directory]
    lassign [by_x [lrange $rows 0 1]] north_west north_east
    lassign [by_x [lrange $rows 2 3]] south_west south_east
    dict set roles directory_d0 $north_west
    dict set roles directory_d1 $north_east
    dict set roles directory_d2 $south_west
    dict set roles directory_d3 $south_east
} else {
    lappend role_errors "[llength $directory] directory macros, not 4"
}
foreach {clock prefix} {clk_link inbound clk_core outbound} {
    set pair [dict get $buffers $clock]
    if {[llength $pair] != 2} {
        lappend role_errors "[llength $pair] $prefix buffer macros, not 2"
        continue
    }
    lassign [centre [lindex $pair 0]] x0 y0
    lassign [centre [lindex $pair 1]] x1 y1
    if {abs($x1 - $x0) >= abs($y1 - $y0)} {
        lassign [by_x $pair] west east
        dict set roles ${prefix}_west $west
        dict set roles ${prefix}_east $east
    } else {
        lassign [by_y_descending $pair] north south
        dict set roles ${prefix}_north $north
        dict set roles ${prefix}_south $south
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

set wrong {}
set checked 0
foreach {role orientation} $macro_table {
    if {![dict exists $roles $role]} continue
    set inst [dict get $roles $role]
    incr checked
    if {[$inst getOrient] ne $orientation} {
        lappend wrong "$role [$inst getName] is [$inst getOrient], not $orientation"
    }
}
set orientation_ok [expr {[llength $role_errors] == 0 && [llength $wrong] == 0 && $checked == [llength $macro_table] / 2}]
verdict $orientation_ok macro_orientation \
    "$arrangement: $checked of [expr {[llength $macro_table] / 2}] roles found, [llength $wrong] misturned[expr {[llength [concat $role_errors $wrong]] ? ": [names_of [concat $role_errors $wrong]]" : ""}]"

# ----------------------------------------------------------------------------
# Macros inside the core
# ----------------------------------------------------------------------------

set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend outside "[$inst getName] unplaced"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict [expr {[llength $macros] > 0 && [llength $outside] == 0}] macro_in_core \
    "[llength $macros] macros, [llength $outside] outside the core[expr {[llength $outside] ? ": [names_of $outside]" : ""}]"

# ----------------------------------------------------------------------------
# Macros against the die edges
# ----------------------------------------------------------------------------

# A macro whose every face lies more than a halo from the core edge leaves
# rows behind it, or stands in the logic region.
set inland {}
foreach inst $macros {
    set box [$inst getBBox]
    set gap [tcl::mathfunc::min \
        [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    if {$gap > $halo * $dbu} {
        lappend inland "[$inst getName] [format %.1f [um $gap]] um"
    }
}
verdict [expr {[llength $macros] > 0 && [llength $inland] == 0}] macro_edge \
    "[llength $inland] of [llength $macros] macros more than $halo um from the core edge[expr {[llength $inland] ? ": [names_of $inland]" : ""}]"

# ----------------------------------------------------------------------------
# Halos free of standard cells
# ----------------------------------------------------------------------------

set margin [expr {round($halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
}
set intruders {}
set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr placed_cells
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 owner
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend intruders "[$inst getName] near $owner"
            break
        }
    }
}
verdict [expr {$placed_cells > 0 && [llength $intruders] == 0}] macro_halo \
    "[llength $intruders] of $placed_cells placed cells within $halo um of a macro[expr {[llength $intruders] ? ": [names_of $intruders]" : ""}]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc expected_side {name} {
    global pin_table
    foreach {side patterns} $pin_table {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $side }
        }
    }
    return ""
}

set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr port_count
    set name [$bterm getName]
    set expected [expected_side $name]
    if {$expected eq ""} {
        lappend misplaced "$name has no side"
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [side_of $bterm]
    if {$side ne $expected} { lappend misplaced "$name $side, not $expected" }
}
verdict [expr {$port_count > 0 && [llength $misplaced] == 0}] pin_sides \
    "[llength $misplaced] of $port_count ports off their side[expr {[llength $misplaced] ? ": [names_of $misplaced 6]" : ""}]"

# ----------------------------------------------------------------------------
# clk_core on the edge nearest its registers
# ----------------------------------------------------------------------------

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach sink [trace::clock_sinks clk_core] {
    lassign $sink iterm kind
    if {$kind ni {flop scan_flop}} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
}
set port [$block findBTerm clk_core]
if {$sinks == 0 || $port eq "NULL" || [$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    report FAIL clock_edge "clk_core has no placed port or no register"
} else {
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set side [side_of $port]
    verdict [expr {$side eq $nearest}] clock_edge \
        [format "clk_core %s, nearest edge to its %d registers (centroid %.0f %.0f um) is %s" \
            $side $sinks [um $x] [um $y] $nearest]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_rules {scan_chains scan_lengths scan_lockups scan_order scan_ends scan_coverage}
if {$scan_mode eq "skip"} {
    foreach rule $scan_rules { report SKIP $rule "not asked for on this database" }
    exit 0
}
if {![trace::chains_stitched]} {
    foreach rule $scan_rules { report FAIL $rule "chains are not stitched" }
    exit 0
}

set chain_errors {}
set lengths      {}
set lockup_errors {}
set order_errors {}
set end_errors   {}
set on_chain     [dict create]
set describe     {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace::follow_chain $index]
    set elements [dict get $chain elements]
    if {[dict get $chain error] ne ""} {
        lappend chain_errors "chain $index [dict get $chain error]"
    } elseif {[dict get $chain end_index] != $index} {
        lappend chain_errors "chain $index ends at scan_out\[[dict get $chain end_index]\]"
    }
    lappend describe [list $index $chain]

    set flops 0
    set previous_domain ""
    set previous_kind ""
    set previous_element {}
    set seen_domains {}
    set last_flop ""
    foreach element $elements {
        lassign $element kind name root parity master
        if {$kind eq "latch"} {
            # The lockup latch takes the segment's last flop as a second load
            if {$previous_kind eq "flop" && [trace::is_first_stage [$block findInst [lindex $previous_element 1]]]} {
                lappend end_errors "chain $index: [lindex $previous_element 1] ends its segment before $name"
            }
            set previous_kind latch
            set previous_element $element
            continue
        }
        incr flops
        dict incr on_chain $name
        set last_flop $name
        if {$root ni $domain_order} {
            lappend order_errors "chain $index: $name clocked from '$root'"
        }
        if {$previous_domain ne "" && $root ne $previous_domain} {
            if {$previous_kind ne "latch"} {
                lappend lockup_errors "chain $index: no latch before $name"
            } else {
                lassign $previous_element - latch_name latch_root - latch_master
                if {$latch_master ne $trace::lockup_master} {
                    lappend lockup_errors "chain $index: $latch_name is $latch_master"
                } elseif {$latch_root ne $previous_domain} {
                    lappend lockup_errors "chain $index: $latch_name clocked from '$latch_root', not $previous_domain"
                }
            }
            if {$root in $seen_domains} {
                lappend order_errors "chain $index returns to $root at $name"
            } elseif {[lsearch $domain_order $root] < [lsearch $domain_order $previous_domain]} {
                lappend order_errors "chain $index goes from $previous_domain to $root"
            }
        }
        if {$root ni $seen_domains} { lappend seen_domains $root }
        set previous_domain $root
        set previous_kind flop
        set previous_element $element
    }
    lappend lengths $flops
    if {$last_flop ne ""} {
        set last_inst [$block findInst $last_flop]
        if {[trace::is_first_stage $last_inst]} {
            lappend end_errors "chain $index ends on $last_flop"
        }
    }
}

# Chain description for the shift simulation
if {[info exists ::env(CHECK_CHAINS_OUT)]} {
    set out [open $::env(CHECK_CHAINS_OUT) w]
    foreach entry $describe {
        lassign $entry index chain
        set flops [llength [lsearch -all -index 0 [dict get $chain elements] flop]]
        puts $out "chain $index flops $flops parity [dict get $chain parity] end [dict get $chain end_index] error {[dict get $chain error]}"
        foreach element [dict get $chain elements] {
            puts $out "  [lrange $element 0 3]"
        }
    }
    close $out
}

verdict [expr {[llength $chain_errors] == 0}] scan_chains \
    "$chain_count chains traced, [llength $chain_errors] broken[expr {[llength $chain_errors] ? ": [names_of $chain_errors]" : ""}]"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [expr {$shortest > 0 ? ($longest - $shortest) / double($shortest) : 1.0}]
verdict [expr {$shortest > 0 && $spread <= $length_spread + 1e-9}] scan_lengths \
    [format "%d to %d flops, spread %.1f%% (limit %.0f%%): %s" $shortest $longest [expr {100 * $spread}] [expr {100 * $length_spread}] [join $lengths " "]]

verdict [expr {[llength $lockup_errors] == 0}] scan_lockups \
    "[llength $lockup_errors] domain changes without a $trace::lockup_master from the launching clock[expr {[llength $lockup_errors] ? ": [names_of $lockup_errors]" : ""}]"

verdict [expr {[llength $order_errors] == 0}] scan_order \
    "order core, link, APB; [llength $order_errors] faults[expr {[llength $order_errors] ? ": [names_of $order_errors]" : ""}]"

verdict [expr {[llength $end_errors] == 0}] scan_ends \
    "[llength $end_errors] chains or domain segments end on a synchronizer first stage[expr {[llength $end_errors] ? ": [names_of $end_errors]" : ""}]"

# Full scan: every flop is a scan flop, on exactly one chain
set plain     {}
set off_chain {}
set repeated  {}
set scan_flops 0
foreach inst [$block getInsts] {
    switch [trace::kind $inst] {
        flop { lappend plain [$inst getName] }
        scan_flop {
            incr scan_flops
            set name [$inst getName]
            if {![dict exists $on_chain $name]} {
                lappend off_chain $name
            } elseif {[dict get $on_chain $name] > 1} {
                lappend repeated $name
            }
        }
    }
}
set coverage_faults [concat $plain $off_chain $repeated]
verdict [expr {$scan_flops > 0 && [llength $coverage_faults] == 0}] scan_coverage \
    "$scan_flops scan flops, [llength $plain] without scan, [llength $off_chain] off every chain, [llength $repeated] on two[expr {[llength $coverage_faults] ? ": [names_of $coverage_faults]" : ""}]"
