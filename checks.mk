# ----------------------------------------------------------------------------
# checks.mk : test command, sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  := signoff/cgw.toml
ROUTED_VARIANT  := rc39
RELEASE_VARIANT := $(ROUTED_VARIANT)_eco
RELEASE_RESULTS := $(WORK_HOME)/results/sky130hd/cgw/$(RELEASE_VARIANT)
SIGNOFF_OUT     := build/signoff/cgw
CI_VARIANT     := ci
CI_RESULTS     := $(WORK_HOME)/results/sky130hd/cgw/$(CI_VARIANT)
ORFS_CI         = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
                  WORK_HOME=$(WORK_HOME) \
                  FLOW_VARIANT=$(CI_VARIANT) \
                  CGW_ROOT=$(ROOT)

.PHONY: ci bench place-ci early-ci own-ci own-signoff own-faults signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench place-ci early-ci own-ci

# Mutants in a run of their own: sharing one run with the bench raced on the
# bench's build folder.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 8 --out build/signoff/ci_function
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/ci_mutants

# Through detailed placement, scan chains stitched
place-ci: views
	$(MAKE) synth floorplan VARIANT=$(CI_VARIANT)
	$(ORFS_CI) do-place
	CHECK_ODB=$(CI_RESULTS)/2_floorplan.odb CHECK_GRID=1 CHECK_GRID_STRUCTURE=1 openroad -no_init -exit flow/place_checks.tcl
	CHECK_ODB=$(CI_RESULTS)/3_place.odb CHECK_GRID=1 openroad -no_init -exit flow/place_checks.tcl

early-ci:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_RESULTS)/3_place.odb -j 8 --out build/signoff/ci_early

own-ci:
	VARIANT=$(CI_VARIANT) scripts/run_own_checks.sh ci

# ----------------------------------------------------------------------------
# Own checks beside sign-off
# ----------------------------------------------------------------------------

own-signoff:
	scripts/run_own_checks.sh signoff

own-faults:
	scripts/run_own_checks.sh faults

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The routed variant is extracted by sign-off and repaired by make eco, and
# the ECO variant is the release that signoff/cgw.toml reads. The own checks
# read sign-off's extracted parasitics, and the target fails if either fails.
signoff:
	$(MAKE) synth floorplan place cts route final VARIANT=$(ROUTED_VARIANT)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 \
	  -D results=build/flow/results/sky130hd/cgw/$(ROUTED_VARIANT) --out build/signoff/eco_parasitics
	$(MAKE) eco ECO_FROM=$(ROUTED_VARIANT)
	CHECK_ODB=$(RELEASE_RESULTS)/6_final.odb CHECK_GRID=1 openroad -no_init -exit flow/place_checks.tcl
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 12 --out $(SIGNOFF_OUT) || status=1; \
	VARIANT=$(RELEASE_VARIANT) SPEF_MAX=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  SPEF_MIN=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef scripts/run_own_checks.sh signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views from the final database
# ----------------------------------------------------------------------------

# The platform has no extraction rules for the flow, so the SPEF of each
# corner is the one that sign-off extracted (make signoff first). Another
# database can be handed off for a test by HANDOFF_RESULTS and HANDOFF_STAGE;
# HANDOFF_SPEF_DIR=none then times it with placement estimates.
HANDOFF          := build/handoff
HANDOFF_WORK     := build/checks/handoff
HANDOFF_VARIANT  ?= $(RELEASE_VARIANT)
HANDOFF_RESULTS  ?= $(WORK_HOME)/results/sky130hd/cgw/$(HANDOFF_VARIANT)
HANDOFF_STAGE    ?= 6_final
HANDOFF_ODB      := $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_GDS      ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_RUN      ?=
HANDOFF_JOBS     ?= 2
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HD_LIB           := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEW_LIBS     = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_$(1).lib \
                     $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_$(1).lib
HANDOFF_SPEF       = $(if $(filter none,$(HANDOFF_SPEF_DIR)),,$(HANDOFF_SPEF_DIR)/$(1).spef)
HANDOFF_PARASITICS = $(if $(filter none,$(HANDOFF_SPEF_DIR)),placement estimates,$(HANDOFF_SPEF_DIR))

.PHONY: handoff handoff-views handoff-abstract handoff-scan handoff-copies

handoff: views
	@test -f $(HANDOFF_ODB) || { echo "$(HANDOFF_ODB) is missing"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	status=0; \
	$(PYTHON) scripts/check_gds.py $(HANDOFF)/cgw.gds || status=1; \
	$(PYTHON) scripts/check_lef.py $(HANDOFF)/cgw.lef --netlist $(HANDOFF)/cgw.v || status=1; \
	$(PYTHON) scripts/check_timing_views.py --views $(HANDOFF) --flat $(HANDOFF_WORK) \
	  --netlist $(HANDOFF)/cgw.v --work $(HANDOFF_WORK)/views --parallel $(HANDOFF_JOBS) || status=1; \
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --variant $(HANDOFF_VARIANT) \
	  --database $(HANDOFF_ODB) --parasitics "$(HANDOFF_PARASITICS)" --run "$(HANDOFF_RUN)" || status=1; \
	exit $$status

# One session a mode and corner, each with its own corner's libraries only
define timing_view
handoff-views: handoff-view-$(1)-$(2)
.PHONY: handoff-view-$(1)-$(2)
handoff-view-$(1)-$(2):
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(call HANDOFF_SPEF,$(2)) \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/cgw_$(1)_$(2).ports CGW_ROOT=$(ROOT) \
	  HANDOFF_LIBS="$(HD_LIB)/sky130_fd_sc_hd__$(2).lib $(call SRAM_VIEW_LIBS,$(3))" \
	  openroad -no_init -no_splash -threads 1 -exit flow/handoff.tcl > $(HANDOFF_WORK)/cgw_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/cgw_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_view,$(mode),ss_100C_1v60,slow)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_view,$(mode),tt_025C_1v80,slow)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_view,$(mode),ff_n40C_1v95,fast)))

handoff-views: handoff-abstract handoff-scan handoff-copies

handoff-abstract:
	HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/cgw_raw.lef \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON) scripts/lef_abstract.py $(HANDOFF_WORK)/cgw_raw.lef $(HANDOFF)/cgw.lef

handoff-scan:
	SCAN_ODB=$(HANDOFF_ODB) SCAN_OUT=$(HANDOFF)/cgw_scan.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_description.tcl

handoff-copies:
	cp $(HANDOFF_GDS) $(HANDOFF)/cgw.gds
	cp constraints/cgw_func.sdc constraints/cgw_shift.sdc $(HANDOFF)/
	$(if $(filter none,$(HANDOFF_SPEF_DIR)),@echo "no SPEF: HANDOFF_SPEF_DIR=none", \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(call HANDOFF_SPEF,$(corner)) $(HANDOFF)/cgw_$(corner).spef;))
