# Stages are redone by the content of their inputs, not by the dates of the sources.
#
# Each stage has a stamp in the build folder, e.g. $(LANE)/stamps/2_1_floorplan.sha, which holds the
# command line the stage runs (its settings: THREADS, effort, derate, library lists, environment) and the
# sha256 of each of its source files (scripts, constraints, RTL). The stamp is checked on every run and
# rewritten only when that text changes (scripts/stamp.sh), so its date moves only on a change. A stage
# depends on its stamp and on the outputs of the stages before it, which are build products and so have
# consistent dates. `cat` a stamp to see what a stage was built from.
#
# The kit's files under $(PLATFORM_DIR) (libraries, LEF, GDS, rules) are not hashed: their paths are in
# the settings, so a change of library list or platform redoes the stages, but their content is taken as
# fixed by the installed kit (hashing the libraries on every run would cost more than it gives).
#
# A build folder made before the stamps has none, so its first run redoes every stage. If that folder is
# known to match the sources, `make -t TARGETS` once writes the stamps and marks its outputs current.

STAMP_SH = scripts/stamp.sh
stamp_hash := \#

# $(call stamp,STAMP,SOURCES,SETTINGS) declares the stamp STAMP of a stage, to be named among the stage's
# prerequisites. SETTINGS is expanded here, so it may only use variables defined above the call.
stamp = $(eval $(1): FORCE)$(eval $(1): export STAMP_SOURCES := $(2))$(eval \
  $(1): export STAMP_SETTINGS := $(subst $(stamp_hash),\$(stamp_hash),$(subst $$,$$$$,$(3))))

# '+' runs the check under make -n, -q and -t too, so that they answer by content as well; -n and -q
# only look, and the stamps they change are put back by the next run
stamp_dry = $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),--dry)

%.sha: FORCE
	+@$(STAMP_SH) $(stamp_dry) $@

.PHONY: FORCE
FORCE:

# touched sources redo nothing, changed content and settings redo the stages that use them
.PHONY: stamps-test
stamps-test:
	bash tests/test_stamps.sh
