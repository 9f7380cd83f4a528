# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing view and netlist of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several corners loaded, the fast view would take
# the slow corner's clock-to-output and hide hold misses at the chip top.
set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_DIR)
set results  $::env(HANDOFF_RESULTS)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $results/6_final.odb
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Source latency belongs to the chip top, not the block
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cgw_$corner $out/cgw_$corner.lib

if {$::env(HANDOFF_FIRST) == 1} {
    write_abstract_lef -bloat_occupied_layers $out/cgw.lef
    write_verilog $out/cgw.v
}
exit 0
