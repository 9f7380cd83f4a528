# ----------------------------------------------------------------------------
# scan_replace.tcl : every flop to its sky130 scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The flow removes the synthesis buffers (REMOVE_ABC_BUFFERS), so that every
# buffer of the placed design comes from placement-aware repair. Their fanout
# trees, built without positions, took 0.74 m of the route guides (run 11).
set synthesis_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        incr synthesis_buffers
    }
}
if {$synthesis_buffers > 0} {
    error "scan_replace: $synthesis_buffers synthesis buffers left in the floorplan"
}

set scan_twin [dict create \
    dfxtp  sdfxtp \
    dfrtp  sdfrtp \
    dfstp  sdfstp \
    dfxbp  sdfxbp \
    dfrbp  sdfrbp \
    dfsbp  sdfsbp \
    dfrtn  sdfrtn \
    dfbbn  sdfbbn \
    dfbbp  sdfbbp \
    edfxtp sedfxtp]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap by copy, since the scan flop has pins that its twin lacks
set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> kind drive]} continue
    if {![dict exists $scan_twin $kind]} continue

    set twin_master [$db findMaster sky130_fd_sc_hd__[dict get $scan_twin $kind]_$drive]
    if {$twin_master eq "NULL"} {
        set twin_master [$db findMaster sky130_fd_sc_hd__[dict get $scan_twin $kind]_1]
    }
    if {$twin_master eq "NULL"} {
        lappend kept $master_name
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    # Until the chains are stitched each flop shifts its own output back in,
    # so no scan input floats.
    set q_net [expr {[dict exists $connections Q] ? [dict get $connections Q] : "NULL"}]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_scan_q]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    if {$status ne "NONE"} {
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }
    incr replaced
}

# The scan enable reaches every flop, and the resizer stalls on a net of
# that fanout, so it is left alone until the stitch step builds its tree.
$scan_enable setDoNotTouch 1

if {[llength $kept]} {
    error "scan_replace: no scan twin for [lsort -unique $kept]"
}
puts "scan_replace: $replaced flops replaced by scan flops"
