# ----------------------------------------------------------------------
# Makefile    Build, check and sign off nsb
# ----------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := ci

DESIGN_NAME := nsb
CONFIG      := signoff/nsb.toml
FLOW_SDC    := constraints/flow.sdc
PLACED_DEF  ?= build/nsb/5_place.def

# Sources in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
  $(error design.json gives no RTL files)
endif

# ======================================================================
# Stage stamps
# ======================================================================

# build/stamps/NAME.sha holds a hash of the files in STAMP_NAME and of the
# words in STAMP_WORDS_NAME, and is rewritten only when that hash changes.
# A stage that depends on $(call stamp,NAME) is therefore redone when the
# content of its inputs changes, whatever their dates. A stamp whose
# inputs are built by another stage names that stage's output as a
# prerequisite of build/stamps/NAME.sha.
stamp = build/stamps/$(1).sha

build/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.list
	@echo '$(STAMP_WORDS_$*)' >> $@.list
	@sha256sum < $@.list > $@.new
	@rm $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ======================================================================
# Stages
# ======================================================================

STAMP_synth       = $(SYNTH_INPUTS)
STAMP_WORDS_synth = $(SYNTH_VERSION) $(PDK_ROOT)

include tools/tools.mk
-include flow/flow.mk
-include tb/sim.mk
-include scripts/checks.mk
include tools/equiv.mk

.PHONY: synth floorplan place bench signoff-ci early check-floorplan ci signoff clean

synth: $(SYNTH_NETLIST)

# ======================================================================
# Checks
# ======================================================================

# Sources, bench, mutants and coverage
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Constraints in every mode on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The whole sign-off: the layout rebuilt from the committed files, the
# sign-off command with its record, and the project's own netlist checks,
# which run even when the command fails
signoff: final
	@status=0; \
	signoff run $(CONFIG) --record --out build/signoff/$(DESIGN_NAME) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# ======================================================================
# CI
# ======================================================================

# Every stage and check, in order, stopping at the first that fails. The
# placed design is checked before the longer routing stages start.
CI_STEPS := check-tools synth floorplan place bench signoff-ci early check-floorplan \
            cts route eco final route-gate equiv

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step failed"; \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	done; \
	echo "$$passed passed, 0 failed"

clean:
	rm -rf build/nsb build/bench build/signoff build/stamps build/handoff

# ======================================================================
# Layout picture for the README
# ======================================================================

# A reduced copy of the latest layout picture, committed with this rule
LAYOUT_PICTURE ?= $(LAYOUT_DIR)/5_place.png

.PHONY: picture
picture: $(LAYOUT_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 640x -colors 16 -strip doc/layout.png
