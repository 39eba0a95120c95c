HANDOFF = $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded

# abstract of the top, for the chip's floorplan
TOP_LEF = $(TOP)/abstract/ifec_top.lef

.PHONY: top-abstract
top-abstract: $(TOP_LEF)

$(call top_stamp,abstract_lef,$(TOP)/6_final.odb,abstract.tcl)
$(TOP_LEF): $(TOP)/6_final.odb $(TOP)/stamps/abstract_lef.sha
	@mkdir -p $(TOP)/abstract
	$(call top_step,abstract_lef,$<,abstract.tcl)

# views of both levels, their manifest, and the checks of the views against each other; the spare lists of
# both levels are joined into one
HANDOFF_VIEWS = \
  ifec_lane:gds:-:$(LANE)/6_final.gds \
  ifec_lane:lef:-:$(LANE)/abstract/ifec_lane.lef \
  $(foreach corner,SS TT FF,ifec_lane:lib:$(corner):$(LANE)/abstract/ifec_lane_$(corner).lib) \
  ifec_lane:netlist:-:$(LANE)/6_final.v \
  ifec_lane:spef:-:$(LANE)/6_final.spef \
  $(foreach mode,func shift,ifec_lane:sdc:$(mode):$(LANE_SDC)) \
  ifec_top:gds:-:$(TOP)/6_final.gds \
  ifec_top:lef:-:$(TOP_LEF) \
  ifec_top:netlist:-:$(TOP)/6_final.v \
  $(foreach corner,slow fast,ifec_top:spef:$(corner):$(TOP)/6_final.$(corner).spef) \
  $(foreach mode,func shift,ifec_top:sdc:$(mode):$(TOP_SDC)) \
  ifec_lane:spares:-:$(SPARE_LISTS)/ifec_lane.tsv \
  ifec_top:spares:-:$(SPARE_LISTS)/ifec_top.tsv

.PHONY: handoff
handoff: lane-gds lane-abstract top-gds top-abstract lane-spares top-spares
	$(MAKE) views-check views-cases
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/gather_views.py --out $(HANDOFF) --run "$(HANDOFF_RUN)" $(addprefix --view ,$(HANDOFF_VIEWS))
	@cat $(HANDOFF)/manifest.txt

# The check reads the lane's LEF, DEF and Liberty and the top's DEF, GDS and LEF. The cases are damaged copies of
# the same views, on each of which it must fail at the item named in the case, and the undamaged set must pass.
VIEWS_LANE_LEF ?= $(LANE)/abstract/ifec_lane.lef
VIEWS_LANE_DEF ?= $(LANE)/6_final.def
VIEWS_LANE_LIBS ?= $(foreach corner,SS TT FF,$(LANE)/abstract/ifec_lane_$(corner).lib)
VIEWS_TOP_DEF ?= $(TOP)/6_final.def
VIEWS_TOP_GDS ?= $(TOP)/6_final.gds
VIEWS_TOP_LEF ?= $(TOP_LEF)
VIEWS_CASES ?= $(BUILD)/views_cases/handoff

.PHONY: views-check views-cases views-snippets
views-check:
	$(PYTHON) scripts/check_views.py --lane-lef $(VIEWS_LANE_LEF) --lane-def $(VIEWS_LANE_DEF) \
	  --lane-lib $(VIEWS_LANE_LIBS) --top-def $(VIEWS_TOP_DEF) --top-gds $(VIEWS_TOP_GDS) \
	  $(if $(VIEWS_TOP_LEF),--top-lef $(VIEWS_TOP_LEF))

views-cases:
	$(PYTHON) tests/cases/make_views_cases.py --lane-lef $(VIEWS_LANE_LEF) --lane-def $(VIEWS_LANE_DEF) \
	  --lane-lib $(VIEWS_LANE_LIBS) --top-def $(VIEWS_TOP_DEF) $(if $(VIEWS_TOP_GDS),--top-gds $(VIEWS_TOP_GDS)) \
	  $(if $(VIEWS_TOP_LEF),--top-lef $(VIEWS_TOP_LEF)) --out $(VIEWS_CASES)
	@$(PYTHON) scripts/check_views.py $$(cat $(VIEWS_CASES)/good/arguments) > $(VIEWS_CASES)/good/check.log \
	  || { cat $(VIEWS_CASES)/good/check.log; echo "views-cases: the undamaged views fail"; exit 1; }
	@echo "views-cases: good passes"
	@for case in $(VIEWS_CASES)/*/expected; do \
	  folder=$$(dirname $$case); name=$$(basename $$folder); \
	  if $(PYTHON) scripts/check_views.py $$(cat $$folder/arguments) > $$folder/check.log; then \
	    echo "views-cases: the check passed the damaged case $$name"; exit 1; \
	  fi; \
	  grep -qF "FAIL  $$(cat $$case): " $$folder/check.log \
	    || { cat $$folder/check.log; echo "views-cases: $$name did not fail at '$$(cat $$case)'"; exit 1; }; \
	  echo "views-cases: $$name fails at '$$(cat $$case)'"; \
	done

# the same on the hand-written views in tests/cases/views, with a small top GDS drawn from their DEF
views-snippets:
	$(MAKE) views-cases VIEWS_LANE_LEF=tests/cases/views/ifec_lane.lef VIEWS_LANE_DEF=tests/cases/views/ifec_lane.def \
	  VIEWS_LANE_LIBS=tests/cases/views/ifec_lane_TT.lib VIEWS_TOP_DEF=tests/cases/views/ifec_top.def VIEWS_TOP_GDS= \
	  VIEWS_TOP_LEF=tests/cases/views/ifec_top.lef VIEWS_CASES=$(BUILD)/views_cases/snippets

# Pin map of the top, committed with the run that made its DEF. Every top floorplan reads the map, so a new
# header alone redoes each top layout from its floorplan; make dropin-1600 compares the pins without writing.
PIN_MAP_DEF ?= $(TOP)/6_final.def
PIN_MAP_RUN ?= $(HANDOFF_RUN)

.PHONY: pin-map
pin-map:
	$(PYTHON) scripts/pin_map.py --def $(PIN_MAP_DEF) --run "$(PIN_MAP_RUN)" --out doc/pin_map.csv \
	  --summary $(BUILD)/pin_map_summary.rst
	@cat $(BUILD)/pin_map_summary.rst
