# The drop-in checks of speed grade 1600 on small cases in tests/cases/dropin: the lane's abstract against
# release 1.3's with the obstructions free, and the pin map that the top's DEF gives against release 1.3's.
# Every good case must pass, and every damaged one must fail with its own line and no other difference.
DROPIN_CASES = tests/cases/dropin
DROPIN_ABSTRACT_CHECK ?= $(PYTHON) scripts/same_abstract.py
DROPIN_PIN_MAP_CHECK ?= $(PYTHON) scripts/pin_map.py

# case name, command, pass or the line that the failure prints, and the count on its FAIL line
define dropin_case
	@output=$$($(2) 2>&1); status=$$?; \
	if [ "$(strip $(3))" = pass ]; then \
	  [ $$status -eq 0 ] || { echo "$$output"; echo "dropin-cases: $(1) fails (status $$status)"; exit 1; }; \
	  echo "dropin-cases: $(1) passes"; \
	elif [ $$status -eq 1 ] && echo "$$output" | grep -qF "$(strip $(3))" \
	    && echo "$$output" | grep -qE "FAIL, $(strip $(4))\b"; then \
	  echo "dropin-cases: $(1) fails: $$(echo "$$output" | grep -m 1 -F "$(strip $(3))")"; \
	else \
	  echo "$$output"; \
	  echo "dropin-cases: $(1) did not fail with '$(strip $(3))' and $(strip $(4)) (status $$status)"; exit 1; \
	fi

endef

DROPIN_LEF = $(DROPIN_ABSTRACT_CHECK) --pins-only $(DROPIN_CASES)/lane.lef
DROPIN_MAP = --compare $(DROPIN_CASES)/pin_map.csv

.PHONY: dropin-cases
dropin-cases:
	$(call dropin_case,obstructions,$(DROPIN_LEF) $(DROPIN_CASES)/lane_obstructions.lef,pass)
	$(call dropin_case,moved,$(DROPIN_LEF) $(DROPIN_CASES)/lane_moved.lef,pin soft_data[1] is moved,1 difference)
	$(call dropin_case,resized,$(DROPIN_LEF) $(DROPIN_CASES)/lane_resized.lef,pin sym_data[0] is resized,1 difference)
	$(call dropin_case,layer,$(DROPIN_LEF) $(DROPIN_CASES)/lane_layer.lef,pin soft_data[0] is on another layer,\
	  1 difference)
	$(call dropin_case,missing,$(DROPIN_LEF) $(DROPIN_CASES)/lane_missing.lef,pin sym_data[0] is missing,1 difference)
	$(call dropin_case,added,$(DROPIN_LEF) $(DROPIN_CASES)/lane_added.lef,pin sym_data[1] is added,1 difference)
	$(call dropin_case,size,$(DROPIN_LEF) $(DROPIN_CASES)/lane_size.lef,outside the pins: 'SIZE 20 BY 5.13 ;',\
	  1 difference)

# without --pins-only the obstructions count, as the hand-off of revision 2 needs
	$(call dropin_case,obstructions in full,$(DROPIN_ABSTRACT_CHECK) $(DROPIN_CASES)/lane.lef \
	  $(DROPIN_CASES)/lane_obstructions.lef,the text outside the pins differs,1 differences)

	$(call dropin_case,pin map,$(DROPIN_PIN_MAP_CHECK) --def $(DROPIN_CASES)/top.def $(DROPIN_MAP),pass)
	$(call dropin_case,pin map moved,$(DROPIN_PIN_MAP_CHECK) --def $(DROPIN_CASES)/top_moved.def \
	  $(DROPIN_MAP),pin hclk: y_um 15.000,1 difference)
	$(call dropin_case,pin map swapped,$(DROPIN_PIN_MAP_CHECK) --def $(DROPIN_CASES)/top_swapped.def \
	  $(DROPIN_MAP),pin hresetn: y_um 14.904,2 differences)
	$(call dropin_case,pin map row missing,$(DROPIN_PIN_MAP_CHECK) --def $(DROPIN_CASES)/top.def \
	  --compare $(DROPIN_CASES)/pin_map_missing.csv,pin hresetn is not in,1 difference)
