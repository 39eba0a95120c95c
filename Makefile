BUILD ?= build

.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Liberty of one corner in every flavour; LVT comes first, since the first library sets the units.
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS = $(call corner_libs,SS)
LIBS_TT = $(call corner_libs,TT)
LIBS_FF = $(call corner_libs,FF)

.PHONY: help
help:
	@echo "make lane-synth       synthesize ifec_lane at SS"
	@echo "make lane-floorplan   outline, macros, pins, taps, scan flops and supply grid"
	@echo "make lane-place       first placement, scan chains, timing-driven placement"
	@echo "make lane-check       hold the placed lane to the floorplan and scan targets"
	@echo "make lane-early       sign-off's early check on the placed lane"
	@echo "make lane-abstract    LEF abstract and SS, TT and FF timing views"
	@echo "make lane-picture     picture of the placed lane"
	@echo "make picture          pictures of both routed levels in build/pictures, for runs/"
	@echo "make lane-clean       remove build/ifec_lane"
	@echo "make lane-cts lane-grt lane-route lane-final lane-gds   clock tree, routing, fill and extraction, GDS"
	@echo "make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-check top-early"
	@echo "                      the same for ifec_top"
	@echo "make lane-equiv top-equiv   prove the last netlist of each level equal to its RTL"
	@echo "make lane-scan-sim top-scan-sim lane-xsim top-xsim   scan shift and four-state reset simulations"
	@echo "make flat-timing targets   flat timing across both levels, and the targets the sign-off does not measure"
	@echo "make lane-hold-classes top-hold-classes   hold buffers of each level by class, with the clock skew of their paths"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, with a"
	@echo "                      manifest, after the views-check and views-cases checks; make pin-map for doc/pin_map.csv"
	@echo "make signoff          rebuild both grades to GDS, run the sign-off on each configuration and the project's"
	@echo "                      own checks; make signoff-1475 and signoff-1600 do one grade"
	@echo "make lane-1600-STEP top-1600-STEP   a level's STEP for speed grade 1600; make checks-1600 its own checks,"
	@echo "                      make handoff-1600 its hand-off views"
	@echo "make design-inputs    the files under build/ that the designs name (the top's patched benches); every"
	@echo "                      target that runs the sign-off command makes them first (make design-inputs-test)"
	@echo "make stamps-test      show that stages are redone by the content of their inputs, not by dates"
	@echo "make lane-spares top-spares   hold each level's spare cell groups to their mix, ties and reach, and list them"
	@echo "make spares-cases     the spare, floorplan and scan chain checks on small damaged cases"
	@echo "make mutant-proofs    prove that the surviving mutants which no port sequence shows change no output"
	@echo "make lane-readings    hold the router's final reading of the lane to the sign-off's worst endpoints"
	@echo "make lane-power-split top-power-split   power of each level by class from the sign-off's instance power table"
	@echo "make handshake-proof  prove that the core takes only whole commands when hresetn is asserted between edges"
	@echo "make ci               model tests, bench checks, the flow through routing at both levels, proofs,"
	@echo "                      simulations and flat timing on its netlists"
	@echo "Variables: BUILD=$(BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)"

include flow/stamps.mk
include tools/tools.mk
include flow/lane.mk
-include flow/top.mk
-include tools/equiv.mk
include flow/bench_copies.mk
-include tools/sim.mk
-include flow/checks.mk

# placed slack against signoff/pending
.PHONY: lane-slack top-slack
lane-slack:
	$(PYTHON) scripts/check_slack.py --level ifec_lane --stage routed --slack $(BUILD)/ifec_lane/reports/6_final.slack.txt \
	  --drc $(BUILD)/ifec_lane/reports/5_3_recover.drc.txt

top-slack:
	$(PYTHON) scripts/check_slack.py --level ifec_top --stage routed --slack $(BUILD)/ifec_top/reports/6_final.slack.txt \
	  --drc $(BUILD)/ifec_top/reports/5_3_recover.violations.txt

# continuous integration: the function checks of both levels and the mutant proofs run beside the flow, which
# goes through detailed routing at both levels, then the proofs, simulations and flat timing on its last
# netlists. Three threads for each level's checks and THREADS for the flow keep the machine's cores busy
# without oversubscribing them.
.PHONY: ci ci-model ci-function ci-function-lane ci-function-top ci-function-1600 ci-layout ci-netlists
ci:
	$(MAKE) ci-model
	$(MAKE) -j6 ci-function-lane ci-function-top ci-function-1600 ci-layout mutant-proofs handshake-proof

ci-model: stamps-test design-inputs-test spares-cases grade-files dropin-cases slvt-cones-cases
	$(PYTHON) -m pytest model -q

ci-function: ci-function-lane ci-function-top

ci-function-lane: design-inputs
	$(SIGNOFF) run signoff/ifec_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff/ci_lane_function

ci-function-top: design-inputs
	$(SIGNOFF) run signoff/ifec_top.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff/ci_top_function

# speed grade 1600: its benches at 625 ps; the grade's layouts run in make signoff, not here
ci-function-1600: design-inputs
	$(SIGNOFF) run signoff/ifec_lane_1600.toml --only lock,design,bench -j 2 --out $(BUILD)/signoff/ci_lane_1600_function
	$(SIGNOFF) run signoff/ifec_top_1600.toml --only lock,design,bench -j 2 --out $(BUILD)/signoff/ci_top_1600_function

ci-layout:
	$(MAKE) -j1 lane-final lane-gds lane-check lane-spares lane-slack lane-early lane-abstract
	$(MAKE) -j1 top-final top-gds top-check top-spares top-slack top-early wells
	$(MAKE) ci-netlists

ci-netlists:
	$(MAKE) -j1 lane-equiv LANE_EQUIV_NETLIST=$(BUILD)/ifec_lane/6_final.v
	$(MAKE) -j1 top-equiv TOP_EQUIV_NETLIST=$(BUILD)/ifec_top/6_final.v
	$(MAKE) -j1 lane-scan-sim top-scan-sim LANE_SCAN_DB=$(BUILD)/ifec_lane/6_final.odb TOP_SCAN_DB=$(BUILD)/ifec_top/6_final.odb
	$(MAKE) -j1 lane-xsim top-xsim lane-xsim-netlist top-xsim-netlist \
	  LANE_SCAN_DB=$(BUILD)/ifec_lane/6_final.odb TOP_SCAN_DB=$(BUILD)/ifec_top/6_final.odb
	$(MAKE) -j1 flat-timing

# pictures of both routed levels, for the run records
.PHONY: picture
picture:
	$(MAKE) lane-picture LANE_PICTURE_DEF=$(LANE)/6_final.def LANE_PICTURE=$(BUILD)/pictures/ifec_lane-routed.png \
	  LANE_PICTURE_WIDTH=1600
	$(MAKE) top-picture TOP_PICTURE_DEF=$(TOP)/6_final.def TOP_PICTURE=$(BUILD)/pictures/ifec_top-routed.png
	PICTURE_SPARES=1 $(MAKE) lane-picture LANE_PICTURE_DEF=$(LANE)/6_final.def \
	  LANE_PICTURE=$(BUILD)/pictures/ifec_lane-spares.png LANE_PICTURE_WIDTH=1600
	PICTURE_SPARES=1 $(MAKE) top-picture TOP_PICTURE_DEF=$(TOP)/6_final.def TOP_PICTURE=$(BUILD)/pictures/ifec_top-spares.png

# hand-off views of both levels, their manifest and checks, and the pin map
include flow/handoff.mk

# speed grade 1600, the core clock at 625 ps beside the release
include flow/grade1600.mk
include flow/dropin_cases.mk
include flow/grade1600_checks.mk
include flow/slvt_cones.mk

# sign-off of both grades, each of which may also run alone: every level rebuilt to GDS and its views, the whole
# command on each configuration, and the project's own scripts. Each grade is its lane and its top; the
# 1,600 MHz grade's settings stand in flow/grade1600.mk.
.PHONY: signoff signoff-1475 signoff-1600
SIGNOFF_FLAGS ?= --record

# The files under the build folder that the configurations' designs name (scripts/design_inputs.py), such as the
# top's patched benches: every target that runs the sign-off command on a design has this as a prerequisite, and
# make design-inputs-test holds each of them to it on a copy of the tree with an empty build folder.
.PHONY: design-inputs design-inputs-test
SIGNOFF_DESIGNS ?= designs/ifec_lane.json designs/ifec_top.json designs/ifec_lane_1600.json designs/ifec_top_1600.json
design-inputs:
	@inputs=$$($(PYTHON) scripts/design_inputs.py $(SIGNOFF_DESIGNS)) || exit 1; \
	  if [ -n "$$inputs" ]; then $(MAKE) --no-print-directory $$inputs; fi

design-inputs-test:
	bash tests/test_design_inputs.sh

signoff:
	$(MAKE) signoff-1475
	$(MAKE) signoff-1600

signoff-1475: ci-layout design-inputs
	$(SIGNOFF) run signoff/ifec_lane.toml -j 4 $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/ifec_top.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) targets wells handshake-proof
