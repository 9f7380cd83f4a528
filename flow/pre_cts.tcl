# ----------------------------------------------------------------------------
# pre_cts.tcl : root buffers and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

source $::env(CGW_ROOT)/flow/padding.tcl
source $::env(CGW_ROOT)/flow/clock_trace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------

# The port's buf_4 driver would otherwise drive the whole run from the edge
# to the tree root, about 1 ns at the slow corner. A clkbuf_16 beside each
# clock pin takes that run, and the tree grows from its output.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk_core clk_link pclk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
    set tree_net [odb::dbNet_create $block ${port}_root]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $tree_net

    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The gated branches set the insertion delay, and the builder delays the
# register tree to match them, so every clock gate is sized up to drive its
# branch's first buffer quickly.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "pre_cts: $gates clock gates sized to sdlclkp_4"

# CGW_GATE_PLACE centroid moves each clock gate of the clocks in
# CGW_GATE_CLOCKS (default all three) to the centroid of the registers it
# clocks before the tree is built: the placer leaves the table's payload
# gates 250 to 300 um from their branches, and each gate then drives that
# wire itself (0.61 ns on rc20). placer leaves them where global placement
# put them. The kept flow moves clk_core's gates only (flow/config.mk).
set gate_place [expr {[info exists ::env(CGW_GATE_PLACE)] ? $::env(CGW_GATE_PLACE) : "placer"}]
if {$gate_place ni {placer centroid}} {
    error "pre_cts: CGW_GATE_PLACE is '$gate_place', not placer or centroid"
}
set gate_clocks [expr {[info exists ::env(CGW_GATE_CLOCKS)] ? $::env(CGW_GATE_CLOCKS) : "clk_core clk_link pclk"}]
foreach clock $gate_clocks {
    if {$clock ni {clk_core clk_link pclk}} {
        error "pre_cts: CGW_GATE_CLOCKS names '$clock', not a clock of the block"
    }
}
if {$gate_place eq "centroid"} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        # The gate's clock net is its clock's root net here (clk_core_root)
        if {$clock_net eq "NULL"
            || ![regexp {^(clk_core|clk_link|pclk)} [$clock_net getName] -> gate_clock]
            || $gate_clock ni $gate_clocks} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sx 0; set sy 0; set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x; incr sy $y; incr count
        }
        if {!$count} continue
        $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        incr moved
    }
    detailed_placement
    puts "pre_cts: $moved clock gates moved to their registers' centroid"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macro clock pins a tree of their own, clocked well
# before the registers. Each SRAM clock pin is taken off its clock net here,
# and post_cts.tcl hangs it on the nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]]} continue
        set port [clock_port_of $iterm]
        if {$port eq ""} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
        $iterm disconnect
    }
}

puts "pre_cts: [llength $::macro_clock_pins] SRAM clock pins held off the tree"
