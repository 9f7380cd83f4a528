# ----------------------------------------------------------------------------
# trunk_rule.tcl : double-width clock trunks before detailed routing
# ----------------------------------------------------------------------------

# Trunks (the tree nets within three buffer stages of the port) take double
# width and double spacing. The rule is set after global routing: with it in
# place, global routing of run 07 restarted its overflow loop for each trunk
# that it demoted (GRT-0273), seven minutes a restart. The resizer also stops
# on clock nets that carry a rule of their own, so no repair follows.
global block
set block [ord::get_db_block]

create_ndr -name clock_trunk \
    -width   {met1 0.28 met2 0.28 met3 0.60 met4 0.60} \
    -spacing {met1 0.28 met2 0.28 met3 0.60 met4 0.60}
set trunk_rule  [$block findNonDefaultRule clock_trunk]
set trunk_depth 3

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} $master]
}

proc trunk_nets {port depth_limit} {
    global block
    set level [list [[$block findBTerm $port] getNet]]
    set trunks {}
    for {set depth 0} {$depth <= $depth_limit && [llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            set drives_buffer 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
                set drives_buffer 1
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$drives_buffer} { lappend trunks $net }
        }
        set level $next
    }
    return $trunks
}

set trunks 0
foreach port {clk_core clk_link pclk} {
    foreach net [trunk_nets $port $trunk_depth] {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
if {$trunks == 0} { error "trunk_rule: no trunk net found" }
puts "trunk_rule: clock_trunk rule on $trunks nets"
