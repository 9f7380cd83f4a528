# ----------------------------------------------------------------------------
# padding.tcl : spacing around tie cells before legalization
# ----------------------------------------------------------------------------

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CGW_UNIT_PADDING is a probe setting (run 16), off in the kept flow: it
# gives hierarchy prefixes with a padding in sites, such as
# "u_core/u_txn_table 2", and every cell under a prefix keeps that many
# empty sites on each side at legalization. The table padded by two sites
# (rc30) gave 77,448 violations after the detailed router's first iteration
# against rc22's 70,487, so pin density is not what limits the route.
if {[info exists ::env(CGW_UNIT_PADDING)] && $::env(CGW_UNIT_PADDING) ne ""} {
    if {[llength $::env(CGW_UNIT_PADDING)] % 2 != 0} {
        error "padding: CGW_UNIT_PADDING '$::env(CGW_UNIT_PADDING)' is not a list of prefixes with paddings"
    }
    foreach {prefix sites} $::env(CGW_UNIT_PADDING) {
        set padded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match "${prefix}/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
                lappend padded $inst
            }
        }
        if {[llength $padded] == 0} {
            error "padding: no cell under $prefix"
        }
        # The database call, since hierarchical names with escaped indices do
        # not pass through get_cells
        foreach inst $padded {
            dpl::set_padding_inst $inst $sites $sites
        }
        puts "padding: [llength $padded] cells under $prefix padded by $sites sites"
    }
}

# A lockup latch's hold margin comes from its phase, not its drive, so one
# that repair upsized goes back to dlxtn_1. Holding the latches dont_touch
# instead stopped repair_design when a net that it had to buffer ended on a
# latch's D pin (RSZ-3006).
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [$inst getMaster] ne $lockup_master} {
        $inst swapMaster $lockup_master
        incr restored
    }
}
puts "padding: $restored lockup latches restored to dlxtn_1"

# Buffers added by repair since the last legalization join the supply nets
# here, so every saved database has its supply pins connected.
global_connect
