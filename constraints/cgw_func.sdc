# ----------------------------------------------------------------------------
# cgw_func.sdc : functional mode, three asynchronous clocks
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_link -period 16.0 [get_ports clk_link]
create_clock -name pclk     -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -setup 0.48 [get_clocks clk_link]
set_clock_uncertainty -setup 1.20 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow's own constraints set cgw_flow_constraints and leave scan_en free,
# so that the scan paths get hold repair. Sign-off reads this file alone.
if {![info exists ::cgw_flow_constraints]} {
    # scan_en is low in functional operation, so every scan mux selects D
    set_case_analysis 0 [get_ports scan_en]

    # With scan_en low no scan input reaches a register, but the timer does not
    # carry the case value through the scan flop's internal mux, so the scan
    # input checks are cut on every scan flop in this mode.
    set_disable_timing -from CLK -to SCD [get_lib_cells {*/sky130_fd_sc_hd__sdf?tp_* */sky130_fd_sc_hd__sdf?bp_* */sky130_fd_sc_hd__sedf*}]
}

# test_mode is low in functional operation, so the reset synchronizers work
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads, derates and slew
# ----------------------------------------------------------------------------

# The block's timing views are written without the port driver, which the
# model would otherwise count into every arc.
if {![info exists ::env(CGW_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets,
# so every pin is held to the cell library's own 1.5 ns limit instead. A
# tighter 0.75 ns limit cost 6,589 repair buffers, a fifth of the cell area,
# in a block that is short of routing room (run 07).
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# SRIO endpoint (clk_link, west)
# ----------------------------------------------------------------------------

set srio_inputs  [get_ports -filter "direction == input"  srio_*]
set srio_outputs [get_ports -filter "direction == output" srio_*]
set link_arrival [at_mean_arrival clk_link]

set_input_delay  {*}$link_arrival -max 6.4 $srio_inputs
set_input_delay  {*}$link_arrival -min 0.0 $srio_inputs
set_output_delay {*}$link_arrival -max 6.4 $srio_outputs
set_output_delay {*}$link_arrival -min 0.0 $srio_outputs

# ----------------------------------------------------------------------------
# ACE-Lite master (clk_core, east)
# ----------------------------------------------------------------------------

set ace_inputs   [get_ports -filter "direction == input"  ace_*]
set ace_outputs  [get_ports -filter "direction == output" ace_*]
set core_arrival [at_mean_arrival clk_core]

set_input_delay  {*}$core_arrival -max 6.0 $ace_inputs
set_input_delay  {*}$core_arrival -min 0.0 $ace_inputs
set_output_delay {*}$core_arrival -max 6.0 $ace_outputs
set_output_delay {*}$core_arrival -min 0.0 $ace_outputs

# ----------------------------------------------------------------------------
# APB slave and scan (pclk, south)
# ----------------------------------------------------------------------------

# The flow's own constraints time scan_in against clk_core, as shift mode
# does (cgw_flow.sdc), and a port's input delay on a reference pin cannot be
# replaced, so they leave scan_in out here. Sign-off reads the full list.
if {[info exists ::cgw_flow_constraints] && $::cgw_flow_constraints} {
    set apb_inputs [get_ports -filter "direction == input" {apb_* scan_en}]
} else {
    set apb_inputs [get_ports -filter "direction == input" {apb_* scan_*}]
}
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_*}]
set apb_arrival [at_mean_arrival pclk]

set_input_delay  {*}$apb_arrival -max 22.0 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0.0  $apb_inputs
set_output_delay {*}$apb_arrival -max 22.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Resets and test mode
# ----------------------------------------------------------------------------

set_input_delay {*}$core_arrival 0.0 [get_ports rst_core_n]
set_input_delay {*}$link_arrival 0.0 [get_ports rst_link_n]
set_input_delay {*}$apb_arrival  0.0 [get_ports {rst_apb_n test_mode}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Core to link: Gray pointers, synchronizers and handshakes, one core period
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# Core to link: asynchronous clocks, so hold has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# Link to core: Gray pointers, synchronizers and handshakes, one core period
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Link to core: asynchronous clocks, so hold has no meaning
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Core to APB: four-phase handshakes with held data, one core period
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Core to APB: asynchronous clocks, so hold has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# APB to core: four-phase handshakes with held data, one core period
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# APB to core: asynchronous clocks, so hold has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Resets assert asynchronously and release through reset synchronizers, so
# they are bounded by one core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_apb_n}]
# Resets are asynchronous to every clock, so hold has no meaning
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_apb_n}]
