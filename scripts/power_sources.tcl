# ----------------------------------------------------------------------------
# power_sources.tcl : IR-drop feed points at the met5 strap ends
# ----------------------------------------------------------------------------

# Called as: openroad -no_init -exit scripts/power_sources.tcl with CGW_DB and
# CGW_OUT set. Writes the [power] sources of signoff/cgw.toml: one point on each met5 strap
# of VDD and VSS at the east and at the west edge of the die.
read_db $::env(CGW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(CGW_OUT) w]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "power_sources: no net $net_name" }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "met5"} continue
            if {[$box getDX] < [$box getDY]} continue
            set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set x1 [expr {[$box xMin] / double($dbu) + 1.0}]
            set x2 [expr {[$box xMax] / double($dbu) - 1.0}]
            lappend points [format {["met5", %.2f, %.2f]} $x1 $y] [format {["met5", %.2f, %.2f]} $x2 $y]
        }
    }
    if {[llength $points] < 4} { error "power_sources: $net_name has [llength $points] met5 strap ends" }
    puts $out "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $out
