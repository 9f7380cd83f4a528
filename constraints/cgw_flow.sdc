# ----------------------------------------------------------------------------
# cgw_flow.sdc : implementation constraints with the scan paths timed
# ----------------------------------------------------------------------------

set ::cgw_flow_constraints 1
source $::env(CGW_ROOT)/constraints/cgw_func.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_en is 0 through every functional cycle and 1 through every shift
# cycle, and only its value is signed off in each mode. It is left free here
# so that both legs of every scan mux are timed, and its own transitions are
# cut.
set_false_path -from [get_ports scan_en]

# The scan inputs are signed off at the 40 ns test clock in shift mode. Under
# the functional clocks their 22 ns budget meets the 12 ns crossing bound,
# which no placement can meet and which means nothing, so only their setup is
# cut here.
set_false_path -setup -from [get_ports scan_in*]

# In shift mode the chains start in the core domain and scan_in is timed
# against clk_core (cgw_shift.sdc). Under pclk here its hold to the chain
# heads fell under the hold cut between pclk and clk_core, so the flow's hold
# repair never saw it (run 11: -0.041 ns at ff_n40C_1v95 in shift, scan_in[0]
# to u_core_reset/stage1). The flow therefore times the chain inputs against
# clk_core as shift mode does; their setup stays cut as above.
set_input_delay {*}$core_arrival -max 22.0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0  [get_ports scan_in*]
