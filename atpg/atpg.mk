# ----------------------------------------------------------------------
# atpg.mk    Build, test and run the scan pattern generator
# ----------------------------------------------------------------------

ATPG_OUT     := build/atpg
ATPG         := $(ATPG_OUT)/bin/atpg
ATPG_SOURCES := $(wildcard atpg/src/*.cpp atpg/src/*.h)
ATPG_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_CELLS   := --liberty $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ATPG_MACROS  := $(foreach size,512x64 256x32, \
                  --macro-liberty $(ATPG_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# Every run takes 8 threads and seed 1, so that it gives the same patterns
ATPG_THREADS := 8
ATPG_SEED    := 1

.PHONY: atpg atpg-test

# No -march=native, which gcc 12 miscompiles on some hosts
$(ATPG): $(ATPG_SOURCES)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -Wextra -Werror -o $@ atpg/src/*.cpp -lcadical

# ======================================================================
# Tests on small circuits
# ======================================================================

ATPG_TEST_DIR := $(ATPG_OUT)/tests

# $(call atpg_test,NETLIST,SET,FOLDER,THREADS)
atpg_test = $(ATPG) $(ATPG_CELLS) --netlist $(1) --chains atpg/tests/consensus_chains.txt \
            --set $(2) --out $(ATPG_TEST_DIR)/$(3) --threads $(4) --no-tap > $(ATPG_TEST_DIR)/$(3).log 2>&1

# The bad circuits are the consensus circuit with a cell that the kit
# lacks, and with a comma left out of line 37
ATPG_GOOD := atpg/tests/consensus.v

atpg-test: $(ATPG)
	@rm -rf $(ATPG_TEST_DIR) && mkdir -p $(ATPG_TEST_DIR)
	@sed 's/sg13g2_xor2_1 gate_c/sg13g2_xor7_1 gate_c/' $(ATPG_GOOD) > $(ATPG_TEST_DIR)/unknown_cell.v
	@sed '37s/\.X(out_f), \.A(f_d)/.X(out_f) .A(f_d)/' $(ATPG_GOOD) > $(ATPG_TEST_DIR)/bad_line.v
	@! cmp -s $(ATPG_GOOD) $(ATPG_TEST_DIR)/unknown_cell.v && ! cmp -s $(ATPG_GOOD) $(ATPG_TEST_DIR)/bad_line.v \
	  || { echo "atpg-test: a bad circuit was not made"; exit 1; }
	@$(call atpg_test,$(ATPG_GOOD),stuck,first,2) || { tail -5 $(ATPG_TEST_DIR)/first.log; exit 1; }
	@$(call atpg_test,$(ATPG_GOOD),stuck,second,2) || { tail -5 $(ATPG_TEST_DIR)/second.log; exit 1; }
	@faults=$(ATPG_TEST_DIR)/first/stuck_faults.txt; \
	grep -q '^UT sa0 gate_bc X -1 redundant ' $$faults \
	  || { echo "atpg-test: the consensus term was not proved redundant"; exit 1; }; \
	test $$(grep -c ' redundant ' $$faults) -eq 1 \
	  || { echo "atpg-test: more than the consensus term proved redundant"; exit 1; }; \
	for fault in 'sa0 gate_ab X' 'sa1 gate_ab X' 'sa1 gate_ab B' 'sa0 gate_c A' 'sa1 gate_c B' \
	             'sa0 gate_a_n_c X' 'sa1 gate_out X' 'sa1 flop_f RESET_B'; do \
	  grep -Eq "^DS $$fault [1-9][0-9]* " $$faults || { echo "atpg-test: $$fault not detected"; exit 1; }; \
	done; \
	grep -q '^test coverage 100.00%$$' $(ATPG_TEST_DIR)/first/stuck_report.txt \
	  || { echo "atpg-test: test coverage below 100%"; exit 1; }; \
	cmp -s $(ATPG_TEST_DIR)/first/stuck.pat $(ATPG_TEST_DIR)/second/stuck.pat \
	  || { echo "atpg-test: two runs gave different patterns"; exit 1; }
	@$(call atpg_test,$(ATPG_GOOD),transition,transition,2) || { tail -5 $(ATPG_TEST_DIR)/transition.log; exit 1; }
	@grep -Eq '^DS (str|stf) gate_ab X [1-9]' $(ATPG_TEST_DIR)/transition/transition_faults.txt \
	  || { echo "atpg-test: no transition of gate_ab detected"; exit 1; }
	@if $(call atpg_test,$(ATPG_TEST_DIR)/unknown_cell.v,stuck,unknown_cell,2); then \
	  echo "atpg-test: a netlist with an unknown cell passed"; exit 1; fi; \
	grep -q 'unknown cell sg13g2_xor7_1' $(ATPG_TEST_DIR)/unknown_cell.log \
	  || { echo "atpg-test: the unknown cell failed for another reason"; exit 1; }
	@if $(call atpg_test,$(ATPG_TEST_DIR)/bad_line.v,stuck,bad_line,2); then \
	  echo "atpg-test: a netlist line that cannot be read passed"; exit 1; fi; \
	grep -q 'bad_line.v:37: expected , or )' $(ATPG_TEST_DIR)/bad_line.log \
	  || { echo "atpg-test: the bad line failed for another reason"; exit 1; }
	@echo "ATPG TEST PASS"

# ======================================================================
# Patterns of the routed netlist
# ======================================================================

# The netlist and chain order of the project's checks. A set is made again
# only when the netlist, the order, the generator's sources or its
# settings change.
ATPG_SETS := stuck transition

atpg: checks-netlist $(ATPG)
	@test -r $(SCAN_ORDER) || { echo "no chain order at $(SCAN_ORDER)"; exit 1; }
	@for set in $(ATPG_SETS); do \
	  result=$(ATPG_OUT)/$$set/$$set.pat; \
	  hash=$$($(call inputs_hash,$(CHECKS_NETLIST) $(SCAN_ORDER) $(ATPG_SOURCES),$(ATPG_CELLS) \
	    $(ATPG_MACROS) $(ATPG_THREADS) $(ATPG_SEED))) || exit 1; \
	  if [ -s $$result ] && [ "$$(cat $(ATPG_OUT)/$$set/inputs.sha 2>/dev/null)" = "$$hash" ]; then continue; fi; \
	  rm -rf $(ATPG_OUT)/$$set && mkdir -p $(ATPG_OUT)/$$set; \
	  echo "generating the $$set set into $(ATPG_OUT)/$$set"; \
	  $(ATPG) $(ATPG_CELLS) $(ATPG_MACROS) --netlist $(CHECKS_NETLIST) --chains $(SCAN_ORDER) --set $$set \
	    --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --out $(ATPG_OUT)/$$set.part \
	    > $(ATPG_OUT)/$$set.log 2>&1 || { tail -5 $(ATPG_OUT)/$$set.log; rm -rf $(ATPG_OUT)/$$set.part; exit 1; }; \
	  echo $$hash > $(ATPG_OUT)/$$set.part/inputs.sha; \
	  rm -rf $(ATPG_OUT)/$$set && mv $(ATPG_OUT)/$$set.part $(ATPG_OUT)/$$set; \
	done
	@for set in $(ATPG_SETS); do grep -E '^(test coverage|patterns )' $(ATPG_OUT)/$$set/$${set}_report.txt; done
