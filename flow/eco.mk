# Revision 2 of the top as a metal-only change on revision 1's final database, with flow/eco_checks.mk. The
# Makefile no longer includes either file, since the top is laid out from RTL that holds revision 2; they run at
# commit d4effdf, where make applies the patches in eco/ to copies under $(ECO_SOURCES).
ECO_SOURCES = $(BUILD)/eco1
ECO_TOP = $(BUILD)/ifec_top_eco1
ECO_FILES = rtl/lane.f $(ECO_SOURCES)/top.f

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO_SOURCES)/rtl/register_bank.sv $(ECO_SOURCES)/tb/ifec_top_tb.sv $(ECO_SOURCES)/tb/reset_x_tb.sv \
  $(ECO_SOURCES)/top.f

$(ECO_SOURCES)/rtl/register_bank.sv: rtl/register_bank.sv eco/register_bank.patch
	@mkdir -p $(@D)
	patch -s -o - rtl/register_bank.sv eco/register_bank.patch > $@

$(ECO_SOURCES)/tb/ifec_top_tb.sv: tb/ifec_top_tb.sv eco/ifec_top_tb.patch
	@mkdir -p $(@D)
	patch -s -o - tb/ifec_top_tb.sv eco/ifec_top_tb.patch > $@

$(ECO_SOURCES)/tb/reset_x_tb.sv: tb/reset_x_tb.sv eco/reset_x_tb.patch
	@mkdir -p $(@D)
	patch -s -o - tb/reset_x_tb.sv eco/reset_x_tb.patch > $@

$(ECO_SOURCES)/top.f: rtl/top.f
	@mkdir -p $(@D)
	sed -e 's@^rtl/register_bank.sv$$@$(ECO_SOURCES)/rtl/register_bank.sv@' rtl/top.f > $@
	@grep -q '^$(ECO_SOURCES)/rtl/register_bank.sv$$' $@ || { echo "$@: register_bank.sv not replaced"; exit 1; }

# the patched RTL synthesised as revision 1's was, for the sign-off's equivalence
eco1-synth: eco1-sources
	$(MAKE) top-synth TOP=$(ECO_TOP) TOP_FILES="$(ECO_FILES)"

include flow/eco_checks.mk

# revision 2's layout: the patch in spare cells rewires revision 1's final DEF, the router lays only the new
# nets and branches below M6 with every other net held, and the branches are spliced back
ECO_PATCH = eco/revision2.txt
ECO_START = $(TOP)/6_final.def
ECO_LAYERS = M2-M5
ECO_LOGS = $(ECO_TOP)/logs
ECO_ENV = ECO_DIR=$(ECO_TOP) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LANE_LEF=$(LANE_LEF) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: eco1-layout eco1-gds

eco1-layout: $(ECO_TOP)/6_final.odb
eco1-gds: $(ECO_TOP)/6_final.gds

ECO_PREPARE_COMMAND = $(PYTHON) scripts/eco_routing.py prepare --def $(ECO_START) --patch $(ECO_PATCH) \
  --tech $(TECH_LEF) --lef $(CELL_LEFS) $(LANE_LEF) --patched $(ECO_TOP)/eco_1_patched.def \
  --scratch $(ECO_TOP)/eco_1_scratch.def --report $(ECO_TOP)/eco_1_changes.json

$(call stamp,$(ECO_TOP)/stamps/eco_1_prepare.sha,$(ECO_START) $(ECO_PATCH) scripts/eco_routing.py scripts/lefdef.py $(LANE_LEF),$(ECO_PREPARE_COMMAND))
$(ECO_TOP)/eco_1_patched.def: $(ECO_START) $(ECO_TOP)/stamps/eco_1_prepare.sha
	@mkdir -p $(ECO_LOGS)
	@echo "eco_1_prepare: $(ECO_LOGS)/eco_1_prepare.log"
	@$(ECO_PREPARE_COMMAND) > $(ECO_LOGS)/eco_1_prepare.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_1_prepare.log; exit 1; }
	@cat $(ECO_LOGS)/eco_1_prepare.log

ECO_ROUTE_COMMAND = $(ECO_ENV) ECO_INPUT=$(ECO_TOP)/eco_1_scratch.def ECO_LAYERS=$(ECO_LAYERS) \
  ECO_OUTPUT=$(ECO_TOP)/eco_2_routed.def $(PNR) flow/eco/route.tcl

$(call stamp,$(ECO_TOP)/stamps/eco_2_route.sha,flow/eco/route.tcl $(ECO_TOP)/eco_1_scratch.def,$(ECO_ROUTE_COMMAND))
$(ECO_TOP)/eco_2_routed.def: $(ECO_TOP)/eco_1_patched.def $(ECO_TOP)/stamps/eco_2_route.sha
	@echo "eco_2_route: $(ECO_LOGS)/eco_2_route.log"
	@$(ECO_ROUTE_COMMAND) > $(ECO_LOGS)/eco_2_route.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_2_route.log; exit 1; }

ECO_SPLICE_COMMAND = $(PYTHON) scripts/eco_routing.py splice --patched $(ECO_TOP)/eco_1_patched.def \
  --routed $(ECO_TOP)/eco_2_routed.def --report $(ECO_TOP)/eco_1_changes.json --tech $(TECH_LEF) \
  --out $(ECO_TOP)/eco_3_spliced.def

# The router's own check of the spliced wiring, with every net as it is, must find nothing, since the scratch
# layout showed each branch's own net as another's.
ECO_CHECK_COMMAND = $(ECO_ENV) ECO_INPUT=$(ECO_TOP)/eco_3_spliced.def TOP_HOOKS=$(TOP_HOOKS) $(PNR) flow/eco/check.tcl

$(ECO_TOP)/eco_3_spliced.def: $(ECO_TOP)/eco_2_routed.def
	@echo "eco_3_splice: $(ECO_LOGS)/eco_3_splice.log"
	@$(ECO_SPLICE_COMMAND) > $(ECO_LOGS)/eco_3_splice.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_3_splice.log; exit 1; }
	@$(ECO_CHECK_COMMAND) >> $(ECO_LOGS)/eco_3_splice.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_3_splice.log; rm -f $@; exit 1; }
	@grep "^route check:" $(ECO_LOGS)/eco_3_splice.log

ECO_FINAL_COMMAND = $(ECO_ENV) ECO_INPUT=$(ECO_TOP)/eco_3_spliced.def TOP_SDC=$(TOP_SDC) TOP_HOOKS=$(TOP_HOOKS) \
  RC_TCL=$(RC_TCL) LIBS_SLOW="$(LIBS_SS) $(LANE_LIB_SS)" LIBS_FAST="$(LIBS_FF) $(LANE_LIB_FF)" $(PNR) flow/eco/final.tcl

$(call stamp,$(ECO_TOP)/stamps/6_final.sha,flow/eco/final.tcl flow/reports.tcl $(TOP_SDC) $(TOP_HOOKS) $(TOP_VIEWS) $(ECO_TOP)/eco_3_spliced.def,$(ECO_FINAL_COMMAND))
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/eco_3_spliced.def $(ECO_TOP)/stamps/6_final.sha
	@echo "6_final: $(ECO_LOGS)/6_final.log"
	@$(ECO_FINAL_COMMAND) > $(ECO_LOGS)/6_final.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_final.log; exit 1; }
	@cat $(ECO_TOP)/reports/6_final.slack.txt

# GDS: revision 2's top with the kit's cells and the lane's own GDS, as for revision 1
ECO_GDS_COMMAND = $(PYTHON) flow/gds.py --def $(ECO_TOP)/6_final.def --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(LANE_LEF) --gds $(CELL_GDS) $(LANE_GDS) --allow-empty 'fake.*' --out $(ECO_TOP)/6_final.gds

$(call stamp,$(ECO_TOP)/stamps/gds.sha,flow/gds.py $(LANE_GDS),$(ECO_GDS_COMMAND))
$(ECO_TOP)/stamps/gds.sha: | $(LANE_GDS)
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_TOP)/stamps/gds.sha
	@echo "6_final.gds: $(ECO_LOGS)/6_final_gds.log"
	@$(ECO_GDS_COMMAND) > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_final_gds.log; exit 1; }

# hand-off views of revision 2: its top's GDS (with the lanes), netlist and SPEF, the lane's views and the SDC as
# for revision 1, and the spare list with the taken cells; the top's LEF stays revision 1's, and an abstract
# written from revision 2 must hold the same pins and obstructions (in another pin order, since that
# database is read from DEF)
ECO_HANDOFF = $(BUILD)/handoff_eco1
ECO_ABSTRACT = $(ECO_TOP)/abstract/ifec_top.lef
ECO_ABSTRACT_COMMAND = $(TOP_ENV) TOP_DIR=$(ECO_TOP) TOP_INPUT=$(ECO_TOP)/6_final.odb TOP_STEP=abstract_lef \
  $(PNR) $(TOP_SCRIPTS)/abstract.tcl

ECO_HANDOFF_VIEWS = $(filter ifec_lane:% ifec_top:lef:% ifec_top:sdc:%,$(HANDOFF_VIEWS)) \
  ifec_top:gds:-:$(ECO_TOP)/6_final.gds \
  ifec_top:netlist:-:$(ECO_TOP)/6_final.v \
  $(foreach corner,slow fast,ifec_top:spef:$(corner):$(ECO_TOP)/6_final.$(corner).spef) \
  ifec_top:spares:-:$(ECO1_SPARE_LIST)

.PHONY: handoff-eco1
handoff-eco1: eco1-gds lane-gds lane-abstract top-abstract lane-spares eco1-spares
	@mkdir -p $(ECO_TOP)/abstract $(ECO_LOGS)
	@$(ECO_ABSTRACT_COMMAND) > $(ECO_LOGS)/abstract_lef.log 2>&1 || { tail -n 20 $(ECO_LOGS)/abstract_lef.log; exit 1; }
	$(PYTHON) scripts/same_abstract.py $(TOP_LEF) $(ECO_ABSTRACT)
	$(MAKE) views-check views-cases VIEWS_TOP_DEF=$(ECO_TOP)/6_final.def VIEWS_TOP_GDS=$(ECO_TOP)/6_final.gds \
	  VIEWS_CASES=$(BUILD)/views_cases/handoff_eco1
	rm -rf $(ECO_HANDOFF)
	$(PYTHON) scripts/gather_views.py --out $(ECO_HANDOFF) --run "$(HANDOFF_RUN)" $(addprefix --view ,$(ECO_HANDOFF_VIEWS))
	@cat $(ECO_HANDOFF)/manifest.txt
