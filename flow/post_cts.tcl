# ----------------------------------------------------------------------------
# post_cts.tcl : macro clock pins and repair after the tree
# ----------------------------------------------------------------------------

global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register tree of each clock port
# ----------------------------------------------------------------------------

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} $master]
}

# Nets below a port reached through buffers and inverters only, so that a
# clock gate's branch is never chosen for an ungated macro pin.
proc tree_nets {port} {
    global block
    set root [[$block findBTerm $port] getNet]
    set nets [list $root]
    set leaves {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        set buffered 0
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        set buffered 1
                    }
                }
            } else {
                incr registers
            }
        }
        if {!$buffered && $registers} { lappend leaves $net }
    }
    return [list $nets $leaves]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each pin joins the leaf net whose buffer lies nearest to it, so the macro
# is clocked with the registers around it.
set trees [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port
    if {![dict exists $trees $port]} {
        dict set trees $port [tree_nets $port]
    }
    set leaves [lindex [dict get $trees $port] 1]
    if {![llength $leaves]} {
        error "post_cts: $port has no leaf net for $inst_name/$pin_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net $leaves {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    lassign $best distance net
    $iterm connect $net
    puts [format "post_cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$net getName] \
        [expr {$distance / double($dbu)}]]
}

# A pin far from every leaf buffer (the buffer pairs' outer faces open onto
# the west corridor, where no register sits) would arrive late on a leaf's
# long stub. Such a pin tries the six tree nets nearest to it, at any level,
# and keeps the one whose arrival lies nearest the registers' median.
proc arrival {inst_name pin_name} {
    set pin [[sta::find_instance $inst_name] find_pin $pin_name]
    return [get_property $pin arrival_max_rise]
}

proc register_median {leaves} {
    set arrivals {}
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set value [arrival [[$iterm getInst] getName] CLK]
            if {[string is double -strict $value]} { lappend arrivals $value }
        }
    }
    set sorted [lsort -real $arrivals]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set far_limit [expr {150 * $dbu}]
set_propagated_clock [all_clocks]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [driver_location [$iterm getNet]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $far_limit} continue

    lassign [dict get $trees $port] nets leaves
    estimate_parasitics -placement
    set target [register_median $leaves]
    set ranked {}
    foreach net $nets {
        lassign [driver_location $net] x y
        if {$x eq ""} continue
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    # CGW_MACRO_CLOCK_BUFFER is a probe setting (run 18), off in the kept
    # flow: the far pin gets a buffer of its own beside it, in the free
    # corner of the strip between the macros, so that the long run to the
    # macro is driven again at its end (rc35 at tt_025C_1v80 on placement
    # estimates: 0.28 to 0.36 ns at the four buffer macros' clk1 pins, where
    # sign-off allows 150 ps). The buffer's input tries the twelve tree
    # nets nearest to the pin. On c20t (run 18) the pins then arrived 0.15
    # to 0.56 ns away from their register medians, since the nets near them
    # are leaves, and insertion rose to 3.644 ns (clk_core) and 3.502 ns
    # (clk_link) with skews of 0.860 and 0.802 ns by estimate: not kept.
    set own_buffer ""
    if {[info exists ::env(CGW_MACRO_CLOCK_BUFFER)] && $::env(CGW_MACRO_CLOCK_BUFFER) ne ""} {
        set buffer_master [[ord::get_db] findMaster $::env(CGW_MACRO_CLOCK_BUFFER)]
        if {$buffer_master eq "NULL"} { error "post_cts: no cell $::env(CGW_MACRO_CLOCK_BUFFER)" }
        set tag [regsub -all {[^A-Za-z0-9]+} "${inst_name}_$pin_name" _]
        set own_buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$tag]
        set own_net [odb::dbNet_create $block macro_clknet_$tag]
        $own_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $own_net
        [$own_buffer findITerm X] connect $own_net
        global_connect
    }
    set best ""
    set last [expr {$own_buffer ne "" ? 11 : 5}]
    foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 $last] {
        set net [lindex $candidate 1]
        if {$own_buffer ne ""} {
            set input [$own_buffer findITerm A]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $net
            set core [$block getCoreArea]
            $own_buffer setLocation [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, $pin_x))}] \
                [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, $pin_y))}]
            $own_buffer setPlacementStatus PLACED
        } else {
            $iterm disconnect
            $iterm connect $net
        }
        estimate_parasitics -placement
        set error [expr {abs([arrival $inst_name $pin_name] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
    }
    lassign $best error net
    if {$own_buffer ne ""} {
        set input [$own_buffer findITerm A]
        $input disconnect
        $input connect $net
    } else {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "post_cts: %s/%s moved to %s%s, %.3f ns from the register median %.3f ns" \
        $inst_name $pin_name [$net getName] [expr {$own_buffer ne "" ? " through [$own_buffer getName]" : ""}] $error $target]
}

# ----------------------------------------------------------------------------
# Delay buffers ahead of the clock gates
# ----------------------------------------------------------------------------

# The builder balances the clock gates as macro sinks against the register
# tree and puts delay buffers ahead of them. It can leave the gated branches
# later than the registers (probe k2 of run 13: gated median 3.51 ns against
# 3.31 ns at the slow corner), which sets the insertion delay. A delay buffer
# is bypassed when the registers below it lie later than the port's ungated
# register median by more than half of its own delay.
proc clock_pins_below {inst} {
    set pins {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[is_tree_buffer $load] || [string match *dlclkp* $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [list [$load getName] CLK]
            }
        }
    }
    return $pins
}

proc median_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set value [arrival {*}$pin]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend arrivals $value }
    }
    if {![llength $arrivals]} { return "" }
    set sorted [lsort -real $arrivals]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc bypass_buffer {inst} {
    global block
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

estimate_parasitics -placement
foreach port {clk_core clk_link pclk} {
    set leaves [lindex [tree_nets $port] 1]
    if {![llength $leaves]} { error "post_cts: $port has no register leaf" }
    set target [register_median $leaves]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match *delaybuf_*_$port [$inst getName]]} { lappend names [$inst getName] }
    }
    foreach name [lsort -dictionary $names] {
        set inst [$block findInst $name]
        set below [median_arrival [clock_pins_below $inst]]
        if {$below eq ""} continue
        set delay [expr {[arrival [$inst getName] X] - [arrival [$inst getName] A]}]
        if {$below - $target > $delay / 2.0} {
            puts [format "post_cts: %s bypassed, registers below at %.3f ns against the %s median %.3f ns, its delay %.3f ns" \
                [$inst getName] $below $port $target $delay]
            bypass_buffer $inst
            estimate_parasitics -placement
        } else {
            puts [format "post_cts: %s kept, registers below at %.3f ns against the %s median %.3f ns" \
                [$inst getName] $below $port $target]
        }
    }
}

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# Larger sink clusters leave a few registers on the upper levels of a tree,
# beside its buffers, where they arrive far ahead of the rest (rc12: five
# clk_core registers at 2.80 ns against a median of 3.32 ns, which set the
# skew). The registers of such a net get one buffer of their own.
proc flop_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
        lappend pins $iterm
    }
    return $pins
}

proc pins_median {pins} {
    set arrivals {}
    foreach iterm $pins {
        set value [arrival [[$iterm getInst] getName] CLK]
        if {[string is double -strict $value]} { lappend arrivals $value }
    }
    if {![llength $arrivals]} { return "" }
    set sorted [lsort -real $arrivals]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set early_limit 0.3
set early_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set early_count 0
foreach port {clk_core clk_link pclk} {
    lassign [tree_nets $port] nets leaves
    set target [register_median $leaves]
    foreach net $nets {
        set pins [flop_pins $net]
        set median [pins_median $pins]
        if {$median eq "" || $target - $median <= $early_limit} continue
        lassign [driver_location $net] x y
        set cell [odb::dbInst_create $block $early_master ${port}_early_$early_count]
        set late_net [odb::dbNet_create $block ${port}_early_net_$early_count]
        $late_net setSigType CLOCK
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $late_net
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $late_net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr early_count
        global_connect
        estimate_parasitics -placement
        puts [format "post_cts: %d %s registers on %s at %.3f ns against the median %.3f ns, buffered to %.3f ns" \
            [llength $pins] $port [$net getName] $median $target [pins_median $pins]]
    }
}

source $::env(CGW_ROOT)/flow/clock_tune.tcl
source $::env(CGW_ROOT)/flow/leaf_slew.tcl
source $::env(CGW_ROOT)/flow/tree_balance.tcl

# ----------------------------------------------------------------------------
# Propagated constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
source $::env(CGW_SDC)
estimate_parasitics -placement

repair_timing_helper

source $::env(CGW_ROOT)/flow/padding.tcl
detailed_placement
estimate_parasitics -placement


report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
