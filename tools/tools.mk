THREADS ?= 6

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) -threads $(THREADS)

# place and route
PNR = laypnr -exit -no_splash -threads $(THREADS)

# pictures
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# sign-off and own checks
SIGNOFF = signoff
PYTHON = python3

# procedures that give the layout scripts the router's own options
PNR_HOOKS = tools/pnr_hooks.tcl
FLAT_HOOKS = tools/flat_hooks.tcl
