# ----------------------------------------------------------------------------
# post_global_route.tcl : antenna repair on the global routes
# ----------------------------------------------------------------------------

# The SRAM inputs carry a gate area in the run-time LEF copies, so their nets
# are repaired here too. The margin keeps diodes ahead of the detailed
# router's longer wires. On an overflowing route each round re-routes through
# the overflow: in run 07 the first round found 1,863 violations and inserted
# 4,065 diodes, and its re-route had not ended after 18 minutes, so the rounds
# are set by CGW_ANTENNA_ROUNDS and the first full pass runs none.
set rounds $::env(CGW_ANTENNA_ROUNDS)
if {$rounds > 0} {
    repair_antennas -iterations $rounds -ratio_margin 30
    check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
