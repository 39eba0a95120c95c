LANE = $(BUILD)/ifec_lane
LANE_LOGS = $(LANE)/logs
LANE_FILES ?= rtl/lane.f
LANE_SDC = constraints/ifec_lane.sdc
LANE_SCRIPTS = flow/lane
LANE_SOURCES = $(if $(wildcard $(LANE_FILES)),$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(LANE_FILES)))

# SLVT share of the cells, the specification's limit
LANE_SLVT_MAX = 32

# Medium effort misses the sort's deepest paths by about 5%; high meets them in the estimate, in half a minute.
# Synthesis times cells 15% late, 10% over the layout's derate, for the scan flops' setup and the placed wires.
LANE_SYNTH_EFFORT = high
LANE_SYNTH_DERATE = 1.15

# what every layout step is given
LANE_ENV = LANE_DIR=$(LANE) LANE_SDC=$(LANE_SDC) SIGNOFF_MODE=func PNR_HOOKS=$(PNR_HOOKS) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) RC_TCL=$(RC_TCL) \
  RCX_RULES=$(RCX_RULES)

# one step: a log, and its tail on failure
define lane_step
	@mkdir -p $(LANE_LOGS) $(LANE)/reports
	@echo "$(1): $(LANE_LOGS)/$(1).log"
	@$(LANE_ENV) LIBS="$(LIBS_SS)" $(4) LANE_INPUT=$(2) LANE_STEP=$(1) $(PNR) $(LANE_SCRIPTS)/$(3) > $(LANE_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LANE_LOGS)/$(1).log; exit 1; }
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-gds lane-check lane-early lane-abstract lane-picture lane-clean

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_3_pdn.odb
lane-place: $(LANE)/3_2_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds

# synthesis
$(LANE)/1_synth.v: $(LANE_FILES) $(LANE_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPT) flow/lane.mk
	@mkdir -p $(LANE_LOGS) $(LANE)/reports/synth
	@echo "1_synth: $(LANE_LOGS)/1_synth.log"
	@$(SYNTH_RUN) -top ifec_lane -files $(LANE_FILES) -sdc $(LANE_SDC) -netlist $@ -reports $(LANE)/reports/synth \
	  -libs "$(LIBS_SS)" -macro_libs $(SRAM_LIB) -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" -rc $(RC_TCL) \
	  -slvt_max $(LANE_SLVT_MAX) -effort $(LANE_SYNTH_EFFORT) -late_derate $(LANE_SYNTH_DERATE) \
	  -stages $(LANE)/stages > $(LANE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(LANE_LOGS)/1_synth.log; exit 1; }
	@cat $(LANE)/reports/synth/threshold.txt

# Synthesis also writes its inner stages, which guide the equivalence proof of the routed netlist.
LANE_EQUIV_HINTS = $(LANE)/stages

# floorplan, scan flops and grid
$(LANE)/2_1_floorplan.odb: $(LANE)/1_synth.v $(LANE_SCRIPTS)/floorplan.tcl $(LANE_SCRIPTS)/load.tcl $(LANE_SCRIPTS)/stripes.tcl
	$(call lane_step,2_1_floorplan,$<,floorplan.tcl)

$(LANE)/2_2_scan.odb: $(LANE)/2_1_floorplan.odb $(LANE_SCRIPTS)/scan.tcl $(LANE_SCRIPTS)/load.tcl
	$(call lane_step,2_2_scan,$<,scan.tcl)

$(LANE)/2_3_pdn.odb: $(LANE)/2_2_scan.odb $(LANE_SCRIPTS)/pdn.tcl $(LANE_SCRIPTS)/stripes.tcl $(LANE_SCRIPTS)/load.tcl
	$(call lane_step,2_3_pdn,$<,pdn.tcl)

# placement
$(LANE)/3_1_stitch.odb: $(LANE)/2_3_pdn.odb $(LANE_SCRIPTS)/stitch.tcl $(LANE_SCRIPTS)/load.tcl flow/scan_chains.tcl
	$(call lane_step,3_1_stitch,$<,stitch.tcl)

$(LANE)/3_2_place.odb: $(LANE)/3_1_stitch.odb $(LANE_SCRIPTS)/place.tcl $(LANE_SCRIPTS)/load.tcl $(LANE_SDC) $(PNR_HOOKS)
	$(call lane_step,3_2_place,$<,place.tcl)

# clock tree and routing, with hold repaired at FF
LANE_TREE_ENV = LIBS_FAST="$(LIBS_FF)" LANE_CLOCK_TREE=1

$(LANE)/4_cts.odb: $(LANE)/3_2_place.odb $(LANE_SCRIPTS)/cts.tcl $(LANE_SCRIPTS)/load.tcl $(LANE_SDC)
	$(call lane_step,4_cts,$<,cts.tcl,LIBS_FAST="$(LIBS_FF)")

$(LANE)/5_1_grt.odb: $(LANE)/4_cts.odb $(LANE_SCRIPTS)/grt.tcl $(LANE_SCRIPTS)/load.tcl $(LANE_SDC)
	$(call lane_step,5_1_grt,$<,grt.tcl,$(LANE_TREE_ENV))

$(LANE)/5_2_route.odb: $(LANE)/5_1_grt.odb $(LANE_SCRIPTS)/route.tcl $(LANE_SCRIPTS)/load.tcl $(LANE_SDC) $(PNR_HOOKS)
	$(call lane_step,5_2_route,$<,route.tcl,$(LANE_TREE_ENV))

# fill, netlist and parasitics
$(LANE)/6_final.odb: $(LANE)/5_2_route.odb $(LANE_SCRIPTS)/final.tcl $(LANE_SCRIPTS)/load.tcl $(LANE_SDC)
	$(call lane_step,6_final,$<,final.tcl,$(LANE_TREE_ENV))

$(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb
	@test -f $@ || { echo "$@ is written by the step that writes $<"; exit 1; }

# GDS with the cells' layouts; the register file has none
$(LANE)/6_final.gds: $(LANE)/6_final.def flow/gds.py
	@echo "gds: $(LANE_LOGS)/gds.log"
	@$(PYTHON) flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	  --gds $(CELL_GDS) --allow-empty 'fakeregfile_128x64' --out $@ > $(LANE_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(LANE_LOGS)/gds.log; exit 1; }

# own floorplan and scan check
LANE_CHECKED ?= $(LANE)/3_2_place.def
lane-check: $(LANE_CHECKED)
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_CHECKED) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	  --flow $(LANE_SCRIPTS)

# sign-off's early check
lane-early: $(LANE)/3_2_place.def
	$(SIGNOFF) run signoff/ifec_lane.toml --early $(LANE)/3_2_place.def

# views for the top: each corner in a session of its own
LANE_VIEW_SOURCE ?= $(LANE)/6_final.odb
LANE_VIEW_SPEF ?= $(LANE)/6_final.spef
LANE_VIEWS = $(LANE)/abstract/ifec_lane.lef $(foreach corner,SS TT FF,$(LANE)/abstract/ifec_lane_$(corner).lib)
lane-abstract: $(LANE_VIEWS)

$(LANE)/abstract/ifec_lane.lef: $(LANE_VIEW_SOURCE) $(LANE_SCRIPTS)/abstract.tcl
	@mkdir -p $(LANE)/abstract
	$(call lane_step,abstract_lef,$<,abstract.tcl)

$(LANE)/abstract/ifec_lane_%.lib: $(LANE_VIEW_SOURCE) $(LANE_VIEW_SPEF) $(LANE_SDC) $(LANE_SCRIPTS)/abstract.tcl
	@mkdir -p $(LANE)/abstract $(LANE_LOGS)
	@echo "abstract_$*: $(LANE_LOGS)/abstract_$*.log"
	@$(LANE_ENV) LIBS="$(LIBS_$*)" LANE_INPUT=$< LANE_STEP=abstract_$* LANE_CORNER=$* LANE_TIMING_VIEW=1 \
	  LANE_CLOCK_TREE=1 LANE_SPEF=$(LANE_VIEW_SPEF) \
	  $(PNR) $(LANE_SCRIPTS)/abstract.tcl > $(LANE_LOGS)/abstract_$*.log 2>&1 \
	  || { tail -n 30 $(LANE_LOGS)/abstract_$*.log; exit 1; }

# picture
lane-picture: $(LANE)/3_2_place.def
	@mkdir -p $(LANE)/pictures
	LANE_DEF=$< LANE_IMAGE=$(LANE)/pictures/3_2_place.png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) \
	  $(DRAW) $(LANE_SCRIPTS)/picture.tcl > $(LANE_LOGS)/picture.log 2>&1 || { tail -n 20 $(LANE_LOGS)/picture.log; exit 1; }

lane-clean:
	rm -rf $(LANE)

# a DEF beside every database
$(LANE)/%.def: $(LANE)/%.odb
	@test -f $@ || { echo "$@ is written by the step that writes $<"; exit 1; }
