EQUIV = eqcheck
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 600
EQUIV_DIR = $(BUILD)/equiv
EQUIV_TCL = tclsh
EQUIV_RUN = $(EQUIV_TCL) tools/equiv/prove.tcl -eqcheck $(EQUIV) -gatesyn $(SYNTH) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL)

.PHONY: lane-equiv top-equiv lane-equiv-stages lane-equiv-fault top-equiv-fault

# The flow names the netlist, and CI sets these to the last one it wrote. A database is written out as a
# netlist first. Neither is remade here, so that the proof is of what the flow left.
LANE_EQUIV_NETLIST ?= $(LANE)/6_final.v
TOP_EQUIV_NETLIST ?= $(TOP)/6_final.v

# synthesis stages of the lane
# Without them the search on the placed lane paired no registers within 900 s. A second run with the flow's
# settings writes them, and its netlist must equal the flow's byte for byte, so that they belong to it. The run
# is left out while its netlist still equals the flow's.
LANE_EQUIV_SYNTH = $(EQUIV_DIR)/ifec_lane/synth
LANE_EQUIV_HINTS ?= $(LANE_EQUIV_SYNTH)/stages
LANE_EQUIV_STAGES = $(if $(filter $(LANE_EQUIV_SYNTH)/stages,$(LANE_EQUIV_HINTS)),lane-equiv-stages)

lane-equiv-stages:
	@test -f $(LANE)/1_synth.v || { echo "equivalence: $(LANE)/1_synth.v does not exist"; exit 1; }
	@if cmp -s $(LANE)/1_synth.v $(LANE_EQUIV_SYNTH)/1_synth.v && test -f $(LANE_EQUIV_SYNTH)/stages/hints.lec; then \
	  echo "stages: $(LANE_EQUIV_SYNTH)/stages belongs to $(LANE)/1_synth.v"; \
	else \
	  rm -rf $(LANE_EQUIV_SYNTH) && mkdir -p $(LANE_EQUIV_SYNTH) && echo "stages: $(LANE_EQUIV_SYNTH)/synth.log" && \
	  $(SYNTH_RUN) -top ifec_lane -files $(LANE_FILES) -sdc $(LANE_SDC) -netlist $(LANE_EQUIV_SYNTH)/1_synth.v \
	    -reports $(LANE_EQUIV_SYNTH)/reports -libs "$(LIBS_SS)" -macro_libs $(SRAM_LIB) \
	    -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" -rc $(RC_TCL) -slvt_max $(LANE_SLVT_MAX) \
	    -effort $(LANE_SYNTH_EFFORT) -late_derate $(LANE_SYNTH_DERATE) -stages $(LANE_EQUIV_SYNTH)/stages \
	    > $(LANE_EQUIV_SYNTH)/synth.log 2>&1 || { tail -n 30 $(LANE_EQUIV_SYNTH)/synth.log; exit 1; }; \
	  cmp $(LANE)/1_synth.v $(LANE_EQUIV_SYNTH)/1_synth.v \
	    || { echo "stages: the second run's netlist differs from $(LANE)/1_synth.v"; exit 1; }; \
	fi

# scan ports
# The RTL ties scan_out to 0 and the layout stitches the chains, so the scan outputs are compared on neither
# side and scan_en (with test_mode at the top) is held at 0.
LANE_EQUIV_OPTIONS = -top ifec_lane -files "$(LANE_FILES)" -libs "$(LIBS_SS) $(SRAM_LIB)" -clocks core_clk \
  -remove_ports scan_out -constants "scan_en 0" -hints "$(LANE_EQUIV_HINTS)"
TOP_EQUIV_OPTIONS = -top ifec_top -files "$(TOP_FILES)" -libs "$(LIBS_SS)" -blackbox ifec_lane -clocks "core_clk hclk" \
  -remove_ports scan_out -constants "scan_en 0 test_mode 0"

# netlist of a level: given, or written from its database
define equiv_netlist
	@test -f $(1) || { echo "equivalence: $(1) does not exist"; exit 1; }
	@mkdir -p $(2)
	$(if $(filter %.odb,$(1)),EQUIV_DB=$(1) EQUIV_NETLIST=$(2)/netlist.v $(PNR) tools/equiv/netlist.tcl \
	  > $(2)/netlist.log 2>&1 || { tail -n 20 $(2)/netlist.log; exit 1; })
endef
equiv_input = $(if $(filter %.odb,$(1)),$(2)/netlist.v,$(1))

# proofs
LANE_EQUIV_WORK = $(EQUIV_DIR)/ifec_lane/$(basename $(notdir $(LANE_EQUIV_NETLIST)))
TOP_EQUIV_WORK = $(EQUIV_DIR)/ifec_top/$(basename $(notdir $(TOP_EQUIV_NETLIST)))

lane-equiv: $(LANE_EQUIV_STAGES)
	$(call equiv_netlist,$(LANE_EQUIV_NETLIST),$(LANE_EQUIV_WORK))
	$(EQUIV_RUN) $(LANE_EQUIV_OPTIONS) -netlist $(call equiv_input,$(LANE_EQUIV_NETLIST),$(LANE_EQUIV_WORK)) \
	  -work $(LANE_EQUIV_WORK)

top-equiv:
	$(call equiv_netlist,$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_WORK))
	$(EQUIV_RUN) $(TOP_EQUIV_OPTIONS) -netlist $(call equiv_input,$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_WORK)) \
	  -work $(TOP_EQUIV_WORK)

# a netlist with one gate changed, which the proof must find unequal (exit 1)
EQUIV_FAULT = AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
LANE_EQUIV_FAULT_NETLIST ?= $(LANE)/1_synth.v
TOP_EQUIV_FAULT_NETLIST ?= $(TOP)/1_synth.v

define equiv_fault
	$(call equiv_netlist,$(1),$(2))
	$(EQUIV_TCL) tools/equiv/fault.tcl $(call equiv_input,$(1),$(2)) $(2)/altered.v $(EQUIV_FAULT)
	@$(EQUIV_RUN) $(3) -netlist $(2)/altered.v -work $(2); status=$$?; \
	  test "$$status" = 1 || { echo "equivalence: the altered netlist gave exit $$status, where 1 was due"; exit 1; }; \
	  echo "equivalence: the altered netlist was found unequal, as due"
endef

lane-equiv-fault: $(LANE_EQUIV_STAGES)
	$(call equiv_fault,$(LANE_EQUIV_FAULT_NETLIST),$(EQUIV_DIR)/ifec_lane/fault,$(LANE_EQUIV_OPTIONS))

top-equiv-fault:
	$(call equiv_fault,$(TOP_EQUIV_FAULT_NETLIST),$(EQUIV_DIR)/ifec_top/fault,$(TOP_EQUIV_OPTIONS))
