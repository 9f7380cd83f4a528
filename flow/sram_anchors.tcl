# ----------------------------------------------------------------------------
# sram_anchors.tcl : directory capture registers held at their SRAMs
# ----------------------------------------------------------------------------

# Each way's stage C registers are held beside the data pin that they serve
# while the global placer runs, so that the way's parity and tag logic lands
# at its own SRAM's data face. The directory rows are about 1,100 um apart, and
# left to itself the placer gathered all four ways at one row. The
# post-placement hook releases the registers before legalization.

global anchored_insts

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]
set clearance  [expr {round(14.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Macros and registers by name
# ----------------------------------------------------------------------------

set macro_of {}
set register_rules {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^u_core/u_dir_pipe/g_way\\\[(\d)\\\]\.u_sram/u_macro$} $name -> way]} {
            dict set macro_of way$way $inst
        }
        continue
    }
    if {[regexp {^u_core/u_dir_pipe/way_word\\\[(\d+)\\\]} $name -> index]} {
        lappend register_rules $inst way[expr {$index / 32}] "dout0\[[expr {$index % 32}]\]"
    } elseif {[regexp {^u_core/u_dir_pipe/(parity_bad|way_valid|way_hit)\\\[(\d)\\\]} $name -> flag way]} {
        set bit [dict get {parity_bad 14 way_valid 16 way_hit 18} $flag]
        lappend register_rules $inst way$way "dout0\[$bit\]"
    }
}
if {[dict size $macro_of] != 4} {
    error "sram_anchors: found [dict size $macro_of] of the 4 directory SRAMs"
}
if {[llength $register_rules] == 0} {
    error "sram_anchors: no stage C register of the directory found"
}

# ----------------------------------------------------------------------------
# Anchor points just outside each pin's face
# ----------------------------------------------------------------------------

proc snap {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# A register whose anchor falls in a hard placement blockage (the side
# strips of macros.tcl) is held at the blockage's edge nearer the core's
# middle, so that its SRAM data bit runs along the strip to it.
# (Hook scripts run inside a proc, so the procedure takes what it reads as
# arguments.)
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend hard_blockages [$blockage getBBox]
    }
}

proc outside_blockages {x y width height boxes middle} {
    foreach box $boxes {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            if {abs([$box xMax] - $middle) < abs([$box xMin] - $middle)} {
                return [$box xMax]
            }
            return [expr {[$box xMin] - $width}]
        }
    }
    return $x
}

set anchored_insts {}
set counts {}
set moved 0
foreach {inst macro_key pin_name} $register_rules {
    set macro [dict get $macro_of $macro_key]
    set iterm [$macro findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "sram_anchors: [$macro getName] has no pin $pin_name"
    }
    set box  [$macro getBBox]
    set pin  [$iterm getBBox]
    set px   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create W [expr {$px - [$box xMin]}] E [expr {[$box xMax] - $px}] \
                              S [expr {$py - [$box yMin]}] N [expr {[$box yMax] - $py}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    switch $face {
        S { set x $px; set y [expr {[$box yMin] - $clearance - $row_height}] }
        N { set x $px; set y [expr {[$box yMax] + $clearance}] }
        W { set x [expr {[$box xMin] - $clearance - [[$inst getMaster] getWidth]}]; set y $py }
        E { set x [expr {[$box xMax] + $clearance}]; set y $py }
    }
    set y [snap $y [$core yMin] $row_height]
    set width [[$inst getMaster] getWidth]
    set free_x [outside_blockages $x $y $width $row_height $hard_blockages $core_middle]
    if {$free_x != $x} {
        set x [expr {$free_x > $x ? $free_x + $site_width : $free_x - $site_width}]
        incr moved
    }
    set x [snap $x [$core xMin] $site_width]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored_insts $inst
    dict incr counts $macro_key
}

puts "sram_anchors: [llength $anchored_insts] registers held at their SRAM pins ([join [lmap {key count} $counts {format "%s %d" $key $count}] {, }]), $moved of them at a blockage's edge"
