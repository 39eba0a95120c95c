# SLVT cells by cone, each under the register group, macro, lane or output port that its fan-out reaches in the
# fewest stages. The totals count every cell with an LVT, RVT or SLVT master, as the targets check does.
SLVT_CONES_CASES = tests/cases/slvt_cones
SLVT_CONES = $(PYTHON) scripts/slvt_cones.py

.PHONY: slvt-cones-cases slvt-cones-1600

# case name, netlist, and the line that its failure prints
define slvt_cones_failure
	@output=$$($(SLVT_CONES) $(2) --lef $(CELL_LEFS) 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -qF "$(strip $(3))"; then \
	  echo "slvt-cones-cases: $(1) fails: $$output"; \
	else \
	  echo "$$output"; echo "slvt-cones-cases: $(1) did not fail with '$(strip $(3))' (status $$status)"; exit 1; \
	fi

endef

# The good case holds one SLVT cell that reaches a register in one stage and another, whose group sorts first, in
# three, and one that reaches two registers in one stage. Its whole report is compared, with spaces squeezed.
slvt-cones-cases:
	@output=$$($(SLVT_CONES) $(SLVT_CONES_CASES)/cones.v --lef $(CELL_LEFS) 2>&1) \
	  || { echo "$$output"; echo "slvt-cones-cases: cones fails"; exit 1; }; \
	echo "$$output" | tr -s ' ' | diff $(SLVT_CONES_CASES)/cones.expected - \
	  || { echo "slvt-cones-cases: cones differs from $(SLVT_CONES_CASES)/cones.expected"; exit 1; }; \
	echo "slvt-cones-cases: cones gives $(SLVT_CONES_CASES)/cones.expected"
	$(call slvt_cones_failure,unreadable,$(SLVT_CONES_CASES)/cones_unreadable.v,line 30: instance _102_)
	$(call slvt_cones_failure,no cells,$(SLVT_CONES_CASES)/empty.v,no cell with an LVT)

slvt-cones-1600:
	$(SLVT_CONES) $(LANE_1600_NETLIST) $(TOP_1600_NETLIST) --lef $(CELL_LEFS)
