SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null)

# synthesize OUT_DIR, RTL_FILES, SDC
synthesize = mkdir -p $(1) && \
  SYNTH_OUT=$(1) SYNTH_FILES="$(2)" SYNTH_SDC="$(3)" THREADS=$(THREADS) TMPDIR=/tmp \
  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

# layout SCRIPT, LOG, ENVIRONMENT
layout = mkdir -p $(dir $(2)) && \
  $(3) TMPDIR=/tmp $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || \
  { tail -n 30 $(2); exit 1; }

# the same, but an SDC name that matches nothing stops the run
layout_strict = mkdir -p $(dir $(2)) && \
  $(3) LAYOUT_SCRIPT=$(1) TMPDIR=/tmp $(LAYOUT_TOOL) --no-guess -no_splash -exit -threads $(THREADS) -log $(2) \
  tools/strict.tcl > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# equivalence of a layout netlist with the RTL: WORK_DIR, NETLIST, RTL_FILES
equivalence = tools/equiv.sh $(1) $(2) $(SYNTH_DIR)/stages "$(3)"

# simulation in four states, compiled and run at once
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim --threads $(THREADS)

# procs of the layout tool's own commands, which layout scripts source by this name
LAYOUT_HOOKS := tools/layout_hooks.tcl
