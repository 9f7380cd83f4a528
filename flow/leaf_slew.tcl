# ----------------------------------------------------------------------------
# leaf_slew.tcl : clock leaves split until their sinks' slew is within limit
# ----------------------------------------------------------------------------

# Sourced by post_cts.tcl after clock_tune.tcl and ahead of tree_balance.tcl,
# with placement estimates. Sign-off limits the slew at every clock pin to
# 150 ps at tt_025C_1v80. On rc35's tree 911 of 10,489 clock pins were over
# it by the same estimates (run 18): register leaves of up to 30 sinks and
# the table's gated payload leaves, whose 10 to 15 registers spread over up
# to 300 um. The flow times the slow corner, where a clock pin's slew was
# 1.43 to 1.53 times its tt slew on the same tree, and a tt slew of 150 ps
# stood at 0.226 ns, so the limit here is set at the slow corner with room
# for extraction.
#
# A leaf is a tree buffer's output net whose loads are not tree buffers.
# Each leaf whose worst sink slew is over the limit is split in two along
# its longer side, the half away from its buffer onto a new clkbuf_16 driven
# from the same parent net and placed at that half's centroid. A split that
# does not lower the leaf's worst slew is undone. CGW_CLOCK_SLEW_LIMIT (ns,
# slow corner) sets the limit; empty turns the step off.

global block
set block [ord::get_db_block]
set ::leaf_slew_limit  [expr {[info exists ::env(CGW_CLOCK_SLEW_LIMIT)] ? $::env(CGW_CLOCK_SLEW_LIMIT) : ""}]
set ::leaf_slew_rounds 6
set ::leaf_slew_count  0

# In the flow's tree step the first rounds can read a batch of splits with
# the slews from before it (c20s and c20u of run 18: 1 of 59 splits kept in
# round 0, then 57 of 57 in round 3), while the same steps in a session of
# their own read the new slews at once; invalidating every delay as well
# (c20u, kept) did not change the rounds. The step therefore runs six
# rounds, and its result is judged by a fresh timing session of the saved
# tree, not by its own last count.
proc leaf_timing_update {} {
    estimate_parasitics -placement
    sta::delays_invalid
}

proc leaf_is_tree_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Clock leaves: nets of sigType CLOCK driven by a tree buffer, with loads
# that are all sinks (no tree buffer among them)
proc leaf_nets {} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [leaf_driver $net]
        if {$driver eq "" || ![leaf_is_tree_buffer $driver]} continue
        set loads {}
        set sinks_only 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[leaf_is_tree_buffer [$iterm getInst]]} { set sinks_only 0; break }
            lappend loads $iterm
        }
        if {$sinks_only && [llength $loads] >= 2} { lappend leaves $net }
    }
    return $leaves
}

proc leaf_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc leaf_split {net} {
    global block
    set driver [leaf_driver $net]
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} { return "" }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] $axis}]]
    set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
    set driver_side [expr {[lindex [$driver getLocation] $axis] >= $middle}]
    set group {}
    foreach iterm $loads {
        set coord [lindex [[$iterm getInst] getLocation] $axis]
        if {($coord >= $middle) != $driver_side} { lappend group $iterm }
    }
    if {[llength $group] < 1 || [llength $group] >= [llength $loads]} { return "" }
    set sx 0; set sy 0
    foreach iterm $group { lassign [[$iterm getInst] getLocation] x y; incr sx $x; incr sy $y }
    set index [incr ::leaf_slew_count]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set cell [odb::dbInst_create $block $master clkleaf_split_$index]
    set split_net [odb::dbNet_create $block clkleaf_split_net_$index]
    $split_net setSigType CLOCK
    [$cell findITerm A] connect $parent
    [$cell findITerm X] connect $split_net
    foreach iterm $group { $iterm disconnect; $iterm connect $split_net }
    $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $cell setPlacementStatus PLACED
    return [list $cell $split_net $group]
}

proc leaf_unsplit {net split} {
    lassign $split cell split_net group
    foreach iterm $group { $iterm disconnect; $iterm connect $net }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $split_net
}

if {$::leaf_slew_limit ne ""} {
    if {![string is double -strict $::leaf_slew_limit] || $::leaf_slew_limit <= 0} {
        error "leaf_slew: CGW_CLOCK_SLEW_LIMIT '$::leaf_slew_limit' is not a slew in ns"
    }
    for {set round 0} {$round < $::leaf_slew_rounds} {incr round} {
        leaf_timing_update
        set over {}
        foreach net [leaf_nets] {
            set worst [leaf_worst_slew $net]
            if {$worst > $::leaf_slew_limit} { lappend over [list $net $worst] }
        }
        puts [format "leaf_slew: round %d, %d leaves over %.3f ns at the slow corner" $round [llength $over] $::leaf_slew_limit]
        if {![llength $over]} break
        set splits {}
        foreach entry $over {
            lassign $entry net worst
            set split [leaf_split $net]
            if {$split ne ""} { lappend splits [list $net $worst $split] }
        }
        global_connect
        leaf_timing_update
        set kept 0
        foreach entry $splits {
            lassign $entry net before split
            set after [expr {max([leaf_worst_slew $net], [leaf_worst_slew [lindex $split 1]])}]
            if {$after < $before - 0.002} {
                incr kept
            } else {
                puts [format "leaf_slew: %s not split, %.3f ns before and %.3f ns after" [$net getName] $before $after]
                leaf_unsplit $net $split
            }
        }
        puts "leaf_slew: round $round, $kept of [llength $splits] splits kept"
        if {!$kept} break
    }
    leaf_timing_update
    set left 0
    foreach net [leaf_nets] {
        if {[leaf_worst_slew $net] > $::leaf_slew_limit} { incr left }
    }
    puts "leaf_slew: $::leaf_slew_count leaf buffers added, $left leaves over the limit"
}
