# The project's own checks on revision 2: its routed top with revision 1's lanes. Each reuses revision 1's
# target or script with its inputs pointed at revision 2, and writes into folders of its own.
ECO1_DB ?= $(ECO_TOP)/6_final.odb
ECO1_NETLIST ?= $(ECO_TOP)/6_final.v
ECO1_DEF ?= $(ECO_TOP)/6_final.def
ECO1_SPEF_SS ?= $(ECO_TOP)/6_final.slow.spef
ECO1_SPEF_FF ?= $(ECO_TOP)/6_final.fast.spef
ECO1_GDS ?= $(ECO_TOP)/6_final.gds
ECO1_PATCH ?= eco/revision2.txt
ECO1_LANE_DB ?= $(LANE)/6_final.odb

# revision 2 is placed as revision 1 was
ECO1_PLACED_DEF ?= $(TOP)/3_place.def

# every input present, or the target fails
eco1_inputs = @for input in $(1); do test -f $$input || { echo "$@: $$input is missing"; exit 1; }; done

.PHONY: eco1-checks eco1-scan-sim eco1-xsim eco1-xsim-netlist eco1-equiv eco1-flat-timing eco1-spares \
  eco1-leaf-arrivals eco1-wells

eco1-checks: eco1-scan-sim eco1-xsim eco1-xsim-netlist eco1-equiv eco1-flat-timing eco1-spares eco1-leaf-arrivals \
  eco1-wells eco1-masks

# scan shift through every chain
# The spares that the patch takes are renamed taken_ in the simulated netlist, since the chain trace holds
# every cell named spare_ off the chains. The flag register joins the hclk chain (chain 1), 761 flops in
# revision 1. An empty ECO1_PATCH keeps the spare names.
ECO1_SCANSIM ?= $(BUILD)/scansim_eco1
ECO1_CHAIN_LENGTHS ?= 1=762
ECO1_WRITTEN = $(ECO1_SCANSIM)/written/ifec_top.v
ECO1_TAKEN = $(ECO1_SCANSIM)/written/ifec_top_taken.v
ECO1_TAKE = $(if $(ECO1_PATCH),$(PYTHON) scripts/taken_netlist.py --patch $(ECO1_PATCH) --netlist $(ECO1_WRITTEN) \
  --out $(ECO1_TAKEN),cp $(ECO1_WRITTEN) $(ECO1_TAKEN))

eco1-scan-sim:
	$(call eco1_inputs,$(ECO1_DB) $(ECO1_LANE_DB) $(SCAN_LANE_LEF) $(ECO1_PATCH))
	$(call write_netlist,$(ECO1_DB),$(SCAN_LANE_LEF),$(ECO1_WRITTEN))
	$(ECO1_TAKE)
	$(MAKE) top-scan-sim SCANSIM=$(ECO1_SCANSIM) TOP_SCAN_NETLIST=$(ECO1_TAKEN) LANE_SCAN_DB=$(ECO1_LANE_DB) \
	  LANE_SCAN_NETLIST= TOP_SCAN_CHAINS=
	@for expected in $(ECO1_CHAIN_LENGTHS); do \
	  chain=$${expected%%=*}; length=$${expected#*=}; \
	  found=$$(sed -n "s/^ifec_top chain $$chain length \([0-9]*\),.*/\1/p" $(ECO1_SCANSIM)/top/chains.txt); \
	  test "$$found" = "$$length" \
	    || { echo "eco1-scan-sim: chain $$chain holds $${found:-no traced count of} flops, not $$length"; exit 1; }; \
	  echo "eco1-scan-sim: chain $$chain holds $$length flops"; \
	done

# four-state reset on the patched RTL and on revision 2's netlist
# The patched reset testbench also holds the STATUS read data known, with the refused flag clear, after reset.
eco1-xsim: eco1-sources
	$(MAKE) top-xsim SCANSIM=$(ECO1_SCANSIM) XSIM_TOP_FILES="$(ECO_FILES)" XSIM_TB=$(ECO_SOURCES)/tb/reset_x_tb.sv

eco1-xsim-netlist: eco1-sources
	$(call eco1_inputs,$(ECO1_DB) $(ECO1_LANE_DB) $(SCAN_LANE_LEF))
	$(MAKE) top-xsim-netlist SCANSIM=$(ECO1_SCANSIM) TOP_SCAN_DB=$(ECO1_DB) LANE_SCAN_DB=$(ECO1_LANE_DB) \
	  TOP_SCAN_NETLIST= LANE_SCAN_NETLIST= XSIM_TB=$(ECO_SOURCES)/tb/reset_x_tb.sv

# revision 2's final netlist against the patched RTL
ECO1_EQUIV_NETLIST ?= $(ECO1_NETLIST)
ECO1_EQUIV_DIR ?= $(BUILD)/equiv_eco1

eco1-equiv: eco1-sources
	$(call eco1_inputs,$(ECO1_EQUIV_NETLIST))
	$(MAKE) top-equiv TOP_FILES="$(ECO_FILES)" TOP_EQUIV_NETLIST=$(ECO1_EQUIV_NETLIST) EQUIV_DIR=$(ECO1_EQUIV_DIR)

# flat timing of revision 2's top with revision 1's lanes, under keys of its own in signoff/pending
ECO1_FLAT ?= $(BUILD)/flat_eco1
ECO1_FLAT_SUMMARIES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO1_FLAT)/$(mode)_$(corner).summary))

eco1-flat-timing eco1-leaf-arrivals: THREADS = $(FLAT_THREADS)
eco1-flat-timing:
	$(call eco1_inputs,$(LANE_NETLIST) $(ECO1_NETLIST) $(LANE_SPEF_SS) $(LANE_SPEF_FF) $(ECO1_SPEF_SS) $(ECO1_SPEF_FF))
	@rm -f $(ECO1_FLAT_SUMMARIES)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(LANE_NETLIST),$(ECO1_NETLIST),$(LANE_SPEF_$(corner)),$(ECO1_SPEF_$(corner)),$(ECO1_FLAT),flat-eco1)))
	$(PYTHON) scripts/check_flat.py --prefix flat-eco1 $(ECO1_FLAT_SUMMARIES)

# Spare groups of revision 2: the cells that the patch takes follow it, every other cell of every group stays
# tied, and the list marks the taken cells.
ECO1_SPARE_LIST ?= $(SPARE_LISTS)/ifec_top_eco1.tsv

eco1-spares:
	$(call eco1_inputs,$(ECO1_PLACED_DEF) $(ECO1_DEF) $(LANE_VIEW_LEF) $(ECO1_PATCH))
	$(PYTHON) scripts/check_spares.py --level ifec_top --placed $(ECO1_PLACED_DEF) --final $(ECO1_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(LANE_VIEW_LEF) --mix $(TOP_SCRIPTS)/spare_mix.txt --taken $(ECO1_PATCH) \
	  --list $(ECO1_SPARE_LIST)

# Clock arrival at every sink of the leaf that the flag register joined, in func mode at SS and FF, before and
# after the change. The leaf keeps its wires, so every other sink stays within LEAF_LIMIT (ps).
ECO1_LEAF ?= $(BUILD)/leaf_eco1
LEAF_NET ?= clknet_leaf_11_hclk
LEAF_CLOCK ?= hclk
LEAF_NEW ?= spare_g12_reg_0
LEAF_LIMIT ?= 1.0

# one session: layout, corner, top netlist, top SPEF, more environment
define leaf_session
	@mkdir -p $(ECO1_LEAF)/logs
	@echo "leaf arrivals $(1) $(2): $(ECO1_LEAF)/logs/$(1)_$(2).log"
	@FLAT_CORNER=$(2) FLAT_LIBS="$(LIBS_$(2))" SRAM_LIB=$(SRAM_LIB) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(3) \
	  LANE_SPEF=$(LANE_SPEF_$(2)) TOP_SPEF=$(4) TOP_SDC=$(FLAT_SDC) FLAT_HOOKS=$(FLAT_HOOKS) LEAF_NET=$(LEAF_NET) \
	  LEAF_CLOCK=$(LEAF_CLOCK) LEAF_OUT=$(ECO1_LEAF)/$(1)_$(2).tsv $(5) \
	  $(PNR) scripts/leaf_arrivals.tcl > $(ECO1_LEAF)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(ECO1_LEAF)/logs/$(1)_$(2).log; exit 1; }

endef

# revision 2's session of a corner compares with revision 1's
leaf_after = LEAF_BEFORE=$(ECO1_LEAF)/revision1_$(1).tsv LEAF_NEW="$(LEAF_NEW)" LEAF_LIMIT=$(LEAF_LIMIT) \
  LEAF_REPORT=$(ECO1_LEAF)/leaf_$(1).txt
ECO1_LEAF_INPUTS = $(LANE_NETLIST) $(TOP_NETLIST) $(ECO1_NETLIST) $(LANE_SPEF_SS) $(LANE_SPEF_FF) $(TOP_SPEF_SS) \
  $(TOP_SPEF_FF) $(ECO1_SPEF_SS) $(ECO1_SPEF_FF)

eco1-leaf-arrivals:
	$(call eco1_inputs,$(ECO1_LEAF_INPUTS))
	@rm -f $(ECO1_LEAF)/*.tsv $(ECO1_LEAF)/*.txt
	$(foreach corner,SS FF,$(call leaf_session,revision1,$(corner),$(TOP_NETLIST),$(TOP_SPEF_$(corner))))
	$(foreach corner,SS FF,$(call leaf_session,revision2,$(corner),$(ECO1_NETLIST),$(ECO1_SPEF_$(corner)),$(call leaf_after,$(corner))))
	@for corner in SS FF; do echo "$$corner"; cat $(ECO1_LEAF)/leaf_$$corner.txt; done

# every n-well of revision 2's GDS, the lanes' included, holds a tap
eco1-wells: wells-cases
	$(call eco1_inputs,$(ECO1_GDS))
	$(PYTHON) scripts/check_wells.py --gds $(ECO1_GDS) --lef $(CELL_LEFS)

# masks that revision 2 changes: an exclusive-or of each GDS layer against revision 1, which fails if a layer
# that the [frozen] table holds has changed
ECO1_MASKS ?= $(ECO_TOP)/reports/masks.tsv
ECO1_HELD_LAYERS = V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: eco1-masks
eco1-masks:
	$(call eco1_inputs,$(TOP)/6_final.gds $(ECO1_GDS))
	$(PYTHON) scripts/mask_changes.py --before $(TOP)/6_final.gds --after $(ECO1_GDS) --tech $(KLAYOUT_TECH) \
	  --held $(ECO1_HELD_LAYERS) --out $(ECO1_MASKS)
