# ----------------------------------------------------------------------------
# post_global_route.tcl : antenna repair on the global routes
# ----------------------------------------------------------------------------

# The SRAM inputs carry a gate area in the run-time LEF copies, so their nets
# are repaired too. CGW_ANTENNA_ROUNDS rounds with a ratio margin run here
# (none since run 15, see flow/config.mk); the count of violations on the
# global routes is reported either way.
set rounds $::env(CGW_ANTENNA_ROUNDS)
if {$rounds > 0} {
    repair_antennas -iterations $rounds -ratio_margin 30
    check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
