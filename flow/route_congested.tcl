# ----------------------------------------------------------------------------
# route_congested.tcl : global route kept with its overflow
# ----------------------------------------------------------------------------

# Called through the flow's run target (make grt-kept) on the saved tree. The
# stock stage stops on overflow and keeps no routes, so a probe whose global
# route overflows is taken to the detailed router from here, without the
# stage's repair on the global routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(CGW_ROOT)/flow/global_route.tcl

set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
