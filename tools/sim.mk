# simulation
# poppy runs a thread of its own beside its workers, so one worker keeps a run within two cores.
SIM_THREADS ?= 1
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SCANSIM = $(BUILD)/scansim

# Netlists are written from the layout databases as they stand, without rebuilding them, unless
# LANE_SCAN_NETLIST or TOP_SCAN_NETLIST names a netlist.
LANE_SCAN_DB ?= $(BUILD)/ifec_lane/3_2_place.odb
TOP_SCAN_DB ?= $(BUILD)/ifec_top/3_place.odb
LANE_SCAN_NETLIST ?=
TOP_SCAN_NETLIST ?=
SCAN_LANE_LEF ?= $(or $(LANE_LEF),$(BUILD)/ifec_lane/abstract/ifec_lane.lef)

# each target writes its own copies, so that targets can run side by side
lane_netlist = $(or $(LANE_SCAN_NETLIST),$(SCANSIM)/$(1)/ifec_lane.v)
top_netlist = $(or $(TOP_SCAN_NETLIST),$(SCANSIM)/$(1)/ifec_top.v)

define write_netlist
	@mkdir -p $(dir $(3))
	@echo "netlist of $(1): $(3)"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(2)" NETLIST_INPUT=$(1) NETLIST_OUTPUT=$(3) \
	  laypnr -exit -no_splash -threads $(SIM_THREADS) scripts/scan_netlist.tcl > $(3:.v=.log) 2>&1 \
	  || { tail -n 20 $(3:.v=.log); exit 1; }
endef
write_lane_netlist = $(if $(LANE_SCAN_NETLIST),,$(call write_netlist,$(LANE_SCAN_DB),$(SRAM_LEF),$(call lane_netlist,$(1))))
write_top_netlist = $(if $(TOP_SCAN_NETLIST),,$(call write_netlist,$(TOP_SCAN_DB),$(SCAN_LANE_LEF),$(call top_netlist,$(1))))

# cell models
# The platform models only the R flavour, so the L and SL models are copies under their names. The project's
# own models of the clock gate and the register file stand in for the kit's.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELLS = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,R L SL,$(SCANSIM)/cells/$(group)_$(flavour).v))
SIM_MACROS = rtl/macros/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeregfile_128x64.sv

# The copies are redone when the kit's folder or the edit below changes (flow/stamps.mk); the kit's model
# files themselves are not hashed.
scan_cell_edit = -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' -e '/^module ICGx1_ASAP7_75t_R\b/,/^endmodule/d'

$(call stamp,$(SCANSIM)/stamps/cells.sha,,$(CELL_MODEL_DIR) sed $(value scan_cell_edit))
$(SCANSIM)/cells/%.v: $(SCANSIM)/stamps/cells.sha
	@mkdir -p $(@D)
	@source=$$(ls $(CELL_MODEL_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$*))_RVT_*.v 2>/dev/null); \
	  test $$(echo $$source | wc -w) -eq 1 || { echo "no single model file for $* in $(CELL_MODEL_DIR)"; exit 1; }; \
	  sed $(call scan_cell_edit,$(word 2,$(subst _, ,$*))) $$source > $@

# scan shift through every chain, at the chains' traced lengths
TOP_SCAN_CHAINS ?=

define scan_shift
	@mkdir -p $(SCANSIM)/$(1)
	@echo "scan chains: $(SCANSIM)/$(1)/chains.txt"
	@$(PYTHON) scripts/scan_chains.py --netlist $(2) --cells $(SCAN_CELLS) $(SIM_MACROS) --top ifec_$(1) \
	  $(if $(3),--chains $(3)) --plusargs $(SCANSIM)/$(1)/chains.f --report $(SCANSIM)/$(1)/chains.txt
	@echo "scan shift: $(SCANSIM)/$(1)/sim.log"
	@$(SIM) -nospecify $(4) $(SCAN_CELLS) $(SIM_MACROS) $(2) tb/scan_shift_tb.sv --top scan_shift_tb \
	  -f $(SCANSIM)/$(1)/chains.f > $(SCANSIM)/$(1)/sim.log 2>&1 || { tail -n 40 $(SCANSIM)/$(1)/sim.log; exit 1; }
	@grep -v "bits out as sent" $(SCANSIM)/$(1)/sim.log
	@grep -q "chains passed after" $(SCANSIM)/$(1)/sim.log || { echo "scan shift: no result in the log"; exit 1; }
endef

.PHONY: lane-scan-sim top-scan-sim lane-xsim top-xsim

lane-scan-sim: $(SCAN_CELLS)
	$(call write_lane_netlist,lane)
	$(call scan_shift,lane,$(call lane_netlist,lane),,)

top-scan-sim: $(SCAN_CELLS)
	$(call write_lane_netlist,top)
	$(call write_top_netlist,top)
	$(call scan_shift,top,$(call top_netlist,top) $(call lane_netlist,top),$(TOP_SCAN_CHAINS),-DSCAN_TOP)

# four-state reset from an unknown start, at RTL and on the netlists
# RTL case and if statements take an unknown select as a known branch, so a lost reset can hide at RTL that
# the netlist shows.
XSIM_LANE_FILES ?= rtl/lane.f
XSIM_TOP_FILES ?= rtl/lane.f rtl/top.f
XSIM_TB ?= tb/reset_x_tb.sv

define reset_x
	@mkdir -p $(SCANSIM)/xsim
	@echo "reset x: $(SCANSIM)/xsim/$(1).log"
	@$(SIM) $(2) $(SIM_MACROS) $(3) $(XSIM_TB) --top reset_x_tb \
	  > $(SCANSIM)/xsim/$(1).log 2>&1 \
	  || { grep -E "^(reset x|FATAL)" $(SCANSIM)/xsim/$(1).log | head -n 12; grep -m 3 -i error $(SCANSIM)/xsim/$(1).log; exit 1; }
	@grep "reset x:" $(SCANSIM)/xsim/$(1).log
	@grep -q "every control output known" $(SCANSIM)/xsim/$(1).log || { echo "reset x: no result in the log"; exit 1; }
endef

.PHONY: lane-xsim-netlist top-xsim-netlist

lane-xsim:
	$(call reset_x,lane,$(addprefix -f ,$(XSIM_LANE_FILES)),)

top-xsim:
	$(call reset_x,top,$(addprefix -f ,$(XSIM_TOP_FILES)),-DRESET_TOP)

lane-xsim-netlist: $(SCAN_CELLS)
	$(call write_lane_netlist,xsim/lane_netlist)
	$(call reset_x,lane_netlist,-nospecify $(SCAN_CELLS) rtl/ifec_pkg.sv $(call lane_netlist,xsim/lane_netlist),)

top-xsim-netlist: $(SCAN_CELLS)
	$(call write_lane_netlist,xsim/top_netlist)
	$(call write_top_netlist,xsim/top_netlist)
	$(call reset_x,top_netlist,-nospecify $(SCAN_CELLS) rtl/ifec_pkg.sv $(call top_netlist,xsim/top_netlist) \
	  $(call lane_netlist,xsim/top_netlist),-DRESET_TOP)
