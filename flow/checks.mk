FLAT = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_SDC = constraints/ifec_top.sdc
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

# final views of both levels
LANE_NETLIST ?= $(BUILD)/ifec_lane/6_final.v
LANE_SPEF ?= $(BUILD)/ifec_lane/6_final.spef
LANE_SPEF_SS ?= $(LANE_SPEF)
LANE_SPEF_FF ?= $(LANE_SPEF)
LANE_PLACED_DEF ?= $(BUILD)/ifec_lane/3_2_place.def
LANE_FINAL_DEF ?= $(BUILD)/ifec_lane/6_final.def
TOP_NETLIST ?= $(BUILD)/ifec_top/6_final.v
TOP_SPEF_SS ?= $(BUILD)/ifec_top/6_final.slow.spef
TOP_SPEF_FF ?= $(BUILD)/ifec_top/6_final.fast.spef
TOP_FINAL_DEF ?= $(BUILD)/ifec_top/6_final.def
# the lane's outline as the top placed it
LANE_VIEW_LEF ?= $(LANE_LEF)
BENCH_REPORTS ?= $(BUILD)/signoff/ifec_top/report.json $(BUILD)/signoff/ifec_lane/report.json

# databases behind the clock tree for the estimate
LANE_ESTIMATED ?= $(BUILD)/ifec_lane/4_cts.odb
TOP_ESTIMATED ?= $(BUILD)/ifec_top/4_cts.odb

# one session a mode and corner: mode, corner, lane netlist, top netlist, lane SPEF, top SPEF, folder, key prefix
define flat_session
	@mkdir -p $(7)/logs
	@echo "flat $(1) $(2): $(7)/logs/$(1)_$(2).log"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(LIBS_$(2))" SRAM_LIB=$(SRAM_LIB) LANE_NETLIST=$(3) TOP_NETLIST=$(4) \
	  LANE_SPEF=$(5) TOP_SPEF=$(6) TOP_SDC=$(FLAT_SDC) FLAT_OUT=$(7) FLAT_PREFIX=$(8) FLAT_HOOKS=$(FLAT_HOOKS) \
	  $(PNR) scripts/flat_timing.tcl > $(7)/logs/$(1)_$(2).log 2>&1 || { tail -n 20 $(7)/logs/$(1)_$(2).log; exit 1; }

endef

.PHONY: flat-timing flat-estimate targets
flat-timing flat-estimate: THREADS = $(FLAT_THREADS)

# flat timing on the final netlists and extracted parasitics
flat-timing:
	@for input in $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF_SS) $(LANE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF); do \
	  test -f $$input || { echo "flat-timing: $$input is missing (make flat-estimate times the databases behind the clock tree)"; exit 1; }; \
	done
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(LANE_NETLIST),$(TOP_NETLIST),$(LANE_SPEF_$(corner)),$(TOP_SPEF_$(corner)),$(FLAT),flat)))
	$(PYTHON) scripts/check_flat.py --prefix flat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).summary))

# The estimate times the databases with wires estimated from placement, for work before extraction. Its
# keys start with flat-estimate, so that signoff/pending never covers them.
flat-estimate:
	@mkdir -p $(FLAT)/estimate/logs
	@rm -f $(FLAT)/estimate/logs/ifec_lane.log $(FLAT)/estimate/logs/ifec_top.log
	@for level in lane top; do \
	  input=$$(test $$level = lane && echo $(LANE_ESTIMATED) || echo $(TOP_ESTIMATED)); \
	  echo "flat estimate ifec_$$level: $(FLAT)/estimate/logs/ifec_$$level.log"; \
	  for step in write check; do \
	    FLAT_STEP=$$step FLAT_INPUT=$$input FLAT_LIBS="$(LIBS_SS) $(SRAM_LIB)" FLAT_SDC=constraints/ifec_$$level.sdc \
	      RC_TCL=$(RC_TCL) FLAT_SPEF=$(FLAT)/estimate/ifec_$$level.spef FLAT_NETLIST=$(FLAT)/estimate/ifec_$$level.v \
	      $(PNR) scripts/flat_estimate.tcl >> $(FLAT)/estimate/logs/ifec_$$level.log 2>&1 \
	      || { tail -n 20 $(FLAT)/estimate/logs/ifec_$$level.log; exit 1; }; \
	  done; \
	done
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(FLAT)/estimate/ifec_lane.v,$(FLAT)/estimate/ifec_top.v,$(FLAT)/estimate/ifec_lane.spef,$(FLAT)/estimate/ifec_top.spef,$(FLAT)/estimate,flat-estimate)))
	$(PYTHON) scripts/check_flat.py --prefix flat-estimate $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/estimate/$(mode)_$(corner).summary))

# Hold buffers by class, with the clock skew of the paths that they serve. The final database is timed on its
# own extraction, and earlier ones (HOLD_INPUT) on placement estimates.
HOLD_INPUT ?= $(LANE)/6_final.odb
HOLD_SPEF ?= $(if $(filter %/6_final.odb,$(HOLD_INPUT)),$(LANE)/6_final.spef)
HOLD_DIR ?= $(LANE)/hold
HOLD_THREADS ?= 4

.PHONY: lane-hold-classes
lane-hold-classes: THREADS = $(HOLD_THREADS)
lane-hold-classes:
	@mkdir -p $(HOLD_DIR)
	@echo "hold classes: $(HOLD_DIR)/hold_classes.log"
	@$(LANE_ENV) LIBS="$(LIBS_SS)" $(LANE_TREE_ENV) LANE_DIR=$(HOLD_DIR) LANE_INPUT=$(HOLD_INPUT) LANE_STEP=hold_classes \
	  HOLD_SPEF=$(HOLD_SPEF) HOLD_LOGS=$(LANE_LOGS) $(if $(HOLD_CLASSES),HOLD_CLASSES="$(HOLD_CLASSES)") \
	  $(PNR) scripts/hold_buffers.tcl > $(HOLD_DIR)/hold_classes.log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/hold_classes.log; exit 1; }
	@cat $(HOLD_DIR)/reports/hold_classes.txt

# the same for the top, whose lanes take the register files' place
TOP_HOLD_INPUT ?= $(TOP)/6_final.odb
TOP_HOLD_SPEF ?= $(if $(filter %/6_final.odb,$(TOP_HOLD_INPUT)),$(TOP)/6_final.slow.spef $(TOP)/6_final.fast.spef)
TOP_HOLD_DIR ?= $(TOP)/hold

.PHONY: top-hold-classes
top-hold-classes: THREADS = $(HOLD_THREADS)
top-hold-classes:
	@mkdir -p $(TOP_HOLD_DIR)
	@echo "hold classes: $(TOP_HOLD_DIR)/hold_classes.log"
	@$(TOP_ENV) TOP_CLOCK_TREE=1 TOP_DIR=$(TOP_HOLD_DIR) TOP_INPUT=$(TOP_HOLD_INPUT) TOP_STEP=hold_classes HOLD_LEVEL=top \
	  HOLD_SPEF="$(TOP_HOLD_SPEF)" HOLD_LOGS=$(TOP_LOGS) $(PNR) scripts/hold_buffers.tcl > $(TOP_HOLD_DIR)/hold_classes.log 2>&1 \
	  || { tail -n 20 $(TOP_HOLD_DIR)/hold_classes.log; exit 1; }
	@cat $(TOP_HOLD_DIR)/reports/hold_classes.txt

# The flow's final setup reading of the routed lane against the sign-off's, at the sign-off's 200 worst endpoints
# of func at SS. READINGS_AIM=router reads as the repairs do, which the check must fail.
READINGS_SIGNOFF ?= $(BUILD)/signoff/ifec_lane/timing/func/SS/sta.tsv
READINGS_DIR ?= $(LANE)/readings
READINGS_AIM ?= plain
READINGS_SPEF ?= $(LANE)/6_final.spef

.PHONY: lane-readings
lane-readings: THREADS = $(HOLD_THREADS)
lane-readings:
	@mkdir -p $(READINGS_DIR)
	$(PYTHON) scripts/check_readings.py --signoff $(READINGS_SIGNOFF) --endpoints $(READINGS_DIR)/endpoints.txt
	@echo "readings: $(READINGS_DIR)/readings_$(READINGS_AIM).log"
	@$(LANE_ENV) LIBS="$(LIBS_SS)" $(LANE_TREE_ENV) LANE_DIR=$(READINGS_DIR) LANE_INPUT=$(LANE)/6_final.odb \
	  LANE_STEP=readings READINGS_SPEF=$(READINGS_SPEF) READINGS_AIM=$(READINGS_AIM) \
	  READINGS_ENDPOINTS=$(READINGS_DIR)/endpoints.txt READINGS_OUT=$(READINGS_DIR)/flow_$(READINGS_AIM).tsv \
	  $(PNR) scripts/readings.tcl > $(READINGS_DIR)/readings_$(READINGS_AIM).log 2>&1 \
	  || { tail -n 20 $(READINGS_DIR)/readings_$(READINGS_AIM).log; exit 1; }
	$(PYTHON) scripts/check_readings.py --signoff $(READINGS_SIGNOFF) --flow $(READINGS_DIR)/flow_$(READINGS_AIM).tsv \
	  --table $(READINGS_DIR)/table_$(READINGS_AIM).tsv

# targets that the sign-off command does not measure
targets:
	$(PYTHON) scripts/check_targets.py --lane-placed-def $(LANE_PLACED_DEF) --lane-def $(LANE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LANE_VIEW_LEF) \
	  --lane-spare-mix $(LANE_SCRIPTS)/spare_mix.txt --top-spare-mix $(TOP_SCRIPTS)/spare_mix.txt \
	  --lane-netlist $(LANE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --flat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).summary)) \
	  --bench $(BENCH_REPORTS)

# Every n-well of each level's GDS, the lanes' inside the top included, holds a tap. This stands in for the
# sign-off command's wells item at the top (see signoff/pending). The check is first run on the two cases
# in tests/cases, and must fail on the one with a tap taken away.
.PHONY: wells wells-cases
wells: wells-cases
	$(PYTHON) scripts/check_wells.py --gds $(LANE)/6_final.gds --lef $(CELL_LEFS)
	$(PYTHON) scripts/check_wells.py --gds $(TOP)/6_final.gds --lef $(CELL_LEFS)

wells-cases:
	$(PYTHON) scripts/check_wells.py --gds tests/cases/wells_tied.gds --lef tests/cases/wells_cells.lef
	@if $(PYTHON) scripts/check_wells.py --gds tests/cases/wells_untied.gds --lef tests/cases/wells_cells.lef; then \
	  echo "wells-cases: the check passed a layout with an untied n-well"; exit 1; \
	fi

# Spare cell groups of each level: every group of the final DEF complete, no spare lost or changed since
# placement, every row site within reach of a group, and every input tied and output open. The list of each
# level's spares goes into the hand-off.
TOP_PLACED_DEF ?= $(BUILD)/ifec_top/3_place.def
SPARE_LISTS ?= $(BUILD)/spares

.PHONY: lane-spares top-spares spares-cases
lane-spares: $(LANE_PLACED_DEF) $(LANE_FINAL_DEF)
	$(PYTHON) scripts/check_spares.py --level ifec_lane --placed $(LANE_PLACED_DEF) --final $(LANE_FINAL_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --mix $(LANE_SCRIPTS)/spare_mix.txt --list $(SPARE_LISTS)/ifec_lane.tsv

top-spares: $(TOP_PLACED_DEF) $(TOP_FINAL_DEF) $(LANE_VIEW_LEF)
	$(PYTHON) scripts/check_spares.py --level ifec_top --placed $(TOP_PLACED_DEF) --final $(TOP_FINAL_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(LANE_VIEW_LEF) --mix $(TOP_SCRIPTS)/spare_mix.txt --list $(SPARE_LISTS)/ifec_top.tsv

# The spare, floorplan and scan chain checks on the small written cases: each must pass the undamaged designs
# and fail every damaged copy at its own item.
spares-cases: THREADS = 1
spares-cases:
	PYTHON="$(PYTHON)" PNR="$(PNR)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  CELL_MODELS="$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)" \
	  bash tests/test_spares.sh $(BUILD)/spares_cases

# Proofs that the surviving mutants which no port sequence shows change no output, and the proved pieces
# of the slot and array gates. Each runner also holds changes that do reach an output, and fails unless
# the same miters refute them. A proof that the solver does not decide fails.
.PHONY: mutant-proofs mutant-proofs-lane mutant-proofs-top
mutant-proofs: mutant-proofs-lane mutant-proofs-top

mutant-proofs-lane:
	tests/proofs/lane/run_proofs.sh $(BUILD)/proofs/lane

mutant-proofs-top:
	tests/proofs/top/run_proofs.sh $(BUILD)/proofs/top

# The command handshake with hresetn asserted between clock edges: the core takes only whole commands, and the
# handshake's previous launch, which read the reset pin, is refuted by the same proof.
.PHONY: handshake-proof
handshake-proof:
	tests/proofs/handshake/run_proof.sh $(BUILD)/proofs/handshake

# Lane power by class (clock tree, hold buffers, spares, SRAM, the rest), from the sign-off's table of each
# instance's power at the bench activity and the database that the sign-off read.
POWER_TABLE ?= $(BUILD)/signoff/ifec_lane/power/instances.tsv
POWER_DB ?= $(LANE)/6_final.odb
POWER_OUT ?= $(LANE)/reports/power_split.txt

.PHONY: lane-power-split
lane-power-split:
	@mkdir -p $(dir $(POWER_OUT))
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) POWER_DB=$(POWER_DB) POWER_TABLE=$(POWER_TABLE) \
	  POWER_SPARE_MIX=$(LANE_SCRIPTS)/spare_mix.txt POWER_OUT=$(POWER_OUT) \
	  $(PNR) scripts/power_split.tcl > $(POWER_OUT:.txt=.log) 2>&1 \
	  || { tail -n 20 $(POWER_OUT:.txt=.log); exit 1; }
	@cat $(POWER_OUT)

# The same for the top, whose lanes are one class, each copy counted with the power of the lane's own run as
# the sign-off counts it. The sum is held to the top's power figure.
TOP_POWER_RUN ?= $(BUILD)/signoff/ifec_top
TOP_POWER_TABLE ?= $(TOP_POWER_RUN)/power/instances.tsv
TOP_POWER_REPORT ?= $(TOP_POWER_RUN)/report.json
LANE_POWER_REPORT ?= $(BUILD)/signoff/ifec_lane/report.json
TOP_POWER_DB ?= $(TOP)/6_final.odb
TOP_POWER_OUT ?= $(TOP)/reports/power_split.txt

.PHONY: top-power-split
top-power-split:
	@mkdir -p $(dir $(TOP_POWER_OUT))
	@POWER_LEVEL=top TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LANE_LEF=$(LANE_LEF) POWER_DB=$(TOP_POWER_DB) \
	  POWER_TABLE=$(TOP_POWER_TABLE) POWER_REPORT=$(TOP_POWER_REPORT) POWER_LANE_REPORT=$(LANE_POWER_REPORT) \
	  POWER_SPARE_MIX=$(TOP_SCRIPTS)/spare_mix.txt POWER_OUT=$(TOP_POWER_OUT) \
	  $(PNR) scripts/power_split.tcl > $(TOP_POWER_OUT:.txt=.log) 2>&1 \
	  || { tail -n 20 $(TOP_POWER_OUT:.txt=.log); exit 1; }
	@cat $(TOP_POWER_OUT)

# The soft bits' earliest arrival at each lane's pins against that lane's mean early clock arrival, from flat
# timing at FF of the final netlists (Port budgets, soft minimum from the top's layout).
SOFT_OUT ?= $(FLAT)/soft_arrivals.txt

.PHONY: flat-soft-arrivals
flat-soft-arrivals: THREADS = $(FLAT_THREADS)
flat-soft-arrivals:
	@mkdir -p $(FLAT)/logs
	@FLAT_LIBS="$(LIBS_FF)" SRAM_LIB=$(SRAM_LIB) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  LANE_SPEF=$(LANE_SPEF_FF) TOP_SPEF=$(TOP_SPEF_FF) TOP_SDC=$(FLAT_SDC) SOFT_OUT=$(SOFT_OUT) FLAT_HOOKS=$(FLAT_HOOKS) \
	  $(PNR) scripts/soft_arrivals.tcl > $(FLAT)/logs/soft_arrivals.log 2>&1 || { tail -n 20 $(FLAT)/logs/soft_arrivals.log; exit 1; }
	@cat $(SOFT_OUT)
