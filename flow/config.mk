# ----------------------------------------------------------------------------
# config.mk : ORFS settings of the cgw block
# ----------------------------------------------------------------------------

export CGW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CGW_VIEWS ?= $(CGW_ROOT)/build/flow/views
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = cgw
export DESIGN_NICKNAME    = cgw
export PLATFORM           = sky130hd
export VERILOG_FILES     ?= $(sort $(wildcard $(CGW_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          ?= $(CGW_ROOT)/constraints/cgw_flow.sdc
export CGW_SDC            = $(SDC_FILE)
export NUM_CORES          = 8

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------

SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(CGW_VIEWS)/$(name)_TT_1p8V_25C_slow.lib)
SRAM_FAST  = $(foreach name,$(SRAM_NAMES),$(CGW_VIEWS)/$(name)_TT_1p8V_25C_fast.lib)

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(CGW_VIEWS)/$(name).lef)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES  = $(HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock script and adder map give 38,022 cells against 52,372 with ABC's
# area script, no adder map and -noabc, and 3.9 ns against 5.7 ns of setup
# miss at placement before repair (run 10).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 12000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Buffer pair arrangement, ring, cross or block (flow/regions.tcl)
export CGW_FLOORPLAN      ?= cross
export DIE_AREA            = 0 0 1550 2010
export CORE_AREA           = 1.84 2.72 1548.16 2007.28
export MACRO_PLACEMENT_TCL = $(CGW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export FOOTPRINT_TCL       = $(CGW_ROOT)/flow/pins.tcl
export TAPCELL_TCL         = $(CGW_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(CGW_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(CGW_ROOT)/flow/scan_replace.tcl

# ABC's fanout buffers are built without positions, and their trees cross the
# transaction table. Removed at the floorplan, they leave buffering to
# placement repair: 10,973 overflow and 4.57 m of guides against 41,413 and
# 5.31 m (run 11). The flow lists the variable as deprecated, so
# scan_replace.tcl stops if any synthesis buffer is left.
export REMOVE_ABC_BUFFERS  = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The flow places the pins again before global placement, within the
# constraints that pins.tcl stored. The SRIO and ACE-Lite groups need every
# met3 track of the edge intervals beside the macros.
export PLACE_PINS_ARGS        = -min_distance 1 -min_distance_in_tracks
# Target density 0.58: with the side strips closed and the grid thinned, the
# remaining overflow lay spread over the centre column's met3 and met4, and
# 0.58 spread the column into the channels (rc19: 181 overflow against rc17's
# 242 at 0.62, run 14). At run 13's floorplan 0.55 had been worse (d55).
export PLACE_DENSITY          = 0.58

# Global placement keeps the band along the centre column's east edge beside
# the east channel (x 930 um to the outbound buffers' halo at 1053.5, y 650 to
# 1350 around the channel's 863 to 1142) at half density: with the table's
# east part packed there the band held all of rc15's remaining overflow
# (817), and rc17 with the band at 50% had 242 against rc16's 467 without it
# (run 14). The blockage is removed before legalization
# (post_global_place.tcl); CGW_PARTIAL_BLOCKAGE= turns it off.
# The second box holds the mouth of the east channel (x 1053 to 1150, y 863
# to 1142) at half density: at RTL freeze 5 all of rc37's 110 overflow lay
# there on met3, in horizontal tiles of 11 to 22 tracks. With it, rc38b
# (rc37's netlist and floorplan) routed without overflow in 4.41 m against
# 4.50 m (run 21).
export CGW_PARTIAL_BLOCKAGE   ?= 930 650 1053 1350 50 1053 863 1150 1142 50
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(CGW_ROOT)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(CGW_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL         = $(CGW_ROOT)/flow/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL   = $(CGW_ROOT)/flow/padding.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built without the builder's own rules, since repair then stops
# on them (ODB-0445); post_cts.tcl puts its own rule on the trunks. The
# builder takes the clock gates as macro sinks and by default clusters them
# in fours up to 1,366 um across, so a gated branch's arrival depended on
# where its gate landed (rc9: clk_core skew 1.323 ns by estimate). Gate
# clusters of at most 150 um gave 0.524 ns on rc9's placement (run 12, probe
# c1; insertion 3.625 -> 3.687 ns). Register sinks in clusters of up to 30
# within 100 um took one level off the register trees and half of the 1,312
# clkbuf_16 leaves (run 13, probes k2 and k3: clk_link 3.539 -> 3.220 ns),
# but left 911 of 10,489 clock pins over sign-off's 150 ps at tt_025C_1v80
# on rc35's tree by placement estimates. Clusters of up to 20 within 70 um
# (run 18, c20) left 472, with insertion at ss_100C_1v60 by estimate
# clk_core 3.480 -> 3.401, pclk 3.287 -> 3.066 ns and clk_link's skew 0.389
# -> 0.546 ns; 16 within 60 um (c16) left 478 with setup after the tree at
# -1.012 ns.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 150 \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 70
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CGW_ROOT)/flow/pre_cts.tcl

# clk_core's clock gates move to the centroid of the registers they clock
# before the tree (flow/pre_cts.tcl): on rc22's placement the placer had left
# the table's payload gates 250 to 300 um from their branches. rc35 (run 16):
# insertion at ss by estimate clk_core 3.700 -> 3.480 ns, clk_link 3.501 ->
# 3.280, pclk 3.507 -> 3.287, skew 0.487 / 0.389 / 0.123 ns. Moving the
# gates of every clock (rc24, run 15) took clk_link's skew to 1.206 ns.
export CGW_GATE_PLACE        ?= centroid
export CGW_GATE_CLOCKS       ?= clk_core
export POST_CTS_TCL           = $(CGW_ROOT)/flow/post_cts.tcl

# Leaves whose sinks' slew at the slow corner is over 0.20 ns are split
# after the tree is tuned (flow/leaf_slew.tcl): a tt slew of 150 ps stood at
# 0.226 ns there. On c20's clusters (c20u, run 18) 129 leaf buffers took the
# clock pins over 150 ps at tt from 472 to 60 by estimate, insertion and
# skew unchanged; the 60 are the four buffer macros' far clk1 pins and the
# registers of their leaves, and gated payload leaves behind slow trunks.
export CGW_CLOCK_SLEW_LIMIT  ?= 0.20

# The hold margin covers the gap between the flow's placement parasitics and
# extracted ones at the fast corner. Setup repair stops once the worst tenth
# of the failing endpoints is done.
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export PRE_GLOBAL_ROUTE_TCL  = $(CGW_ROOT)/flow/global_route.tcl

# Global routing stops on overflow (GRT writes 5_1_grt-failed.odb and
# fails). Repair then runs on the global routes' parasitics before detailed
# routing.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -verbose
export POST_GLOBAL_ROUTE_TCL = $(CGW_ROOT)/flow/post_global_route.tcl

# Antenna repair with a ratio margin runs in post_global_route.tcl, so the
# stock round without a margin is left out. The detailed router's own rounds
# after routing stay on.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# No round at global routing since run 15: on rc21 the first round's 4,044
# diodes left 348 of 1,236 violations and the second round's detailed
# placement failed on 12 cells, ten of them wire repair buffers (DPL-0036);
# on rc22 one round's 4,078 diodes left the incremental global route
# congested (GRT-0232), where the route before it had no overflow. The
# detailed router's own repair rounds after routing take the antennas.
export CGW_ANTENNA_ROUNDS          ?= 0
export PRE_DETAIL_ROUTE_TCL        = $(CGW_ROOT)/flow/trunk_rule.tcl

# ----------------------------------------------------------------------------
# Repair on the routed database (make eco)
# ----------------------------------------------------------------------------

export ECO_SLEW_MARGIN      ?= 10
export ECO_CAP_MARGIN       ?= 10
export ECO_SETUP_MARGIN     ?= 0.05
export ECO_HOLD_MARGIN      ?= 0.05
export ECO_ROUTE_ITERATIONS ?= 64
# Antenna rounds after the ECO's route (a probe may set 0)
export ECO_ANTENNA_ROUNDS   ?= 3

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Each stage is read by flow/placed_timing.tcl instead of the stock metrics.
export SKIP_REPORT_METRICS = 1
