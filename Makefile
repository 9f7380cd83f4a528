# ----------------------------------------------------------------------------
# Makefile : cgw block build from RTL to GDS
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export PDK_ROOT FLOW_HOME
PYTHON    ?= python3
VARIANT   ?= base
WORK_HOME := $(ROOT)/build/flow
VIEWS     := $(WORK_HOME)/views
RESULTS   := $(WORK_HOME)/results/sky130hd/cgw/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(VARIANT) \
       CGW_ROOT=$(ROOT) \
       $(ORFS_ARGS)

.PHONY: views synth floorplan place cts grt grt-kept drt route final judge eco model clean

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

views: $(VIEWS)/.done

$(VIEWS)/.done: $(ROOT)/flow/views.py
	$(PYTHON) $< --pdk $(PDK_ROOT) --out $(VIEWS)
	touch $@

# ----------------------------------------------------------------------------
# Stages, each from the database that the stage before saved
# ----------------------------------------------------------------------------

synth: views
	$(ORFS) clean_synth synth

floorplan: views $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: views $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: views $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route: views $(RESULTS)/4_cts.odb
	$(ORFS) do-route

# Global route alone, which stops on overflow
grt: views $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Global route kept with its overflow, without repair, for a stopped-route
# probe whose global route does not pass
grt-kept: views $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt_kept

# Detailed route from a global route that passed (5_1_grt.odb, written only
# without overflow), so that a global route is not run twice
drt: views $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: views $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Global route of a placed database against the wire budget (CGW_STAGE
# names another saved stage, such as 4_cts)
JUDGE_STAGE := $(or $(CGW_STAGE),3_place)
judge: views $(RESULTS)/$(JUDGE_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/judge_route.tcl RUN_LOG_NAME_STEM=judge_route
	$(PYTHON) $(ROOT)/scripts/route_demand.py $(WORK_HOME)/reports/sky130hd/cgw/$(VARIANT)/$(JUDGE_STAGE)_judge.guide \
	  > $(WORK_HOME)/reports/sky130hd/cgw/$(VARIANT)/$(JUDGE_STAGE)_judge_demand.txt

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# The ECO variant starts from the routed database of ECO_FROM and the SPEF
# that sign-off extracted from it, repairs, routes the changed nets, and
# ends with the flow's own final report and GDS.
ECO_FROM    ?= $(VARIANT)
ECO_SPEF    ?= $(ROOT)/build/signoff/eco_parasitics/parasitics
ECO_SOURCE  := $(WORK_HOME)/results/sky130hd/cgw/$(ECO_FROM)
ECO_RESULTS := $(WORK_HOME)/results/sky130hd/cgw/$(ECO_FROM)_eco

eco: views
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(ECO_RESULTS)/
	cp $(ECO_SOURCE)/5_route.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(ECO_SOURCE)/5_route.sdc $(ECO_RESULTS)/5_eco_in.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_FROM)_eco run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_SLOW=$(ECO_SPEF)/ss_100C_1v60.spef ECO_SPEF_FAST=$(ECO_SPEF)/ff_n40C_1v95.spef
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_FROM)_eco do-6_report do-gds

$(RESULTS)/%.odb:
	@echo "$@ is missing: run the stage that writes it first" && exit 1

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

clean:
	rm -rf $(WORK_HOME)/results/sky130hd/cgw/$(VARIANT) $(WORK_HOME)/logs/sky130hd/cgw/$(VARIANT) \
	       $(WORK_HOME)/reports/sky130hd/cgw/$(VARIANT) $(WORK_HOME)/objects/sky130hd/cgw/$(VARIANT)

include $(ROOT)/checks.mk
