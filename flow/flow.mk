# ----------------------------------------------------------------------
# flow.mk    Layout stages of nsb, floorplan to placement
# ----------------------------------------------------------------------

LAYOUT_DIR := build/nsb
OPENROAD   ?= openroad

LAYOUT_COMMON := flow/settings.tcl flow/procs.tcl
LAYOUT_HOOKS  := tools/layout_hooks.tcl
LAYOUT_ENV    := DESIGN_NAME=$(DESIGN_NAME) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
                 SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                 REPORTS_DIR=$(LAYOUT_DIR)/reports LOG_DIR=$(LAYOUT_DIR)/logs

# Run one stage script: $(call layout_stage,LOG NAME,SCRIPT)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/logs/$(1).log $(2) > /dev/null \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# ======================================================================
# Stamps
# ======================================================================

STAMP_floorplan       = $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl
STAMP_WORDS_floorplan = $(PNR_VERSION) $(PDK_ROOT) $(FLOW_HOME)
build/stamps/floorplan.sha: $(SYNTH_NETLIST)

STAMP_scan       = $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/scan_replace.tcl
STAMP_WORDS_scan = $(PNR_VERSION)
build/stamps/scan.sha: $(LAYOUT_DIR)/2_floorplan.odb

STAMP_pdn       = $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_COMMON) flow/pdn.tcl
STAMP_WORDS_pdn = $(PNR_VERSION)
build/stamps/pdn.sha: $(LAYOUT_DIR)/3_scan.odb

STAMP_place       = $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_COMMON) flow/place.tcl \
                    flow/scan_stitch.tcl $(FLOW_SDC) constraints/nsb.sdc
STAMP_WORDS_place = $(PNR_VERSION)
build/stamps/place.sha: $(LAYOUT_DIR)/4_pdn.odb

# ======================================================================
# Stages
# ======================================================================

$(LAYOUT_DIR)/2_floorplan.odb: $(call stamp,floorplan)
	$(call layout_stage,2_floorplan,flow/floorplan.tcl)
	@cat $(LAYOUT_DIR)/reports/2_floorplan.rpt

# Before the grid, which the swap does not survive
$(LAYOUT_DIR)/3_scan.odb: $(call stamp,scan)
	$(call layout_stage,3_scan,flow/scan_replace.tcl)
	@cat $(LAYOUT_DIR)/reports/3_scan.rpt

$(LAYOUT_DIR)/4_pdn.odb: $(call stamp,pdn)
	$(call layout_stage,4_pdn,flow/pdn.tcl)
	@cat $(LAYOUT_DIR)/reports/4_pdn.rpt

$(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/5_place.def &: $(call stamp,place)
	$(call layout_stage,5_place,flow/place.tcl)
	@grep -h 'scan:' $(LAYOUT_DIR)/logs/5_place.log
	@cat $(LAYOUT_DIR)/reports/5_place_summary.rpt

# Congestion of a global route on the placed design
$(LAYOUT_DIR)/reports/5_route_estimate.rpt: $(LAYOUT_DIR)/5_place.odb flow/route_estimate.tcl
	$(call layout_stage,5_route_estimate,flow/route_estimate.tcl)
	@grep -A9 'GRT-0096' $(LAYOUT_DIR)/logs/5_route_estimate.log | tail -n +2
	@grep -h 'GRT-9011' $(LAYOUT_DIR)/logs/5_route_estimate.log || true
	@cat $@

# Picture of the placement, drawn by OpenROAD's viewer without a display
$(LAYOUT_DIR)/5_place.png: $(LAYOUT_DIR)/5_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/5_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_picture.log; exit 1; }

.PHONY: floorplan place route-estimate

floorplan: $(LAYOUT_DIR)/4_pdn.odb

place: $(LAYOUT_DIR)/5_place.def $(LAYOUT_DIR)/5_place.png

route-estimate: $(LAYOUT_DIR)/reports/5_route_estimate.rpt

# ======================================================================
# Floorplan check
# ======================================================================

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  | grep -v '^\[INFO' | tee $(LAYOUT_DIR)/reports/check_floorplan.rpt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a placed design with one south basis macro turned
# to face the die edge, in_bin[0] moved to the east edge, and a row of 100
# sites put back under the weight array's south face
check-floorplan-bad: $(PLACED_DEF)
	@corner=$$(sed -n 's/^ *- u_weight_mem\.gen_bank\\\[0\\\]\.gen_element\\\[0\\\]\.u_ram\.u_macro .* ( \([0-9]*\) \([0-9]*\) ) .*/\1 \2/p' \
	  $(PLACED_DEF)); \
	test -n "$$corner" || { echo "check-floorplan-bad: no weight macro A0 in $(PLACED_DEF)"; exit 1; }; \
	set -- $$corner; \
	sed -e '0,/512x64_c2_bm_bist + FIXED \(.*\) FS ;/s//512x64_c2_bm_bist + FIXED \1 N ;/' \
	    -e '/^ *- in_bin\[0\] + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 3000000 /' \
	    -e "0,/^ROW /s//ROW FACE_ROW CoreSite $$1 $$(($$2 - 3780)) N DO 100 BY 1 STEP 480 0 ;\nROW /" \
	    $(PLACED_DEF) > $(LAYOUT_DIR)/bad_floorplan.def
	@CHECK_DEF=$(LAYOUT_DIR)/bad_floorplan.def $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(LAYOUT_DIR)/reports/check_floorplan_bad.rpt; \
	status=$$?; \
	grep -E '^FAIL|misplaced|CHECK' $(LAYOUT_DIR)/reports/check_floorplan_bad.rpt; \
	if [ $$status -eq 0 ]; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi; \
	for item in 'B3 pins face north' 'south face of the array clear' 'signal pins on their edges'; do \
	  grep -q "^FAIL .*$$item" $(LAYOUT_DIR)/reports/check_floorplan_bad.rpt \
	    || { echo "check-floorplan-bad: no failure for $$item"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: the check failed the bad floorplan, as it must"

# ======================================================================
# Clock tree, routing and final layout
# ======================================================================

LAYOUT_SDC := $(FLOW_SDC) constraints/nsb.sdc

STAMP_cts       = $(LAYOUT_DIR)/5_place.odb $(LAYOUT_COMMON) flow/cts.tcl $(LAYOUT_SDC) $(LAYOUT_HOOKS)
STAMP_WORDS_cts = $(PNR_VERSION)
build/stamps/cts.sha: $(LAYOUT_DIR)/5_place.odb

STAMP_route       = $(LAYOUT_DIR)/6_1_cts.odb $(LAYOUT_COMMON) flow/route.tcl $(LAYOUT_SDC)
STAMP_WORDS_route = $(PNR_VERSION)
build/stamps/route.sha: $(LAYOUT_DIR)/6_1_cts.odb

STAMP_eco       = $(LAYOUT_DIR)/6_3_route.odb $(LAYOUT_COMMON) flow/eco.tcl $(LAYOUT_SDC)
STAMP_WORDS_eco = $(PNR_VERSION)
build/stamps/eco.sha: $(LAYOUT_DIR)/6_3_route.odb

STAMP_final       = $(LAYOUT_DIR)/6_4_eco.odb $(LAYOUT_COMMON) flow/final.tcl
STAMP_WORDS_final = $(PNR_VERSION)
build/stamps/final.sha: $(LAYOUT_DIR)/6_4_eco.odb

STAMP_gds       = $(LAYOUT_DIR)/6_final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS)
STAMP_WORDS_gds = $(shell klayout -v 2>/dev/null)
build/stamps/gds.sha: $(LAYOUT_DIR)/6_final.def

$(LAYOUT_DIR)/6_1_cts.odb: $(call stamp,cts)
	$(call layout_stage,6_1_cts,flow/cts.tcl)
	@cat $(LAYOUT_DIR)/reports/6_1_cts_summary.rpt

$(LAYOUT_DIR)/6_2_grt.odb $(LAYOUT_DIR)/6_3_route.odb &: $(call stamp,route)
	$(call layout_stage,6_3_route,flow/route.tcl)
	@grep -h 'GRT-9010\|GRT-9011' $(LAYOUT_DIR)/logs/6_3_route.log || true
	@cat $(LAYOUT_DIR)/reports/6_2_grt_summary.rpt
	@grep -h 'DRT-0199' $(LAYOUT_DIR)/logs/6_3_route.log | tail -1

$(LAYOUT_DIR)/6_4_eco.odb: $(call stamp,eco)
	$(call layout_stage,6_4_eco,flow/eco.tcl)
	@cat $(LAYOUT_DIR)/reports/6_4_eco_summary.rpt

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def &: $(call stamp,final)
	$(call layout_stage,6_final,flow/final.tcl)

# GDS merge by KLayout, with the kit's layouts read from the kit
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW  := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS  := $(KIT_FLOW)/lef/sg13g2_tech.lef $(KIT_FLOW)/lef/sg13g2_stdcell.lef \
             $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
             $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

$(LAYOUT_DIR)/6_final.gds: $(call stamp,gds)
	klayout -zz -r flow/stream_gds.py \
	  -rd in_def=$(abspath $(LAYOUT_DIR)/6_final.def) -rd out_gds=$(abspath $@) \
	  -rd tech_file=$(KIT_FLOW)/sg13g2.lyt -rd map_file=$(KIT_FLOW)/sg13g2.map \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/6_gds.log

# Picture of the routed layout
$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd in_gds=$(abspath $<) -rd out_png=$(abspath $@) \
	  -rd layer_file=$(KIT_FLOW)/sg13g2.lyp > $(LAYOUT_DIR)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_picture.log; exit 1; }

.PHONY: cts route eco final gds

cts: $(LAYOUT_DIR)/6_1_cts.odb

route: $(LAYOUT_DIR)/6_3_route.odb

eco: $(LAYOUT_DIR)/6_4_eco.odb

final: $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.png

gds: final

# ======================================================================
# Hand-off views
# ======================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_MODES   := func bist shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_SETS    := stuck transition

# Each view as KIND:FILE, in the order of the view list
HANDOFF_VIEWS := DEF:nsb.def Database:nsb.odb GDS:nsb.gds LEF:nsb.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),Liberty:nsb_$(corner).lib) \
                 Netlist:nsb.v Netlist:nsb_pg.v $(foreach corner,$(HANDOFF_CORNERS),SPEF:nsb_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),SDC:nsb_$(mode).sdc) \
                 Pins:nsb_pins_west.csv Pins:nsb_pins_east.csv Pins:nsb_pins_north.csv \
                 Scan:nsb_scan_chains.txt \
                 $(foreach set,$(HANDOFF_SETS),Patterns:nsb_$(set).pat) \
                 $(foreach set,$(HANDOFF_SETS),STIL:nsb_$(set).stil) \
                 $(foreach set,$(HANDOFF_SETS),Coverage:nsb_$(set)_coverage.txt)
HANDOFF_FILES := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(lastword $(subst :, ,$(view))))

# Parasitics of each corner
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nsb_$(corner).spef)

# Views written from the routed layout in one session
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,nsb.lef nsb.v nsb_pg.v \
                  nsb_pins_west.csv nsb_pins_east.csv nsb_pins_north.csv) $(HANDOFF_SPEF)

# Mode func without the neighbours' driving cell, for the timing models
HANDOFF_TIMING_SDC := $(HANDOFF_DIR)/timing/func.sdc $(HANDOFF_DIR)/timing/nsb.sdc

# Run one hand-off script, with its logs beside the views and never in
# the layout folder: $(call handoff_stage,LOG NAME,SCRIPT,VARIABLES)
define handoff_stage
	@mkdir -p $(HANDOFF_DIR)/logs
	$(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(3) $(PNR) -log $(HANDOFF_DIR)/logs/$(1).log $(2) > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

STAMP_handoff       = $(LAYOUT_DIR)/6_final.odb $(LAYOUT_COMMON) flow/handoff.tcl flow/physical_cells.tcl
STAMP_WORDS_handoff = $(PNR_VERSION)
build/stamps/handoff.sha: $(LAYOUT_DIR)/6_final.odb

STAMP_handoff_sdc       = $(LAYOUT_DIR)/6_final.odb $(HANDOFF_SPEF) $(LAYOUT_COMMON) \
                          flow/handoff_sdc.tcl constraints/nsb.sdc \
                          $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
STAMP_WORDS_handoff_sdc = $(PNR_VERSION)
build/stamps/handoff_sdc.sha: $(LAYOUT_DIR)/6_final.odb $(HANDOFF_SPEF)

STAMP_handoff_lib       = $(LAYOUT_DIR)/6_final.odb $(HANDOFF_SPEF) flow/settings.tcl \
                          flow/handoff_lib.tcl $(HANDOFF_TIMING_SDC)
STAMP_WORDS_handoff_lib = $(PNR_VERSION)
build/stamps/handoff_lib.sha: $(LAYOUT_DIR)/6_final.odb $(HANDOFF_SPEF) $(HANDOFF_TIMING_SDC)

$(HANDOFF_LAYOUT) &: $(call stamp,handoff)
	$(call handoff_stage,handoff,flow/handoff.tcl)
	@grep -h '^handoff:' $(HANDOFF_DIR)/logs/handoff.log

$(HANDOFF_DIR)/nsb_%.sdc: $(call stamp,handoff_sdc)
	$(call handoff_stage,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@)

# func.sdc sources nsb.sdc from its own folder, so the copy without the
# driving cell stands beside a copy of func.sdc. The rule fails if the
# line is not found or is written in another form.
$(HANDOFF_TIMING_SDC) &: constraints/func.sdc constraints/nsb.sdc
	@mkdir -p $(HANDOFF_DIR)/timing
	sed '/^set_driving_cell /d' constraints/nsb.sdc > $(HANDOFF_DIR)/timing/nsb.sdc
	@if grep -q set_driving_cell $(HANDOFF_DIR)/timing/nsb.sdc || \
	    cmp -s constraints/nsb.sdc $(HANDOFF_DIR)/timing/nsb.sdc; then \
	  echo "handoff: set_driving_cell not removed from nsb.sdc"; rm -f $(HANDOFF_TIMING_SDC); exit 1; \
	fi
	cp constraints/func.sdc $(HANDOFF_DIR)/timing/func.sdc

$(HANDOFF_DIR)/nsb_%.lib: $(call stamp,handoff_lib)
	$(call handoff_stage,lib_$*,flow/handoff_lib.tcl,HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/timing/func.sdc HANDOFF_OUT=$@)

$(HANDOFF_DIR)/nsb.gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/nsb.def: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/nsb.odb: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# The chain order is written at stitching, and no later stage changes it
$(HANDOFF_DIR)/nsb_scan_chains.txt: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/reports/scan_chains.txt $@

# Scan patterns, copied from the generator's folder, which is named here
# again because atpg.mk is included after this file. The copies never
# start the generator, which runs for a quarter of an hour: a missing set
# stops the hand-off, and make atpg writes it.
HANDOFF_ATPG := build/atpg

# Copy one file of a pattern set: $(call handoff_atpg,VIEW,SET/FILE)
define handoff_atpg
$(HANDOFF_DIR)/$(1): $(HANDOFF_ATPG)/$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach set,$(HANDOFF_SETS), \
  $(eval $(call handoff_atpg,nsb_$(set).pat,$(set)/$(set).pat)) \
  $(eval $(call handoff_atpg,nsb_$(set).stil,$(set)/$(set).stil)) \
  $(eval $(call handoff_atpg,nsb_$(set)_coverage.txt,$(set)/$(set)_report.txt)))

$(foreach set,$(HANDOFF_SETS),$(addprefix $(HANDOFF_ATPG)/$(set)/$(set),.pat .stil _report.txt)):
	@echo "handoff: no $@, run make atpg to write the $(notdir $(@D)) set"; exit 1

$(HANDOFF_DIR)/views.txt: $(HANDOFF_FILES)
	@for view in $(HANDOFF_VIEWS); do \
	  file=$${view#*:}; \
	  printf '%-8s %-28s %s\n' $${view%%:*} $$file $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-64); \
	done > $@
	@cat $@

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_DIR)/views.txt

# ======================================================================
# Hand-off check
# ======================================================================

# The views are read, never made, so the check starts no layout stage
handoff-check:
	@test -r $(HANDOFF_DIR)/views.txt || { echo "no view list at $(HANDOFF_DIR)/views.txt"; exit 1; }
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/views.txt | tee $(HANDOFF_DIR)/check.rpt; \
	  exit $${PIPESTATUS[0]}

# Bad views, each fault in a copy of one view:
#   LEF        in_i[5] left out, tap_tdo turned into an input
#   Liberty    fast model without out_set[2] and clk arcs, out_valid an input
#   Pins       in_bin[3] twice on the west edge, out_data[100] left out east
#   Scan       first two flops of chain 0 swapped
#   SDC        clk at 20 ns in shift, 2.6 ns into in_i[5] in func, no max
#              output delay on out_data[7] and the BIST enable held at 0
#              in bist, a clock latency that the check does not read in
#              capture
#   DEF        die 1900 um high, in_q[3] renamed
#   Database   the first 64 kB of the DEF
#   Patterns   load 3 of stuck pattern 2 one bit short, chain 3 given 900
#              flops in the transition lengths
#   STIL       Call of the last stuck pattern left out
#   Coverage   stuck pattern count one too high
# Each fault must fail under its key, and with the file or pin given
# after @ in its line.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_BAD_FAULTS := lef-pins lef-pins@tap_tdo liberty-ports liberty-ports@out_valid liberty-clk \
                      pins-west pins-east scan-chains \
                      sdc-clocks@nsb_shift.sdc sdc-budgets@nsb_func.sdc sdc-budgets@nsb_bist.sdc \
                      sdc-modes@nsb_bist.sdc \
                      sdc@nsb_capture.sdc def-die def-pins database \
                      patterns-format@nsb_stuck.pat patterns-chains@nsb_transition.pat \
                      stil@nsb_stuck.stil coverage@nsb_stuck_coverage.txt

handoff-check-bad:
	@test -r $(HANDOFF_DIR)/views.txt || { echo "no view list at $(HANDOFF_DIR)/views.txt"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(notdir $(HANDOFF_FILES)) views.txt; do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_BAD)/$$file; done
	@cd $(HANDOFF_BAD) && rm nsb.lef nsb_fast.lib nsb_pins_west.csv nsb_pins_east.csv \
	  nsb_scan_chains.txt nsb_shift.sdc nsb_func.sdc nsb_bist.sdc nsb_capture.sdc nsb.def nsb.odb \
	  nsb_stuck.pat nsb_transition.pat nsb_stuck.stil nsb_stuck_coverage.txt
	sed -e '/^  PIN in_i\[5\]$$/,/^  END in_i\[5\]$$/d' \
	    -e '/^  PIN tap_tdo$$/,/^  END tap_tdo$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(HANDOFF_DIR)/nsb.lef > $(HANDOFF_BAD)/nsb.lef
	sed -e '/^    pin("out_set\[2\]") {$$/,/^    }$$/d' -e 's/related_pin : "clk"/related_pin : "tck"/' \
	    -e '/^    pin("out_valid") {$$/,/^    }$$/s/direction : output;/direction : input;/' \
	  $(HANDOFF_DIR)/nsb_fast.lib > $(HANDOFF_BAD)/nsb_fast.lib
	sed '/,in_bin\[3\],/p' $(HANDOFF_DIR)/nsb_pins_west.csv > $(HANDOFF_BAD)/nsb_pins_west.csv
	sed '/,out_data\[100\],/d' $(HANDOFF_DIR)/nsb_pins_east.csv > $(HANDOFF_BAD)/nsb_pins_east.csv
	sed '2{h;d};3G' $(HANDOFF_DIR)/nsb_scan_chains.txt > $(HANDOFF_BAD)/nsb_scan_chains.txt
	sed 's/^create_clock -name clk -period 40.0000 /create_clock -name clk -period 20.0000 /' \
	  $(HANDOFF_DIR)/nsb_shift.sdc > $(HANDOFF_BAD)/nsb_shift.sdc
	sed 's/^set_input_delay 3.1000 \(.* -max .*{in_i\[5\]}\]\)$$/set_input_delay 2.6000 \1/' \
	  $(HANDOFF_DIR)/nsb_func.sdc > $(HANDOFF_BAD)/nsb_func.sdc
	sed -e '/^set_output_delay .* -max .*{out_data\[7\]}\]$$/d' \
	    -e 's/^set_case_analysis 1 \(\[get_pins {u_mbist\.bist_en.*\)$$/set_case_analysis 0 \1/' \
	  $(HANDOFF_DIR)/nsb_bist.sdc > $(HANDOFF_BAD)/nsb_bist.sdc
	{ cat $(HANDOFF_DIR)/nsb_capture.sdc; echo 'set_clock_latency -source 0.5 [get_clocks {clk}]'; } \
	  > $(HANDOFF_BAD)/nsb_capture.sdc
	sed -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;$$/DIEAREA ( 0 0 ) ( \1 1900000 ) ;/' \
	    -e 's/^    - in_q\[3\] + NET /    - in_q[30] + NET /' $(HANDOFF_DIR)/nsb.def > $(HANDOFF_BAD)/nsb.def
	head -c 65536 $(HANDOFF_DIR)/nsb.def > $(HANDOFF_BAD)/nsb.odb
	sed '/^pattern 2 /,/^pattern 3 /s/^\(load 3 .*\).$$/\1/' \
	  $(HANDOFF_DIR)/nsb_stuck.pat > $(HANDOFF_BAD)/nsb_stuck.pat
	sed 's/^\(lengths\( [0-9]*\)\{3\}\) [0-9]*/\1 900/' \
	  $(HANDOFF_DIR)/nsb_transition.pat > $(HANDOFF_BAD)/nsb_transition.pat
	@count=$$(sed -n 's/^patterns \([0-9]*\)$$/\1/p;/^pattern 0 /q' $(HANDOFF_DIR)/nsb_stuck.pat); \
	test -n "$$count" || { echo "handoff-check-bad: no pattern count in nsb_stuck.pat"; exit 1; }; \
	sed "/^  \"pattern $$((count - 1))\": Call /,/; }$$/d" \
	  $(HANDOFF_DIR)/nsb_stuck.stil > $(HANDOFF_BAD)/nsb_stuck.stil
	@count=$$(sed -n 's/^patterns \([0-9]*\) .*/\1/p' $(HANDOFF_DIR)/nsb_stuck_coverage.txt); \
	test -n "$$count" || { echo "handoff-check-bad: no pattern count in nsb_stuck_coverage.txt"; exit 1; }; \
	sed "s/^patterns $$count /patterns $$((count + 1)) /" \
	  $(HANDOFF_DIR)/nsb_stuck_coverage.txt > $(HANDOFF_BAD)/nsb_stuck_coverage.txt
	@python3 scripts/check_handoff.py $(HANDOFF_BAD)/views.txt > $(HANDOFF_BAD)/check.rpt; \
	status=$$?; grep -E '^FAIL|^HANDOFF' $(HANDOFF_BAD)/check.rpt | cut -c1-200; \
	if [ $$status -eq 0 ]; then echo "handoff-check-bad: the check passed bad views"; exit 1; fi; \
	for fault in $(HANDOFF_BAD_FAULTS); do \
	  key=$${fault%%@*}; file=$${fault#$$key}; file=$${file#@}; \
	  grep -q "^FAIL $$key .*$$file" $(HANDOFF_BAD)/check.rpt \
	    || { echo "handoff-check-bad: $$key passed a bad view $$file"; exit 1; }; \
	done; \
	echo "handoff-check-bad: the check failed the bad views, as it must"
