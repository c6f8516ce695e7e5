GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# synthesis: gatesyn runs its Tcl script on a file list, the SDC and a folder
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3)

# layout stages: laypnr takes OpenROAD's Tcl, at a fixed thread count
layout = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit -log $(1)/log $(2)
# the same at a thread count of its own, for report sessions side by side
layout_at = $(LAYPNR) -threads $(3) -no_init -no_splash -exit -log $(1)/log $(2)

# versions that the stamps include, so that a new tool redoes the stages
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# simulator: file list, top, seed and, where given, a two-state start of the
# design (0, 1 or random:N); gate-level runs without the cells' timing. It
# takes every core for its build and run unless SIMULATION_THREADS caps both.
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(if $(filter off,$(RESET_X_ASSERTIONS)),--no-assert) \
  $(if $(4),--two-state=$(4) --two-state-module $(TOP)) \
  $(if $(SIMULATION_THREADS),--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS))
simulate_gates = $(POPPY) sim -f $(1) --top $(2) --seed $(3) -nospecify

# the simulator's error and fatal lines in a log
simulator_errors = grep -E '^(ERROR|FATAL)' $(1)

# failed assertions of a log, one a line as the log's line number and the
# assertion's scope
simulator_failed_assertions = grep -n ' Scope: ' $(1) | sed 's/^\([0-9]*\):.* Scope: /\1:/'
