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

# Results that a check makes for itself, outside the stages, are redone
# the same way. $(call inputs_hash,FILES,WORDS) prints one hash of the
# files' content and the words; a recipe keeps it in RESULT.inputs and
# makes RESULT again when the file is missing or the hash differs.
inputs_hash = { sha256sum $(1) && echo '$(2)'; } | sha256sum | cut -c1-64

# ======================================================================
# Stages
# ======================================================================

STAMP_synth       = $(SYNTH_INPUTS)
STAMP_WORDS_synth = $(SYNTH_VERSION) $(PDK_ROOT)

include tools/tools.mk
-include flow/flow.mk
-include tb/sim.mk
-include scripts/checks.mk
include atpg/atpg.mk
-include scripts/atpg_checks.mk
include tools/equiv.mk
-include tools/bench_two_state.mk

.PHONY: synth floorplan place bench signoff-ci early check-floorplan ci signoff signoff-record clean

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
# sign-off command at the release bars, compared with the committed
# record, the project's own netlist checks with their bad twins, and the
# hand-off views read back. Each step runs even when one before it fails.
signoff: final
	@status=0; \
	signoff run $(CONFIG) --release --out build/signoff/$(DESIGN_NAME) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# The sign-off command once more on the same layout, writing its figures
# to runs/signoff.csv, which the record check of later runs compares with
signoff-record: final
	signoff run $(CONFIG) --record --out build/signoff/record

# ======================================================================
# CI
# ======================================================================

# Every stage and check, in order, stopping at the first that fails. The
# placed design is checked before the longer routing stages start.
CI_STEPS := check-tools atpg-test synth floorplan place bench signoff-ci early check-floorplan \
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

# ======================================================================
# Congestion of the final global route
# ======================================================================

# The overflowing gcell edges drawn over the floorplan, committed with
# this rule, and the tracks that the detailed route leaves free at the
# 25 hottest of them
CONGESTION_REPORT := $(LAYOUT_DIR)/reports/6_2_congestion_repair.rpt
SRAM_LEFS         := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef)

.PHONY: congestion
congestion:
	@test -r $(LAYOUT_DIR)/6_final.def || { echo "no routed layout at $(LAYOUT_DIR)/6_final.def"; exit 1; }
	python3 scripts/congestion_picture.py $(LAYOUT_DIR)/6_final.def $(CONGESTION_REPORT) doc/congestion.png $(SRAM_LEFS)
	python3 scripts/route_margin.py $(LAYOUT_DIR)/6_final.def $(CONGESTION_REPORT) 25 $(SRAM_LEFS) \
	  | tee $(LAYOUT_DIR)/reports/route_margin.rpt; exit $${PIPESTATUS[0]}

# ======================================================================
# Sign-off excerpts
# ======================================================================

# The worst setup and hold path of each mode at slow and fast, from the
# sign-off run's own reports, the clock figures of the routed database
# with that run's parasitics, one corner a session, the clock network's
# cells and power from that run's power reports, and the hold buffers by
# class
SIGNOFF_RUN   ?= build/signoff/$(DESIGN_NAME)
EXCERPTS_DIR  := build/excerpts
CORNER_slow   := slow_1p08V_125C
CORNER_fast   := fast_1p32V_m40C

.PHONY: excerpts
excerpts:
	@mkdir -p $(EXCERPTS_DIR)
	python3 scripts/path_excerpt.py $(SIGNOFF_RUN) > $(EXCERPTS_DIR)/paths.txt \
	  || { cat $(EXCERPTS_DIR)/paths.txt; exit 1; }
	@set -e; for corner in slow fast; do \
	  CLOCK_ODB=$(LAYOUT_DIR)/6_final.odb CLOCK_CORNER=$$corner \
	  CLOCK_SPEF=$(SIGNOFF_RUN)/parasitics/$$([ $$corner = slow ] && echo $(CORNER_slow) || echo $(CORNER_fast)).spef \
	    $(PNR) scripts/clock_figures.tcl > $(EXCERPTS_DIR)/clock_$$corner.log 2>&1 \
	    || { tail -5 $(EXCERPTS_DIR)/clock_$$corner.log; exit 1; }; \
	done
	@grep -h '^CLOCK' $(EXCERPTS_DIR)/clock_slow.log $(EXCERPTS_DIR)/clock_fast.log | tee $(EXCERPTS_DIR)/clocks.txt
	python3 scripts/clock_power.py $(SIGNOFF_RUN) > $(EXCERPTS_DIR)/clock_power.txt \
	  || { cat $(EXCERPTS_DIR)/clock_power.txt; exit 1; }
	@tail -1 $(EXCERPTS_DIR)/clock_power.txt
	@$(MAKE) --no-print-directory hold-classes
	@head -17 $(EXCERPTS_DIR)/paths.txt

# Hold buffers that the ECO stage added, and every hold buffer of the
# layout, by the class of the pins that they delay
HOLD_LEFS := $(filter-out %sg13g2_tech.lef,$(GDS_LEFS))

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(EXCERPTS_DIR)
	@{ echo "ECO stage"; \
	  python3 scripts/hold_classes.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/reports/6_4_eco_added.txt $(HOLD_LEFS) \
	    || exit 1; \
	  echo; echo "Layout"; \
	  python3 scripts/hold_classes.py $(LAYOUT_DIR)/6_final.def - $(HOLD_LEFS) || exit 1; \
	} > $(EXCERPTS_DIR)/hold_classes.txt; \
	status=$$?; cat $(EXCERPTS_DIR)/hold_classes.txt; exit $$status
