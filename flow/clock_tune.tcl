# ----------------------------------------------------------------------------
# clock_tune.tcl : shorter clock paths after the tree is built
# ----------------------------------------------------------------------------

# Sourced by post_cts.tcl ahead of tree_balance.tcl, with placement
# estimates. The builder's trees of run 15 (rc21) carried three kinds of
# stage that add insertion delay without serving skew:
#  - a buffer whose only load is another tree buffer a few um away (the
#    register tree's own root behind the builder's root: 0.26 ns at the slow
#    corner on rc20's clk_core);
#  - leaves of the clock-gate tree whose loads are only clock gates, close
#    to the buffer that drives them (0.33 ns a leaf on rc20);
#  - delay buffers (clkbuf_16, about 0.42 ns) that balance the register tree
#    against the gated branches.
# A chained buffer is removed when the port's latest sink then arrives
# earlier. Each delay buffer is then kept, resized or removed, whichever
# gives the earliest latest sink with the skew at most tune_skew_limit, so
# that the skew target of 0.6 ns keeps a margin for extraction; and the same
# again with every gate leaf removed, and the better of the two is kept. Last, the leaf that drives the latest sink is split
# in two, the half of its sinks on the latest sink's side onto a new leaf
# buffer driven from the same parent, while that makes the latest sink
# earlier. Every step is a trial, kept only if the latest sink arrives
# earlier with the skew within the limit. Every sink counts: register clock
# pins and the SRAM clock pins that post_cts.tcl has hung on the tree (clock
# gates are not sinks of their own here).

# post_cts.tcl is sourced inside a procedure, so the settings are global.
set ::tune_skew_limit   0.5
set ::tune_near_limit   25.0
set ::tune_split_rounds 12
set ::tune_split_count  0
set ::tune_delay_cells  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc tune_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc tune_is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc tune_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc tune_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc tune_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Buffers and clock gates of a port's tree, and every sink below them
proc tune_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers {}
    set gates {}
    set sinks {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [tune_input_loads [lindex $nets $i]] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[tune_is_buffer $inst]} {
                lappend buffers $inst
                set out [tune_output_net $inst]
                if {$out ne ""} { lappend nets $out }
            } elseif {[tune_is_gate $inst] && $pin eq "CLK"} {
                lappend gates $inst
                lappend sinks [list [$inst getName] CLK]
                set out [tune_output_net $inst]
                if {$out ne ""} { lappend nets $out }
            } elseif {$pin eq "CLK" || [string match clk* $pin]} {
                lappend sinks [list [$inst getName] $pin]
            }
        }
    }
    return [list $buffers $gates $sinks]
}

# Earliest, latest and skew of the sinks' slow-corner arrivals, gate clock
# pins left out of the skew since no register is clocked there
proc tune_measure {port} {
    estimate_parasitics -placement
    lassign [tune_tree $port] buffers gates sinks
    set arrivals {}
    set latest ""
    foreach sink $sinks {
        lassign $sink inst_name pin_name
        set inst [[ord::get_db_block] findInst $inst_name]
        if {[tune_is_gate $inst]} continue
        set pin [[sta::find_instance $inst_name] find_pin $pin_name]
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend arrivals $value
            if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value $inst_name $pin_name] }
        }
    }
    if {![llength $arrivals]} { error "clock_tune: no sink arrival on $port" }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    return [list $first $last [expr {$last - $first}] [lrange $latest 1 2]]
}

proc tune_cost {measure} {
    global tune_skew_limit
    lassign $measure first last skew latest
    return [expr {$last + ($skew > $tune_skew_limit ? 10.0 * ($skew - $tune_skew_limit) : 0.0)}]
}

proc tune_format {measure} {
    lassign $measure first last skew latest
    return [format "latest %.3f ns, skew %.3f ns" $last $skew]
}

# Moves a buffer's loads to the net that feeds it; the buffer stays, unloaded
proc tune_detach {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [tune_output_net $inst]
    set moved {}
    if {$output eq ""} { return $moved }
    foreach iterm [tune_input_loads $output] {
        $iterm disconnect
        $iterm connect $input
        lappend moved $iterm
    }
    return $moved
}

proc tune_attach {inst moved} {
    set output [tune_output_net $inst]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
}

proc tune_remove {inst} {
    set output [tune_output_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne ""} { odb::dbNet_destroy $output }
}

proc tune_distance {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Sinks below an instance, through buffers and clock gates
proc tune_sinks_below {inst} {
    set count 0
    set nets [list [tune_output_net $inst]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {$net eq ""} continue
        foreach iterm [tune_input_loads $net] {
            set load [$iterm getInst]
            if {[tune_is_buffer $load] || [tune_is_gate $load]} {
                lappend nets [tune_output_net $load]
            } else {
                incr count
            }
        }
    }
    return $count
}

# Each delay buffer in turn kept, resized or detached (its loads on its
# input net, the buffer left unloaded), whichever costs least, the buffer
# with the most sinks below it first: removing a branch's delay first would
# widen the skew that the trunk's delay buffer then has to keep. Returns the
# changes for tune_undo; the caller's measure variable is updated.
proc tune_delays {port names measure_var} {
    global tune_delay_cells
    upvar $measure_var current
    set block [ord::get_db_block]
    set changes {}
    set ranked {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend ranked [list [tune_sinks_below $inst] $name] }
    }
    set names [lmap entry [lsort -integer -decreasing -index 0 $ranked] {lindex $entry 1}]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set original [[$inst getMaster] getName]
        set best [list [tune_cost $current] keep $current]
        foreach cell $tune_delay_cells {
            if {$cell eq $original} continue
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set trial [tune_measure $port]
            if {[tune_cost $trial] < [lindex $best 0] - 0.005} { set best [list [tune_cost $trial] $cell $trial] }
        }
        $inst swapMaster [[ord::get_db] findMaster $original]
        set moved [tune_detach $inst]
        set trial [tune_measure $port]
        if {[tune_cost $trial] < [lindex $best 0] - 0.005} { set best [list [tune_cost $trial] remove $trial] }
        tune_attach $inst $moved
        lassign $best cost choice measure
        switch $choice {
            keep    { }
            remove  { lappend changes [list remove $inst [tune_detach $inst]] }
            default {
                $inst swapMaster [[ord::get_db] findMaster $choice]
                lappend changes [list resize $inst $original]
            }
        }
        set current $measure
        puts "clock_tune: $name ($original): $choice, [tune_format $current]"
    }
    return $changes
}

proc tune_undo {changes} {
    foreach entry [lreverse $changes] {
        lassign $entry action inst data
        switch $action {
            remove { tune_attach $inst $data }
            resize { $inst swapMaster [[ord::get_db] findMaster $data] }
        }
    }
}

proc clock_tune {port} {
    global tune_near_limit tune_delay_cells tune_split_rounds
    set before [tune_measure $port]
    puts "clock_tune: $port before: [tune_format $before]"
    set current $before

    # Buffers whose single load is a tree buffer beside them
    lassign [tune_tree $port] buffers gates sinks
    set removed 0
    foreach inst $buffers {
        if {[regexp {_root_buffer$|_balance_\d+$|^delaybuf_} [$inst getName]]} continue
        set output [tune_output_net $inst]
        if {$output eq ""} continue
        set loads [tune_input_loads $output]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {![tune_is_buffer $load] || [tune_distance $inst $load] > $tune_near_limit} continue
        set moved [tune_detach $inst]
        set trial [tune_measure $port]
        if {[tune_cost $trial] < [tune_cost $current] - 0.005} {
            puts [format "clock_tune: %s removed, its one load %s %.1f um away: %s" [$inst getName] [$load getName] \
                [tune_distance $inst $load] [tune_format $trial]]
            tune_remove $inst
            set current $trial
            incr removed
        } else {
            tune_attach $inst $moved
            puts "clock_tune: [$inst getName] kept: [tune_format $trial] without it"
        }
    }
    puts "clock_tune: $port after $removed chained buffers: [tune_format $current]"

    # Delay buffers: keep, resize or remove
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match delaybuf_*_$port [$inst getName]]} { lappend names [$inst getName] }
    }
    set names [lsort -dictionary $names]
    set undo [tune_delays $port $names current]
    puts "clock_tune: $port with the gate leaves kept: [tune_format $current]"

    # The same with every gate leaf removed: the gated branches arrive
    # earlier, and the register tree's delay buffers can then shrink with
    # them, which neither change does alone.
    set leaves {}
    lassign [tune_tree $port] buffers gates sinks
    foreach inst $buffers {
        set output [tune_output_net $inst]
        if {$output eq ""} continue
        set loads [tune_input_loads $output]
        if {![llength $loads]} continue
        set all_gates 1
        foreach iterm $loads {
            if {![tune_is_gate [$iterm getInst]]} { set all_gates 0 }
        }
        set driver [tune_driver [[$inst findITerm A] getNet]]
        if {$all_gates && $driver ne "" && [tune_is_buffer $driver]} { lappend leaves $inst }
    }
    if {[llength $leaves]} {
        set kept $current
        set detached {}
        foreach inst $leaves { lappend detached [list $inst [tune_detach $inst]] }
        set joint [tune_measure $port]
        set joint_undo [tune_delays $port $names joint]
        puts "clock_tune: $port with [llength $leaves] gate leaves removed: [tune_format $joint]"
        if {[tune_cost $joint] < [tune_cost $kept] - 0.005} {
            foreach entry $detached {
                puts "clock_tune: gate leaf [[lindex $entry 0] getName] removed"
                tune_remove [lindex $entry 0]
            }
            foreach entry $joint_undo {
                lassign $entry action inst data
                if {$action eq "remove"} { tune_remove $inst }
            }
            set current $joint
        } else {
            tune_undo $joint_undo
            foreach entry $detached { tune_attach {*}$entry }
            set current [tune_measure $port]
        }
    }
    foreach entry $undo {
        lassign $entry action inst data
        if {$action eq "remove" && [tune_output_net $inst] ne "" &&
            ![llength [tune_input_loads [tune_output_net $inst]]]} { tune_remove $inst }
    }

    # The latest sink's leaf split in two
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    for {set round 0} {$round < $tune_split_rounds} {incr round} {
        lassign [lindex $current 3] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        set driver [tune_driver $net]
        if {$driver eq "" || ![tune_is_buffer $driver]} break
        set loads [tune_input_loads $net]
        if {[llength $loads] < 8} break
        set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set latest_coord [lindex [[$block findInst $inst_name] getLocation] $axis]
        set sorted [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] $axis}]]
        set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
        set group {}
        foreach iterm $loads {
            set coord [lindex [[$iterm getInst] getLocation] $axis]
            if {($latest_coord >= $middle) == ($coord >= $middle)} { lappend group $iterm }
        }
        if {[llength $group] < 2 || [llength $group] >= [llength $loads]} break
        set sx 0; set sy 0
        foreach iterm $group { lassign [[$iterm getInst] getLocation] x y; incr sx $x; incr sy $y }
        set index [incr ::tune_split_count]
        set cell [odb::dbInst_create $block $leaf_master ${port}_split_$index]
        set split_net [odb::dbNet_create $block ${port}_split_net_$index]
        $split_net setSigType CLOCK
        [$cell findITerm A] connect [[$driver findITerm A] getNet]
        [$cell findITerm X] connect $split_net
        foreach iterm $group { $iterm disconnect; $iterm connect $split_net }
        $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $cell setPlacementStatus PLACED
        global_connect
        set trial [tune_measure $port]
        if {[tune_cost $trial] < [tune_cost $current] - 0.005} {
            puts "clock_tune: [$net getName] split, [llength $group] of [llength $loads] sinks on ${port}_split_$index: [tune_format $trial]"
            set current $trial
        } else {
            foreach iterm $group { $iterm disconnect; $iterm connect $net }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $split_net
            puts "clock_tune: [$net getName] not split: [tune_format $trial] with the split"
            break
        }
    }
    puts "clock_tune: $port after: [tune_format $current]"
}

foreach port {clk_core clk_link pclk} {
    clock_tune $port
}
global_connect
