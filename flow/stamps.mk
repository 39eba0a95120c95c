# Stages are redone by the content of their sources and command lines (scripts/stamp.sh), not by dates.
# The kit's files are not hashed: their paths are part of each command line, and their content is the
# installed kit's. A build folder from before the stamps redoes every stage once, unless `make -t` marks it.

STAMP_SH = scripts/stamp.sh
stamp_hash := \#

# $(call stamp,STAMP,SOURCES,SETTINGS); SETTINGS is expanded at the call
stamp = $(eval $(1): FORCE)$(eval $(1): export STAMP_SOURCES := $(2))$(eval \
  $(1): export STAMP_SETTINGS := $(subst $(stamp_hash),\$(stamp_hash),$(subst $$,$$$$,$(3))))

# '+' runs the check under make -n, -q and -t too, so that they also answer by content
stamp_dry = $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),--dry)

%.sha: FORCE
	+@$(STAMP_SH) $(stamp_dry) $@

.PHONY: FORCE
FORCE:

# touched sources redo nothing, changed content and settings redo the stages that use them
.PHONY: stamps-test
stamps-test:
	bash tests/test_stamps.sh
