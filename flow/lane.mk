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

# Setup margin of the repairs behind the clock tree, in ps. The steps read the layout by the tables alone, as the
# sign-off does, and at the sign-off's 200 worst endpoints of the routed lane that reading came out 2.2 ps below
# the sign-off's on average and at most 5.7 ps above it (run lane-10). With two inputs on one net timed arc by
# arc it came out 2.5 ps below on average and at most 7.4 ps above (run lane-16), all of that the difference of
# the two extractions. 10 ps covers the largest gap with 2.6 ps to spare for what a new layout moves.
LANE_SETUP_MARGIN ?= 10

# what every layout step is given
LANE_ENV = LANE_DIR=$(LANE) LANE_SDC=$(LANE_SDC) SIGNOFF_MODE=func PNR_HOOKS=$(PNR_HOOKS) LANE_SETUP_MARGIN=$(LANE_SETUP_MARGIN) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) RC_TCL=$(RC_TCL) \
  RCX_RULES=$(RCX_RULES)

# one step: a log, and its tail on failure
define lane_step
	@mkdir -p $(LANE_LOGS) $(LANE)/reports
	@echo "$(1): $(LANE_LOGS)/$(1).log"
	@$(call lane_command,$(1),$(2),$(3),$(4)) > $(LANE_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LANE_LOGS)/$(1).log; exit 1; }
endef
# its command line, which its stamp also holds
lane_command = $(LANE_ENV) LIBS="$(LIBS_SS)" $(4) LANE_INPUT=$(2) LANE_STEP=$(1) $(PNR) $(LANE_SCRIPTS)/$(3)

# its stamp (flow/stamps.mk): step, input, script, more environment, the other sources it reads
# A speed grade names in LANE_GRADE_SOURCES the further files that its scripts and hooks read.
LANE_GRADE_SOURCES ?=
lane_stamp = $(call stamp,$(LANE)/stamps/$(1).sha,$(sort $(LANE_SCRIPTS)/$(3) $(LANE_SCRIPTS)/load.tcl flow/reports.tcl $(LANE_SDC) $(PNR_HOOKS) $(5) $(LANE_GRADE_SOURCES)),$(call lane_command,$(1),$(2),$(3),$(4)))

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-recover lane-final lane-gds lane-check lane-early lane-abstract lane-picture lane-clean

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_3_pdn.odb
lane-place: $(LANE)/3_2_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-recover: $(LANE)/5_3_recover.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds

# synthesis
LANE_SYNTH_COMMAND = $(SYNTH_RUN) -top ifec_lane -files $(LANE_FILES) -sdc $(LANE_SDC) -netlist $(LANE)/1_synth.v \
  -reports $(LANE)/reports/synth -libs "$(LIBS_SS)" -macro_libs $(SRAM_LIB) -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
  -rc $(RC_TCL) -slvt_max $(LANE_SLVT_MAX) -effort $(LANE_SYNTH_EFFORT) -late_derate $(LANE_SYNTH_DERATE) \
  -stages $(LANE)/stages

# A speed grade may start from another build's synthesised netlist, named by LANE_SYNTH_FROM, in place of a
# synthesis of its own.
LANE_SYNTH_FROM ?=
ifeq ($(LANE_SYNTH_FROM),)
$(call stamp,$(LANE)/stamps/1_synth.sha,$(LANE_FILES) $(LANE_SOURCES) $(LANE_SDC) $(SYNTH_SCRIPT),$(LANE_SYNTH_COMMAND))
$(LANE)/1_synth.v: $(LANE)/stamps/1_synth.sha
	@mkdir -p $(LANE_LOGS) $(LANE)/reports/synth
	@echo "1_synth: $(LANE_LOGS)/1_synth.log"
	@$(LANE_SYNTH_COMMAND) > $(LANE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(LANE_LOGS)/1_synth.log; exit 1; }
	@cat $(LANE)/reports/synth/threshold.txt
else
$(call stamp,$(LANE)/stamps/1_synth.sha,$(LANE_SYNTH_FROM),cp $(LANE_SYNTH_FROM))
$(LANE)/1_synth.v: $(LANE)/stamps/1_synth.sha
	@mkdir -p $(LANE)
	cp $(LANE_SYNTH_FROM) $@
endif

# Synthesis also writes its inner stages, which guide the equivalence proof of the routed netlist.
LANE_EQUIV_HINTS ?= $(LANE)/stages

# floorplan, scan flops and grid
$(call lane_stamp,2_1_floorplan,$(LANE)/1_synth.v,floorplan.tcl,,$(LANE_SCRIPTS)/load.tcl $(LANE_SCRIPTS)/stripes.tcl)
$(LANE)/2_1_floorplan.odb: $(LANE)/1_synth.v $(LANE)/stamps/2_1_floorplan.sha
	$(call lane_step,2_1_floorplan,$<,floorplan.tcl)

$(call lane_stamp,2_2_scan,$(LANE)/2_1_floorplan.odb,scan.tcl,,$(LANE_SCRIPTS)/load.tcl)
$(LANE)/2_2_scan.odb: $(LANE)/2_1_floorplan.odb $(LANE)/stamps/2_2_scan.sha
	$(call lane_step,2_2_scan,$<,scan.tcl)

$(call lane_stamp,2_3_pdn,$(LANE)/2_2_scan.odb,pdn.tcl,,$(LANE_SCRIPTS)/stripes.tcl $(LANE_SCRIPTS)/load.tcl)
$(LANE)/2_3_pdn.odb: $(LANE)/2_2_scan.odb $(LANE)/stamps/2_3_pdn.sha
	$(call lane_step,2_3_pdn,$<,pdn.tcl)

# placement
$(call lane_stamp,3_1_stitch,$(LANE)/2_3_pdn.odb,stitch.tcl,,flow/scan_chains.tcl)
$(LANE)/3_1_stitch.odb: $(LANE)/2_3_pdn.odb $(LANE)/stamps/3_1_stitch.sha
	$(call lane_step,3_1_stitch,$<,stitch.tcl)

# A speed grade may place with a script of its own (LANE_PLACE_SCRIPT).
LANE_PLACE_SCRIPT ?= place.tcl
$(call lane_stamp,3_2_place,$(LANE)/3_1_stitch.odb,$(LANE_PLACE_SCRIPT),,$(LANE_SCRIPTS)/load.tcl $(LANE_SDC) $(PNR_HOOKS) flow/spares.tcl $(LANE_SCRIPTS)/spare_mix.txt)
$(LANE)/3_2_place.odb: $(LANE)/3_1_stitch.odb $(LANE)/stamps/3_2_place.sha
	$(call lane_step,3_2_place,$<,$(LANE_PLACE_SCRIPT))

# clock tree and routing, with hold repaired at FF
LANE_TREE_ENV = LIBS_FAST="$(LIBS_FF)" LANE_CLOCK_TREE=1

$(call lane_stamp,4_cts,$(LANE)/3_2_place.odb,cts.tcl,LIBS_FAST="$(LIBS_FF)",flow/scan_chains.tcl)
$(LANE)/4_cts.odb: $(LANE)/3_2_place.odb $(LANE)/stamps/4_cts.sha
	$(call lane_step,4_cts,$<,cts.tcl,LIBS_FAST="$(LIBS_FF)")

$(call lane_stamp,5_1_grt,$(LANE)/4_cts.odb,grt.tcl,$(LANE_TREE_ENV),$(LANE_SCRIPTS)/load.tcl $(LANE_SDC))
$(LANE)/5_1_grt.odb: $(LANE)/4_cts.odb $(LANE)/stamps/5_1_grt.sha
	$(call lane_step,5_1_grt,$<,grt.tcl,$(LANE_TREE_ENV))

$(call lane_stamp,5_2_route,$(LANE)/5_1_grt.odb,route.tcl,$(LANE_TREE_ENV),$(LANE_SCRIPTS)/load.tcl $(LANE_SDC) $(PNR_HOOKS))
$(LANE)/5_2_route.odb: $(LANE)/5_1_grt.odb $(LANE)/stamps/5_2_route.sha
	$(call lane_step,5_2_route,$<,route.tcl,$(LANE_TREE_ENV))

# recovery on the routed database: hold buffers that paths no longer need go, and only touched nets are routed
# again
$(call lane_stamp,5_3_recover,$(LANE)/5_2_route.odb,recover.tcl,$(LANE_TREE_ENV),$(LANE_SCRIPTS)/load.tcl $(LANE_SDC) $(PNR_HOOKS) flow/recover.tcl)
$(LANE)/5_3_recover.odb: $(LANE)/5_2_route.odb $(LANE)/stamps/5_3_recover.sha
	$(call lane_step,5_3_recover,$<,recover.tcl,$(LANE_TREE_ENV))

# fill, netlist and parasitics
$(call lane_stamp,6_final,$(LANE)/5_3_recover.odb,final.tcl,$(LANE_TREE_ENV),$(LANE_SCRIPTS)/load.tcl $(LANE_SDC))
$(LANE)/6_final.odb: $(LANE)/5_3_recover.odb $(LANE)/stamps/6_final.sha
	$(call lane_step,6_final,$<,final.tcl,$(LANE_TREE_ENV))

$(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb
	@test -f $@ || { echo "$@ is written by the step that writes $<"; exit 1; }

# GDS with the cells' layouts; the register file has none
LANE_GDS_COMMAND = $(PYTHON) flow/gds.py --def $(LANE)/6_final.def --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) --allow-empty 'fakeregfile_128x64' --out $(LANE)/6_final.gds

$(call stamp,$(LANE)/stamps/gds.sha,flow/gds.py,$(LANE_GDS_COMMAND))
$(LANE)/6_final.gds: $(LANE)/6_final.def $(LANE)/stamps/gds.sha
	@echo "gds: $(LANE_LOGS)/gds.log"
	@$(LANE_GDS_COMMAND) > $(LANE_LOGS)/gds.log 2>&1 \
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

$(call lane_stamp,abstract_lef,$(LANE_VIEW_SOURCE),abstract.tcl)
$(LANE)/abstract/ifec_lane.lef: $(LANE_VIEW_SOURCE) $(LANE)/stamps/abstract_lef.sha
	@mkdir -p $(LANE)/abstract
	$(call lane_step,abstract_lef,$<,abstract.tcl)

# the timing view of one corner
lane_view_command = $(LANE_ENV) LIBS="$(LIBS_$(1))" LANE_INPUT=$(LANE_VIEW_SOURCE) LANE_STEP=abstract_$(1) LANE_CORNER=$(1) \
  LANE_TIMING_VIEW=1 LANE_CLOCK_TREE=1 LANE_SPEF=$(LANE_VIEW_SPEF) $(PNR) $(LANE_SCRIPTS)/abstract.tcl

$(foreach corner,SS TT FF,$(call stamp,$(LANE)/stamps/abstract_$(corner).sha,$(sort $(LANE_SDC) $(LANE_SCRIPTS)/abstract.tcl \
  $(LANE_SCRIPTS)/load.tcl flow/reports.tcl $(PNR_HOOKS) $(LANE_GRADE_SOURCES)),$(call lane_view_command,$(corner))))
$(LANE)/abstract/ifec_lane_%.lib: $(LANE_VIEW_SOURCE) $(LANE_VIEW_SPEF) $(LANE)/stamps/abstract_%.sha
	@mkdir -p $(LANE)/abstract $(LANE_LOGS)
	@echo "abstract_$*: $(LANE_LOGS)/abstract_$*.log"
	@$(call lane_view_command,$*) > $(LANE_LOGS)/abstract_$*.log 2>&1 \
	  || { tail -n 30 $(LANE_LOGS)/abstract_$*.log; exit 1; }

# picture
LANE_PICTURE_DEF ?= $(LANE)/3_2_place.def
LANE_PICTURE_WIDTH ?= 3000
LANE_PICTURE ?= $(LANE)/pictures/$(basename $(notdir $(LANE_PICTURE_DEF))).png
lane-picture:
	@test -f $(LANE_PICTURE_DEF) || { echo "$(LANE_PICTURE_DEF) is not built"; exit 1; }
	@mkdir -p $(dir $(LANE_PICTURE))
	LANE_DEF=$(LANE_PICTURE_DEF) LANE_IMAGE=$(LANE_PICTURE) LANE_IMAGE_WIDTH=$(LANE_PICTURE_WIDTH) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) \
	  $(DRAW) $(LANE_SCRIPTS)/picture.tcl > $(LANE_LOGS)/picture.log 2>&1 || { tail -n 20 $(LANE_LOGS)/picture.log; exit 1; }

lane-clean:
	rm -rf $(LANE)

# a DEF beside every database
$(LANE)/%.def: $(LANE)/%.odb
	@test -f $@ || { echo "$@ is written by the step that writes $<"; exit 1; }
