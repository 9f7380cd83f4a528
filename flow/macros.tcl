# ----------------------------------------------------------------------------
# macros.tcl : SRAM placement by query, halos and channel blockages
# ----------------------------------------------------------------------------

source $::env(CGW_ROOT)/flow/regions.tcl

# ----------------------------------------------------------------------------
# Pin-side table from the LEF
# ----------------------------------------------------------------------------

# Each signal pin is given the face of the macro outline that its shapes lie
# nearest to, in orientation R0.
proc pin_faces {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set height [$master getHeight]
    set faces  {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
                set face [lindex [lsort -real -stride 2 -index 1 $distance] 0]
                dict set faces [$mterm getName] $face
                dict set faces [$mterm getName],layer [[$box getTechLayer] getName]
            }
        }
    }
    return $faces
}

proc write_pin_table {file master_name faces} {
    set groups {}
    dict for {pin face} $faces {
        if {[string match *,layer $pin]} continue
        set bus [regsub {\[\d+\]} $pin {}]
        set key "$bus [dict get $faces $pin,layer] $face"
        dict incr groups $key
    }
    foreach key [lsort [dict keys $groups]] {
        puts $file [format "%-36s %-8s %-6s %-4s %3d" $master_name {*}$key [dict get $groups $key]]
    }
}

proc face_after {face orient} {
    set mirror_x [dict create W E E W N N S S]
    set mirror_y [dict create W W E E N S S N]
    switch $orient {
        R0   { return $face }
        MY   { return [dict get $mirror_x $face] }
        MX   { return [dict get $mirror_y $face] }
        R180 { return [dict get $mirror_x [dict get $mirror_y $face]] }
    }
}

# The orientation that turns the control pin and the data pin to the faces
# asked for.
proc face_of {faces pin} {
    if {[dict exists $faces $pin]} { return [dict get $faces $pin] }
    return [dict get $faces "$pin\[0\]"]
}

proc orient_for {faces control_pin control_face data_pin data_face} {
    foreach orient {R0 MY MX R180} {
        if {[face_after [face_of $faces $control_pin] $orient] eq $control_face &&
            [face_after [face_of $faces $data_pin] $orient] eq $data_face} {
            return $orient
        }
    }
    error "no orientation puts $control_pin $control_face and $data_pin $data_face"
}

set directory_faces [pin_faces $directory_master]
set buffer_faces    [pin_faces $buffer_master]

file mkdir $::env(REPORTS_DIR)
set table [open $::env(REPORTS_DIR)/macro_pin_faces.txt w]
puts $table [format "%-36s %-8s %-6s %-4s %3s" master pin layer face bits]
write_pin_table $table $directory_master $directory_faces
write_pin_table $table $buffer_master $buffer_faces
close $table

# ----------------------------------------------------------------------------
# Instances by query
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

source $::env(CGW_ROOT)/flow/clock_trace.tcl

proc wrapper_of {inst} {
    return [join [lrange [split [$inst getName] /] 0 end-2] /]
}

set directory [macros_of $directory_master]
set buffers   [macros_of $buffer_master]
if {[llength $directory] != 4 || [llength $buffers] != 4} {
    error "expected four $directory_master and four $buffer_master, found [llength $directory] and [llength $buffers]"
}

# The inbound buffer is written on port 0 from clk_link and the outbound
# buffer from clk_core. Each pair sits in one buffer wrapper.
set inbound  {}
set outbound {}
foreach inst $buffers {
    set write_clock [clock_port_of [$inst findITerm clk0]]
    switch $write_clock {
        clk_link { lappend inbound $inst }
        clk_core { lappend outbound $inst }
        default  { error "[$inst getName]: port 0 clock traces to '$write_clock'" }
    }
}
if {[llength $inbound] != 2 || [llength $outbound] != 2} {
    error "expected two inbound and two outbound buffer macros"
}
foreach pair [list $inbound $outbound] {
    if {[wrapper_of [lindex $pair 0]] ne [wrapper_of [lindex $pair 1]]} {
        error "buffer pair [lmap inst $pair {$inst getName}] spans two wrappers"
    }
}

# Each pair's low half (bits 31:0, the wrapper's u_sram_low) goes west.
proc low_half_first {pair} {
    if {[string match *high* [[lindex $pair 0] getName]]} {
        return [lreverse $pair]
    }
    return $pair
}
set inbound  [low_half_first $inbound]
set outbound [low_half_first $outbound]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_report [open $::env(REPORTS_DIR)/macro_placement.txt w]

proc place {inst x top orient} {
    global buffer_height directory_height directory_master placement_report
    set height [expr {[[$inst getMaster] getName] eq $directory_master ? $directory_height : $buffer_height}]
    set bottom [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
    puts $placement_report [format "%-60s %-5s %9.3f %9.3f" [$inst getName] $orient $x $bottom]
}

# Directory rows at the north and south edges, port-0 control faces meeting
# in the central gap and data faces turned to the band
lassign $directory d0 d1 d2 d3
place $d0 $directory_west $upper_top [orient_for $directory_faces csb0 E din0 S]
place $d1 $directory_east $upper_top [orient_for $directory_faces csb0 W din0 S]
place $d2 $directory_west $lower_top [orient_for $directory_faces csb0 E din0 N]
place $d3 $directory_east $lower_top [orient_for $directory_faces csb0 W din0 N]

lassign $inbound in_low in_high
lassign $outbound out_low out_high

switch $floorplan {
    ring - cross {
        # Inbound column at the west edge and outbound column at the east
        # edge, write data faces (port 0) in the channel and read data faces
        # (port 1) in the strips. Port 0's control pins (chip select, write
        # enable and seven address bits, 28 to 171 um along the face) are
        # turned to the centre; port 1's three face address bits lie 68 to
        # 83 um from the channel and its chip select beside the strip, so the
        # narrow margin between a macro and the die edge carries only those
        # (run 14). CGW_BUFFER_CONTROL edge turns port 0's control to the die
        # edge instead, as up to run 13.
        set buffer_control [expr {[info exists ::env(CGW_BUFFER_CONTROL)] ? $::env(CGW_BUFFER_CONTROL) : "centre"}]
        switch $buffer_control {
            centre  { set in_face E; set out_face W }
            edge    { set in_face W; set out_face E }
            default { error "macros: CGW_BUFFER_CONTROL is '$buffer_control', not centre or edge" }
        }
        place $in_high  $west_x $channel_top [orient_for $buffer_faces csb0 $in_face din0 S]
        place $in_low   $west_x $south_top   [orient_for $buffer_faces csb0 $in_face din0 N]
        place $out_high $east_x $channel_top [orient_for $buffer_faces csb0 $out_face din0 S]
        place $out_low  $east_x $south_top   [orient_for $buffer_faces csb0 $out_face din0 N]
    }
    block {
        # Inbound pair above the link channel, outbound pair below it, with
        # the link-side control faces meeting in each pair's joint
        place $in_low  $west_x       $channel_top [orient_for $buffer_faces csb0 E din0 S]
        place $in_high $block_east_x $channel_top [orient_for $buffer_faces csb0 W din0 S]
        place $out_low  $west_x       $south_top  [orient_for $buffer_faces csb1 E dout1 N]
        place $out_high $block_east_x $south_top  [orient_for $buffer_faces csb1 W dout1 N]
    }
}

close $placement_report

foreach inst [concat $directory $buffers] {
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Routing-only channels
# ----------------------------------------------------------------------------

# Logic left in a pair's joint would choke the met3 faces that meet there,
# so the placer keeps out of it.
proc soft_blockage {x1 y1 x2 y2} {
    global block dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

if {$floorplan eq "block"} {
    soft_blockage $joint_x $north_bottom $block_east_x $channel_top
    soft_blockage $joint_x $south_bottom $block_east_x $south_top
}

# The strips between a buffer column and a directory row lie behind the
# buffer macros as seen from the centre: a register placed there reaches the
# link channel only over a macro or round through the centre column. They
# carry the macros' data pins to the centre as routing only (CGW_SIDE_STRIPS
# open keeps them as placement area, the probe setting of run 14). A pocket
# of 40 um at each die edge stays open for the tie cells of the directory
# macros' unused port 1, whose pins lie on the faces beside it.
proc hard_blockage {x1 y1 x2 y2} {
    global block dbu
    odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set side_strips [expr {[info exists ::env(CGW_SIDE_STRIPS)] ? $::env(CGW_SIDE_STRIPS) : "blocked"}]
if {$side_strips ni {open blocked}} {
    error "macros: CGW_SIDE_STRIPS is '$side_strips', not open or blocked"
}
if {$floorplan in {ring cross} && $side_strips eq "blocked"} {
    set strip_west [expr {$west_x + $buffer_width}]
    set tie_pocket 40.0
    foreach {y1 y2} [list $channel_top $band_top $band_bottom $south_bottom] {
        hard_blockage [expr {$core_left + $tie_pocket}] $y1 $strip_west $y2
        hard_blockage $east_x $y1 [expr {$core_right - $tie_pocket}] $y2
    }
    puts [format "macros: side strips blocked west of %.1f and east of %.1f um" $strip_west $east_x]
}

puts [format "macros: %s, directory tops %.1f and %.1f, buffer tops %.1f and %.1f, channel %.1f, strips %.1f and %.1f, central gap %.1f, logic %.1f wide um" \
    $floorplan $upper_top $lower_top $channel_top $south_top $channel_height $north_strip $south_strip $central_width $logic_width]
