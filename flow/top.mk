TOP = $(BUILD)/ifec_top
TOP_LOGS = $(TOP)/logs
TOP_FILES ?= rtl/lane.f rtl/top.f
TOP_SDC = constraints/ifec_top.sdc
TOP_SCRIPTS = flow/top
TOP_SOURCES = $(if $(wildcard $(TOP_FILES)),$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(wildcard $(TOP_FILES))))
TOP_SLVT_MAX = 32

# the lane as the top sees it
LANE_ABSTRACT ?= $(BUILD)/ifec_lane/abstract
LANE_LEF = $(LANE_ABSTRACT)/ifec_lane.lef
LANE_LIB_SS = $(LANE_ABSTRACT)/ifec_lane_SS.lib
LANE_LIB_FF = $(LANE_ABSTRACT)/ifec_lane_FF.lib

# Every step of the top reads the lane's views, so each stamp holds their content. They are built first (an
# order-only prerequisite of the stamp), and their dates redo nothing.
TOP_VIEWS = $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF)

# the router's own options
TOP_HOOKS ?= tools/top_hooks.tcl

# what every layout step is given
TOP_ENV = TOP_DIR=$(TOP) TOP_SDC=$(TOP_SDC) SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) TOP_HOOKS=$(TOP_HOOKS) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LANE_LEF=$(LANE_LEF) RC_TCL=$(RC_TCL) \
  LIBS_SLOW="$(LIBS_SS) $(LANE_LIB_SS)" LIBS_FAST="$(LIBS_FF) $(LANE_LIB_FF)"

# one step: a log, and its tail on failure; steps behind the clock tree add TOP_CLOCK_TREE=1
define top_step
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	@echo "$(1): $(TOP_LOGS)/$(1).log"
	@$(call top_command,$(1),$(2),$(3),$(4)) > $(TOP_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/$(1).log; exit 1; }
endef
# its command line, which its stamp also holds
top_command = $(TOP_ENV) $(4) TOP_INPUT=$(2) TOP_STEP=$(1) $(PNR) $(TOP_SCRIPTS)/$(3)

# its stamp (flow/stamps.mk): step, input, script, more environment, the other sources it reads
# A speed grade names in TOP_GRADE_SOURCES the further files that its scripts read.
TOP_GRADE_SOURCES ?=
top_stamp = $(call stamp,$(TOP)/stamps/$(1).sha,$(sort $(TOP_SCRIPTS)/$(3) $(TOP_SCRIPTS)/load.tcl flow/reports.tcl $(TOP_SDC) $(TOP_HOOKS) $(TOP_VIEWS) $(5) $(TOP_GRADE_SOURCES)),$(call top_command,$(1),$(2),$(3),$(4)))$(eval \
  $(TOP)/stamps/$(1).sha: | $(TOP_VIEWS))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-recover top-final top-gds top-check top-early top-picture top-clean

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-recover: $(TOP)/5_3_recover.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# synthesis
# The lane's sources give its ports, and it stays a box timed by its slow view. The reset synchroniser keeps its
# border, so that its test bypass stays a plain multiplexer that the crossing check can follow: merged with the
# logic behind it, it left core_rst_n reaching 1,799 registers in the check's eyes.
$(call stamp,$(TOP)/stamps/sources.sha,$(TOP_FILES),cat $(TOP_FILES))
$(TOP)/sources.f: $(TOP)/stamps/sources.sha
	@mkdir -p $(TOP)
	cat $(TOP_FILES) > $@

TOP_SYNTH_COMMAND = $(SYNTH_RUN) -top ifec_top -files $(TOP)/sources.f -blackbox ifec_lane -keep_modules reset_sync \
  -sdc $(TOP_SDC) -netlist $(TOP)/1_synth.v -reports $(TOP)/reports/synth -libs "$(LIBS_SS)" -macro_libs $(LANE_LIB_SS) \
  -lefs "$(TECH_LEF) $(CELL_LEFS) $(LANE_LEF)" -rc $(RC_TCL) -slvt_max $(TOP_SLVT_MAX)

# A speed grade may start from another build's synthesised netlist, named by TOP_SYNTH_FROM, in place of a
# synthesis of its own.
TOP_SYNTH_FROM ?=
ifeq ($(TOP_SYNTH_FROM),)
$(call stamp,$(TOP)/stamps/1_synth.sha,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) $(LANE_LIB_SS) $(LANE_LEF),$(TOP_SYNTH_COMMAND))
$(TOP)/stamps/1_synth.sha: | $(LANE_LIB_SS) $(LANE_LEF)
$(TOP)/1_synth.v: $(TOP)/sources.f $(TOP)/stamps/1_synth.sha
	@mkdir -p $(TOP_LOGS) $(TOP)/reports/synth
	@echo "1_synth: $(TOP_LOGS)/1_synth.log"
	@$(TOP_SYNTH_COMMAND) > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/1_synth.log; exit 1; }
	@cat $(TOP)/reports/synth/threshold.txt
else
$(call stamp,$(TOP)/stamps/1_synth.sha,$(TOP_SYNTH_FROM),cp $(TOP_SYNTH_FROM))
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.sha
	@mkdir -p $(TOP)
	cp $(TOP_SYNTH_FROM) $@
endif

# floorplan, scan flops and grid; the spine's pins come from the pin map
$(call top_stamp,2_1_floorplan,$(TOP)/1_synth.v,floorplan.tcl,,$(TOP_SCRIPTS)/load.tcl $(TOP_SDC) doc/pin_map.csv)
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TOP)/stamps/2_1_floorplan.sha
	$(call top_step,2_1_floorplan,$<,floorplan.tcl)

$(call top_stamp,2_2_scan,$(TOP)/2_1_floorplan.odb,scan.tcl,,)
$(TOP)/2_2_scan.odb: $(TOP)/2_1_floorplan.odb $(TOP)/stamps/2_2_scan.sha
	$(call top_step,2_2_scan,$<,scan.tcl)

$(call top_stamp,2_3_pdn,$(TOP)/2_2_scan.odb,pdn.tcl,,)
$(TOP)/2_3_pdn.odb: $(TOP)/2_2_scan.odb $(TOP)/stamps/2_3_pdn.sha
	$(call top_step,2_3_pdn,$<,pdn.tcl)

# chains stitched by place, then placement
$(call top_stamp,3_1_stitch,$(TOP)/2_3_pdn.odb,stitch.tcl,,flow/scan_chains.tcl)
$(TOP)/3_1_stitch.odb: $(TOP)/2_3_pdn.odb $(TOP)/stamps/3_1_stitch.sha
	$(call top_step,3_1_stitch,$<,stitch.tcl)

$(call top_stamp,3_place,$(TOP)/3_1_stitch.odb,place.tcl,,$(TOP_HOOKS) flow/spares.tcl $(TOP_SCRIPTS)/spare_mix.txt)
$(TOP)/3_place.odb: $(TOP)/3_1_stitch.odb $(TOP)/stamps/3_place.sha
	$(call top_step,3_place,$<,place.tcl)

# clock trees, then repair against the propagated clocks
$(call top_stamp,4_cts,$(TOP)/3_place.odb,cts.tcl,TOP_CLOCK_TREE=0,$(TOP_SCRIPTS)/clock_lanes.tcl $(TOP_HOOKS))
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP)/stamps/4_cts.sha
	$(call top_step,4_cts,$<,cts.tcl,TOP_CLOCK_TREE=0)

# global routing with repair, then the router
$(call top_stamp,5_1_grt,$(TOP)/4_cts.odb,grt.tcl,TOP_CLOCK_TREE=1,$(TOP_SCRIPTS)/clock_lanes.tcl $(TOP_HOOKS))
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(TOP)/stamps/5_1_grt.sha
	$(call top_step,5_1_grt,$<,grt.tcl,TOP_CLOCK_TREE=1)

$(call top_stamp,5_2_route,$(TOP)/5_1_grt.odb,route.tcl,TOP_CLOCK_TREE=1,$(TOP_HOOKS))
$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(TOP)/stamps/5_2_route.sha
	$(call top_step,5_2_route,$<,route.tcl,TOP_CLOCK_TREE=1)
	@cat $(TOP)/reports/5_2_route.violations.txt

# recovery on the routed database: hold buffers that paths no longer need go, and only touched nets are routed
# again
$(call top_stamp,5_3_recover,$(TOP)/5_2_route.odb,recover.tcl,TOP_CLOCK_TREE=1,$(TOP_HOOKS) flow/recover.tcl)
$(TOP)/5_3_recover.odb: $(TOP)/5_2_route.odb $(TOP)/stamps/5_3_recover.sha
	$(call top_step,5_3_recover,$<,recover.tcl,TOP_CLOCK_TREE=1)
	@cat $(TOP)/reports/5_3_recover.violations.txt

# fill, netlist and parasitics at both corners
$(call top_stamp,6_final,$(TOP)/5_3_recover.odb,final.tcl,TOP_CLOCK_TREE=1,$(TOP_SCRIPTS)/clock_lanes.tcl $(TOP_HOOKS))
$(TOP)/6_final.odb: $(TOP)/5_3_recover.odb $(TOP)/stamps/6_final.sha
	$(call top_step,6_final,$<,final.tcl,TOP_CLOCK_TREE=1)

# GDS: the top streamed from its DEF, with the kit's cells and the lane's own GDS
LANE_GDS ?= $(BUILD)/ifec_lane/6_final.gds

TOP_GDS_COMMAND = $(PYTHON) flow/gds.py --def $(TOP)/6_final.def --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(LANE_LEF) --gds $(CELL_GDS) $(LANE_GDS) --allow-empty 'fake.*' --out $(TOP)/6_final.gds

$(call stamp,$(TOP)/stamps/gds.sha,flow/gds.py $(LANE_GDS),$(TOP_GDS_COMMAND))
$(TOP)/stamps/gds.sha: | $(LANE_GDS)
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/stamps/gds.sha
	@echo "6_final.gds: $(TOP_LOGS)/6_final_gds.log"
	@$(TOP_GDS_COMMAND) > $(TOP_LOGS)/6_final_gds.log 2>&1 || { tail -n 30 $(TOP_LOGS)/6_final_gds.log; exit 1; }

# own floorplan check
TOP_CHECKED ?= $(TOP)/3_place.odb
top-check:
	@echo "check_top_floorplan: $(TOP_CHECKED)"
	@$(TOP_ENV) TOP_INPUT=$(TOP_CHECKED) $(PNR) scripts/check_top_floorplan.tcl

# sign-off's early check
top-early: $(TOP)/3_place.def
	$(SIGNOFF) run signoff/ifec_top.toml --early $(TOP)/3_place.def

# picture
TOP_PICTURE_DEF ?= $(TOP)/3_place.def
TOP_PICTURE ?= $(TOP)/pictures/$(basename $(notdir $(TOP_PICTURE_DEF))).png
top-picture:
	@test -f $(TOP_PICTURE_DEF) || { echo "$(TOP_PICTURE_DEF) is not built"; exit 1; }
	@mkdir -p $(dir $(TOP_PICTURE))
	TOP_DEF=$(TOP_PICTURE_DEF) TOP_IMAGE=$(TOP_PICTURE) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LANE_LEF=$(LANE_LEF) \
	  $(DRAW) $(TOP_SCRIPTS)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -n 20 $(TOP_LOGS)/picture.log; exit 1; }

top-clean:
	rm -rf $(TOP)

# a DEF beside every database
$(TOP)/%.def: $(TOP)/%.odb
	@test -f $@ || { echo "$@ is written by the step that writes $<"; exit 1; }
