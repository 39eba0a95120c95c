# Speed grade 1600: core_clk at 625 ps on the release's outlines, pins and bumps (specification, Speed grades).
# Each level of the grade is built by a make of its own, with the grade's folder, constraints and settings on its
# command line, beside the release's build. The release's layouts read none of these settings.

LANE_1600 = $(BUILD)/ifec_lane_1600
TOP_1600 = $(BUILD)/ifec_top_1600

# Setup margin of the grade's lane repairs behind the clock tree, in ps: see the Speed grades section of the
# specification and the run that derived it.
LANE_1600_SETUP_MARGIN ?= 10

# the lane: the release's synthesised netlist, placed with threshold swaps alone (flow/lane/place_1600.tcl),
# and the router's reading corrected by the grade's hooks (tools/pnr_hooks_1600.tcl)
LANE_1600_VARS = LANE=$(LANE_1600) LANE_SDC=constraints/ifec_lane_1600.sdc PNR_HOOKS=tools/pnr_hooks_1600.tcl \
  LANE_SETUP_MARGIN=$(LANE_1600_SETUP_MARGIN) LANE_PLACE_SCRIPT=place_1600.tcl LANE_SYNTH_FROM=$(LANE)/1_synth.v \
  LANE_EQUIV_HINTS=$(LANE)/stages \
  LANE_GRADE_SOURCES="tools/pnr_hooks.tcl flow/lane/place.tcl flow/lane/extraction_1600.tsv scripts/spef_scale.py"

# the top: the release's synthesised netlist and the grade's lane views
TOP_1600_VARS = TOP=$(TOP_1600) TOP_SDC=constraints/ifec_top_1600.sdc TOP_SYNTH_FROM=$(TOP)/1_synth.v \
  TOP_HOOKS=tools/top_hooks_1600.tcl LANE_ABSTRACT=$(LANE_1600)/abstract LANE_GDS=$(LANE_1600)/6_final.gds \
  TOP_GRADE_SOURCES=tools/top_hooks.tcl

# make lane-1600-STEP and top-1600-STEP run the level's STEP target (make help) for the grade
lane-1600-%: $(LANE)/1_synth.v
	$(MAKE) $(LANE_1600_VARS) lane-$*

top-1600-%:
	$(MAKE) top-synth lane-1600-abstract lane-1600-gds
	$(MAKE) $(TOP_1600_VARS) top-$*

# the grade's files as scripts/grade_files.py writes them from the release's
.PHONY: grade-files
grade-files:
	$(PYTHON) scripts/grade_files.py --grade 1600 --check

# the grade's layouts, the level checks that the release's ci-layout makes, the sign-off of both levels (the lane
# first, since the top's level check reads the lane's run) and the grade's own checks
signoff-1600: design-inputs
	$(MAKE) lane-1600-final lane-1600-gds lane-1600-abstract lane-1600-check
	$(PYTHON) scripts/check_slack.py --level ifec_lane_1600 --stage routed --slack $(LANE_1600)/reports/6_final.slack.txt \
	  --drc $(LANE_1600)/reports/5_3_recover.drc.txt
	$(SIGNOFF) run signoff/ifec_lane_1600.toml --early $(LANE_1600)/3_2_place.def
	$(MAKE) top-1600-final top-1600-gds top-1600-check
	$(PYTHON) scripts/check_slack.py --level ifec_top_1600 --stage routed --slack $(TOP_1600)/reports/6_final.slack.txt \
	  --drc $(TOP_1600)/reports/5_3_recover.violations.txt
	$(SIGNOFF) run signoff/ifec_top_1600.toml --early $(TOP_1600)/3_place.def
	$(SIGNOFF) run signoff/ifec_lane_1600.toml -j 4 $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/ifec_top_1600.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) checks-1600
