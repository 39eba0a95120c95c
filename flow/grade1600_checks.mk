# The project's own checks on speed grade 1600. Each runs the release's target or script with its inputs pointed
# at the grade's folders and writes into folders of its own. Apart from the hand-off, none of them remakes a
# layout, and a missing input fails.

# the grade's final views
LANE_1600_NETLIST = $(LANE_1600)/6_final.v
LANE_1600_SPEF = $(LANE_1600)/6_final.spef
LANE_1600_DB = $(LANE_1600)/6_final.odb
LANE_1600_PLACED_DEF = $(LANE_1600)/3_2_place.def
LANE_1600_DEF = $(LANE_1600)/6_final.def
LANE_1600_GDS = $(LANE_1600)/6_final.gds
LANE_1600_LEF = $(LANE_1600)/abstract/ifec_lane.lef
LANE_1600_LIBS = $(foreach corner,SS FF,$(LANE_1600)/abstract/ifec_lane_$(corner).lib)
TOP_1600_NETLIST = $(TOP_1600)/6_final.v
TOP_1600_SPEF_SS = $(TOP_1600)/6_final.slow.spef
TOP_1600_SPEF_FF = $(TOP_1600)/6_final.fast.spef
TOP_1600_DB = $(TOP_1600)/6_final.odb
TOP_1600_PLACED_DEF = $(TOP_1600)/3_place.def
TOP_1600_DEF = $(TOP_1600)/6_final.def
TOP_1600_GDS = $(TOP_1600)/6_final.gds
TOP_1600_LEF = $(TOP_1600)/abstract/ifec_top.lef

# the grade's sign-off runs
SIGNOFF_LANE_1600 ?= $(BUILD)/signoff/ifec_lane_1600
SIGNOFF_TOP_1600 ?= $(BUILD)/signoff/ifec_top_1600

# every input present, or the target fails
inputs_1600 = @for input in $(1); do test -f $$input || { echo "$@: $$input is missing"; exit 1; }; done

.PHONY: checks-1600 flat-1600 targets-1600 equiv-1600 scan-sim-1600 xsim-1600 wells-1600 spares-1600 readings-1600 \
  power-1600 dropin-1600 handoff-1600

checks-1600:
	$(MAKE) -j1 equiv-1600 scan-sim-1600 xsim-1600 flat-1600 spares-1600 wells-1600 dropin-1600 readings-1600 \
	  power-1600 slvt-cones-1600 targets-1600

# flat timing of the grade's top with its own lanes, under keys of its own in signoff/pending
FLAT_1600 ?= $(BUILD)/flat_1600
FLAT_1600_SDC = constraints/ifec_top_1600.sdc
FLAT_1600_SUMMARIES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_1600)/$(mode)_$(corner).summary))

flat-1600: THREADS = $(FLAT_THREADS)
flat-1600: FLAT_SDC = $(FLAT_1600_SDC)
flat-1600:
	$(call inputs_1600,$(LANE_1600_NETLIST) $(TOP_1600_NETLIST) $(LANE_1600_SPEF) $(TOP_1600_SPEF_SS) $(TOP_1600_SPEF_FF))
	@rm -f $(FLAT_1600_SUMMARIES)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(LANE_1600_NETLIST),$(TOP_1600_NETLIST),$(LANE_1600_SPEF),$(TOP_1600_SPEF_$(corner)),$(FLAT_1600),flat-1600)))
	$(PYTHON) scripts/check_flat.py --prefix flat-1600 $(FLAT_1600_SUMMARIES)

# targets that the sign-off does not measure, with the grade's throughput goal and the release's hold-buffer limits
TARGETS_1600_THROUGHPUT = 255.9
TARGETS_1600_HOLD = 1400 100
BENCH_1600 ?= $(SIGNOFF_TOP_1600)/report.json $(SIGNOFF_LANE_1600)/report.json

targets-1600:
	$(PYTHON) scripts/check_targets.py --lane-placed-def $(LANE_1600_PLACED_DEF) --lane-def $(LANE_1600_DEF) \
	  --top-def $(TOP_1600_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LANE_1600_LEF) \
	  --lane-spare-mix $(LANE_SCRIPTS)/spare_mix.txt --top-spare-mix $(TOP_SCRIPTS)/spare_mix.txt \
	  --lane-netlist $(LANE_1600_NETLIST) --top-netlist $(TOP_1600_NETLIST) \
	  --flat $(FLAT_1600_SUMMARIES) --prefix flat-1600 --bench $(BENCH_1600) \
	  --throughput-min $(TARGETS_1600_THROUGHPUT) --hold-max $(TARGETS_1600_HOLD)

# equivalence of both levels with the RTL
# The grade's lane starts from the release's synthesised netlist, so the release's synthesis stages guide its
# proof. They belong to that netlist alone, hence the comparison first.
EQUIV_1600 ?= $(BUILD)/equiv_1600

equiv-1600:
	$(call inputs_1600,$(LANE_1600_NETLIST) $(TOP_1600_NETLIST) $(LANE_1600)/1_synth.v $(LANE)/stages/hints.lec)
	@cmp -s $(LANE)/1_synth.v $(LANE_1600)/1_synth.v \
	  || { echo "$@: $(LANE_1600)/1_synth.v differs from $(LANE)/1_synth.v, whose stages guide the proof"; exit 1; }
	$(MAKE) lane-equiv LANE_EQUIV_NETLIST=$(LANE_1600_NETLIST) LANE_EQUIV_HINTS=$(LANE)/stages EQUIV_DIR=$(EQUIV_1600)
	$(MAKE) top-equiv TOP_EQUIV_NETLIST=$(TOP_1600_NETLIST) EQUIV_DIR=$(EQUIV_1600)

# scan shift through every chain
SCANSIM_1600 ?= $(BUILD)/scansim_1600

scan-sim-1600:
	$(call inputs_1600,$(LANE_1600_DB) $(TOP_1600_DB) $(LANE_1600_LEF))
	$(MAKE) lane-scan-sim SCANSIM=$(SCANSIM_1600) LANE_SCAN_DB=$(LANE_1600_DB) LANE_SCAN_NETLIST=
	$(MAKE) top-scan-sim SCANSIM=$(SCANSIM_1600) TOP_SCAN_DB=$(TOP_1600_DB) LANE_SCAN_DB=$(LANE_1600_DB) \
	  SCAN_LANE_LEF=$(LANE_1600_LEF) TOP_SCAN_NETLIST= LANE_SCAN_NETLIST=

# four-state reset on RTL and netlists
xsim-1600:
	$(call inputs_1600,$(LANE_1600_DB) $(TOP_1600_DB) $(LANE_1600_LEF))
	$(MAKE) lane-xsim lane-xsim-netlist SCANSIM=$(SCANSIM_1600) LANE_SCAN_DB=$(LANE_1600_DB) LANE_SCAN_NETLIST=
	$(MAKE) top-xsim top-xsim-netlist SCANSIM=$(SCANSIM_1600) TOP_SCAN_DB=$(TOP_1600_DB) LANE_SCAN_DB=$(LANE_1600_DB) \
	  SCAN_LANE_LEF=$(LANE_1600_LEF) TOP_SCAN_NETLIST= LANE_SCAN_NETLIST=

# n-well taps in the GDS of both levels
wells-1600:
	$(call inputs_1600,$(LANE_1600_GDS) $(TOP_1600_GDS))
	$(MAKE) $(LANE_1600_VARS) $(TOP_1600_VARS) wells

# spare groups of both levels, with the release's mix and reach; their lists go into the hand-off
SPARES_1600 ?= $(BUILD)/spares_1600
SPARES_1600_VARS = LANE_PLACED_DEF=$(LANE_1600_PLACED_DEF) LANE_FINAL_DEF=$(LANE_1600_DEF) \
  TOP_PLACED_DEF=$(TOP_1600_PLACED_DEF) TOP_FINAL_DEF=$(TOP_1600_DEF) SPARE_LISTS=$(SPARES_1600)

spares-1600:
	$(call inputs_1600,$(LANE_1600_PLACED_DEF) $(LANE_1600_DEF) $(TOP_1600_PLACED_DEF) $(TOP_1600_DEF) $(LANE_1600_LEF))
	$(MAKE) lane-spares top-spares $(SPARES_1600_VARS) LANE_VIEW_LEF=$(LANE_1600_LEF)

# the router's final reading of the grade's lane, with the grade's hooks, against the grade's sign-off
READINGS_1600_SIGNOFF = $(SIGNOFF_LANE_1600)/timing/func/SS/sta.tsv

readings-1600:
	$(call inputs_1600,$(READINGS_1600_SIGNOFF) $(LANE_1600_DB) $(LANE_1600_SPEF))
	$(MAKE) $(LANE_1600_VARS) lane-readings READINGS_SIGNOFF=$(READINGS_1600_SIGNOFF)

# power of each level by class, leakage included, from the grade's sign-off runs
POWER_1600_LANE_OUT ?= $(LANE_1600)/reports/power_split.txt
POWER_1600_TOP_OUT ?= $(TOP_1600)/reports/power_split.txt

power-1600:
	$(call inputs_1600,$(SIGNOFF_LANE_1600)/power/instances.tsv $(SIGNOFF_TOP_1600)/power/instances.tsv \
	  $(SIGNOFF_LANE_1600)/report.json $(SIGNOFF_TOP_1600)/report.json $(LANE_1600_DB) $(TOP_1600_DB) $(LANE_1600_LEF))
	$(MAKE) lane-power-split POWER_TABLE=$(SIGNOFF_LANE_1600)/power/instances.tsv POWER_DB=$(LANE_1600_DB) \
	  POWER_OUT=$(POWER_1600_LANE_OUT)
	$(MAKE) top-power-split TOP_POWER_RUN=$(SIGNOFF_TOP_1600) LANE_POWER_REPORT=$(SIGNOFF_LANE_1600)/report.json \
	  TOP_POWER_DB=$(TOP_1600_DB) TOP_POWER_OUT=$(POWER_1600_TOP_OUT) LANE_ABSTRACT=$(LANE_1600)/abstract

# Drop-in: the grade's lane and top pins against the 1,475 MHz grade's abstracts, obstructions free, and both
# tops' pins against the pin map. The 1,475 MHz lane and top are made first, since a run of the grade alone
# builds only what the grade reads of them; both top abstracts are then written from the final databases as
# they stand (make -o).
dropin-1600:
	$(MAKE) lane-abstract top-final
	$(call inputs_1600,$(LANE)/abstract/ifec_lane.lef $(LANE_1600_LEF) $(LANE_1600_LIBS) $(TOP)/6_final.odb \
	  $(TOP_1600_DB) $(TOP_1600_DEF))
	$(PYTHON) scripts/same_abstract.py --pins-only $(LANE)/abstract/ifec_lane.lef $(LANE_1600_LEF)
	$(MAKE) -o $(TOP)/6_final.odb top-abstract
	$(MAKE) $(TOP_1600_VARS) -o $(TOP_1600_DB) top-abstract
	$(PYTHON) scripts/same_abstract.py --pins-only $(TOP_LEF) $(TOP_1600_LEF)
	$(PYTHON) scripts/pin_map.py --def $(TOP)/6_final.def --compare doc/pin_map.csv
	$(PYTHON) scripts/pin_map.py --def $(TOP_1600_DEF) --compare doc/pin_map.csv

# Hand-off views of the grade beside the release's, made by the release's hand-off with both levels' grade
# settings. The views are made first and the drop-in compared before anything is gathered.
HANDOFF_1600 ?= $(BUILD)/handoff_1600
HANDOFF_1600_VARS = $(LANE_1600_VARS) $(TOP_1600_VARS) $(SPARES_1600_VARS) HANDOFF=$(HANDOFF_1600) \
  VIEWS_CASES=$(BUILD)/views_cases/handoff_1600

handoff-1600:
	$(MAKE) $(HANDOFF_1600_VARS) lane-gds lane-abstract top-gds top-abstract
	$(MAKE) dropin-1600
	$(MAKE) $(HANDOFF_1600_VARS) handoff
