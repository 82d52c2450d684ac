# ----------------------------------------------------------------------
# equiv.mk    eqcheck of the routed netlist against the RTL
# ----------------------------------------------------------------------

# The proof is a chain of two jobs: the synthesized netlist against the
# RTL, guided by gatesyn's stages, then the routed netlist against the
# synthesized one. Both hold scan_en at 0 and leave scan_out out.

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/
EQUIV_DIR     ?= $(shell readlink -f build)/equiv
EQUIV_IN      := $(EQUIV_DIR)/in
EQUIV_DEF     ?= $(LAYOUT_DIR)/6_final.def
EQUIV_REMOVED := scan_out
EQUIV_BUDGET  := 600
EQUIV_THREADS := 4
EQUIV_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS    := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
OPENROAD      ?= openroad

# ======================================================================
# Reference and stages
# ======================================================================

STAMP_equiv_ref       = $(SYNTH_INPUTS) tools/equiv_ref.tcl
STAMP_WORDS_equiv_ref = $(SYNTH_VERSION) $(PDK_ROOT) $(EQUIV_DIR)

# The stages come from a second synthesis, which must give the flow's
# netlist byte for byte, or they would guide the proof of another one
$(EQUIV_IN)/ref.v: $(call stamp,equiv_ref) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_IN)/stages $(EQUIV_IN)/synth $@
	@mkdir -p $(EQUIV_IN)
	$(SYNTH) tools/equiv_ref.tcl $(EQUIV_IN) $(FLOW_SDC) $(RTL_FILES) > $(EQUIV_DIR)/stages.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/stages.log; exit 1; }
	@cmp $(EQUIV_IN)/synth/nsb.v $(SYNTH_NETLIST) \
	  || { echo "the synthesis with stages gave another netlist than $(SYNTH_NETLIST)"; exit 1; }
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVED) \
	  --findings $(EQUIV_IN)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; rm -f $@; exit 1; }

# ======================================================================
# Netlists
# ======================================================================

$(EQUIV_IN)/synth.v: $(SYNTH_NETLIST) scripts/remove_outputs.py
	@mkdir -p $(EQUIV_IN)
	python3 scripts/remove_outputs.py $< $@ $(EQUIV_REMOVED)

$(EQUIV_IN)/routed.v: $(EQUIV_DEF) scripts/write_netlist.tcl flow/physical_cells.tcl scripts/remove_outputs.py
	@mkdir -p $(EQUIV_IN)
	NETLIST_DEF=$(EQUIV_DEF) NETLIST_OUT=$(EQUIV_DIR)/routed_ports.v $(OPENROAD) -no_init -no_splash \
	  -threads 4 -exit scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@grep -v '^\[INFO' $(EQUIV_DIR)/netlist.log
	python3 scripts/remove_outputs.py $(EQUIV_DIR)/routed_ports.v $@ $(EQUIV_REMOVED)

# ======================================================================
# Jobs
# ======================================================================

# $(call equiv_job,TEMPLATE,NAME,CANDIDATE)
equiv_job = sed -e 's|@KIT@|$(EQUIV_KIT)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
              -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@NAME@|$(2)|g' -e 's|@CANDIDATE@|$(3)|' \
              tools/$(1).yaml > $(EQUIV_DIR)/$(2).yaml

# $(call equiv_run,NAME): leaves eqcheck's exit status in $$status. Only
# 0 is a proof: 1 is a difference, 2 no answer within the budget.
equiv_run = rm -f $(EQUIV_DIR)/$(1).json $(EQUIV_DIR)/$(1).log; \
            (cd $(EQUIV_DIR) && $(EQUIV) --config $(1).yaml) > $(EQUIV_DIR)/$(1).out 2>&1; \
            status=$$?; \
            echo "$(1): $$(grep -h 'Verdict:' $(EQUIV_DIR)/$(1).out | sed 's/^.*Verdict: //')"

.PHONY: equiv equiv-bad

equiv: $(EQUIV_IN)/ref.v $(EQUIV_IN)/synth.v $(EQUIV_IN)/routed.v tools/equiv_rtl.yaml tools/equiv_layout.yaml
	@$(call equiv_job,equiv_rtl,rtl,)
	@$(call equiv_job,equiv_layout,layout,in/routed.v)
	@$(call equiv_run,rtl); \
	if [ $$status -ne 0 ]; then tail -5 $(EQUIV_DIR)/rtl.out; exit 1; fi
	@$(call equiv_run,layout); \
	if [ $$status -ne 0 ]; then tail -5 $(EQUIV_DIR)/layout.out; exit 1; fi
	@echo "EQUIVALENT: $(EQUIV_DEF) to the RTL, through $(SYNTH_NETLIST)"

# Two output bits of the routed netlist swapped, which the second job
# must find as a difference (exit 1)
equiv-bad: $(EQUIV_IN)/ref.v $(EQUIV_IN)/synth.v $(EQUIV_IN)/routed.v tools/equiv_layout.yaml
	@test $$(grep -c '\.X(out_bin\[0\])' $(EQUIV_IN)/routed.v) -eq 1
	@test $$(grep -c '\.X(out_bin\[1\])' $(EQUIV_IN)/routed.v) -eq 1
	sed -e 's/\.X(out_bin\[0\])/.X(out_bin_swap)/' -e 's/\.X(out_bin\[1\])/.X(out_bin[0])/' \
	    -e 's/\.X(out_bin_swap)/.X(out_bin[1])/' $(EQUIV_IN)/routed.v > $(EQUIV_IN)/routed_bad.v
	@$(call equiv_job,equiv_layout,layout_bad,in/routed_bad.v)
	@$(call equiv_run,layout_bad); \
	if [ $$status -ne 1 ]; then \
	  echo "equiv-bad: eqcheck gave exit $$status, not the difference (1)"; exit 1; \
	fi; \
	echo "equiv-bad: the swapped outputs were found, as they must"
