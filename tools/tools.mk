# ----------------------------------------------------------------------
# tools.mk    Tool commands and the synthesis rule
# ----------------------------------------------------------------------

# ======================================================================
# Commands
# ======================================================================

# Synthesis
SYNTH := gatesyn

# Place and route, with OpenROAD's command line and Tcl
PNR_THREADS := 8
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# Simulator and equivalence checker
SIM   := poppy
EQUIV := eqcheck

# Versions, which go into the stage stamps
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_DIR     := build/nsb/synth
SYNTH_NETLIST := $(SYNTH_DIR)/nsb.v
SYNTH_LOG     := $(SYNTH_DIR)/synth.log
SYNTH_INPUTS  := tools/synth.tcl $(FLOW_SDC) constraints/nsb.sdc $(RTL_FILES)

# An SDC line that gatesyn can't run is only a warning (SDC-002), and the
# netlist would be built without it, so such a run fails here.
$(SYNTH_NETLIST): $(call stamp,synth)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	  || { tail -20 $(SYNTH_LOG); exit 1; }
	@if grep -q 'SDC-002' $(SYNTH_LOG); then \
	  grep 'SDC-002' $(SYNTH_LOG); rm -f $@; exit 1; fi
	@grep 'FLOW-040' $(SYNTH_LOG)
	@cat $(SYNTH_DIR)/count.txt

# ======================================================================
# Machine
# ======================================================================

# These come with the machine and can't be installed by CI, so a missing
# one stops the run at once
MACHINE_TOOLS := gatesyn laypnr eqcheck openroad verilator klayout signoff

.PHONY: check-tools
check-tools:
	@for tool in $(MACHINE_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"
	@echo "$(PNR_VERSION)"
	@echo "$(EQUIV_VERSION)"
