# ----------------------------------------------------------------------
# checks.mk    Project checks of the netlist that sign-off does not make
# ----------------------------------------------------------------------

# Each check has a -bad target that gives it a bad input and passes only
# when the check fails on it.

include tools/checks_sim.mk

# The routed layout once it exists, else the placed one, each with a
# folder of its own
CHECKS_DEF         ?= $(firstword $(wildcard build/nsb/6_final.def) build/nsb/5_place.def)
CHECKS_DIR         := build/checks/$(basename $(notdir $(CHECKS_DEF)))
CHECKS_NETLIST     := $(CHECKS_DIR)/nsb.v
CHECKS_SIM_TIMEOUT ?= 900
OPENROAD           ?= openroad

SCAN_ORDER  ?= build/nsb/reports/scan_chains.txt
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MODELS      := $(CELL_MODELS) \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Fails unless the log ends the run with its pass line: $(call passed,LOG,LINE)
passed = grep -q '^$(2)' $(1) || { grep -E 'FAIL|ERROR|FATAL|mismatch|failed' $(1) | head -20; tail -5 $(1); exit 1; }

# Passes only when the run failed: $(call failed,STATUS,NAME)
failed = if [ $(1) -eq 0 ]; then echo "$(2): the check passed a bad input"; exit 1; fi; \
         echo "$(2): the check failed the bad input, as it must"

.PHONY: checks checks-bad checks-netlist scan-shift scan-shift-bad bist-netlist bist-netlist-bad \
        reset-x reset-x-bad ir-both ir-both-bad latency latency-bad

checks: scan-shift bist-netlist reset-x ir-both latency macro-port atpg-patterns

checks-bad: scan-shift-bad bist-netlist-bad reset-x-bad ir-both-bad latency-bad macro-port-bad atpg-patterns-bad

# ======================================================================
# Netlist
# ======================================================================

# The layout and the chain order are read, never made: a check must not
# start the layout stages, so the netlist is rewritten here only when the
# layout or the scripts that write it change
CHECKS_NETLIST_INPUTS := $(CHECKS_DEF) scripts/write_netlist.tcl flow/physical_cells.tcl

checks-netlist:
	@test -r $(CHECKS_DEF) || { echo "no layout at $(CHECKS_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@hash=$$($(call inputs_hash,$(CHECKS_NETLIST_INPUTS),$(OPENROAD))) || exit 1; \
	if [ ! -s $(CHECKS_NETLIST) ] || [ "$$(cat $(CHECKS_NETLIST).inputs 2>/dev/null)" != "$$hash" ]; then \
	  echo "writing $(CHECKS_NETLIST) from $(CHECKS_DEF)"; \
	  rm -f $(CHECKS_NETLIST).inputs; \
	  NETLIST_DEF=$(CHECKS_DEF) NETLIST_OUT=$(CHECKS_NETLIST) $(OPENROAD) -no_init -no_splash -threads 4 \
	    -exit scripts/write_netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/netlist.log; rm -f $(CHECKS_NETLIST); exit 1; }; \
	  grep -v '^\[INFO' $(CHECKS_DIR)/netlist.log; \
	  echo $$hash > $(CHECKS_NETLIST).inputs; \
	fi

# ======================================================================
# Scan shift
# ======================================================================

SCAN_DIR := $(CHECKS_DIR)/scan

scan-shift: checks-netlist
	@test -r $(SCAN_ORDER) || { echo "no chain order at $(SCAN_ORDER)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 scripts/check_scan_chains.py $(CHECKS_NETLIST) $(SCAN_ORDER) --lengths $(SCAN_DIR)/lengths.hex
	$(call checks_sim,scan_tb,$(MODELS) $(CHECKS_NETLIST) tests/scan/scan_tb.sv,$(SCAN_DIR)/shift.log,+lengths=$(SCAN_DIR)/lengths.hex) \
	  || { tail -25 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^chain|^SCAN' $(SCAN_DIR)/shift.log
	@$(call passed,$(SCAN_DIR)/shift.log,SCAN SHIFT PASS)

# The order with the last flop of chain 9 left out, as if the order
# and the netlist had parted: both the trace and the shift must fail
scan-shift-bad: checks-netlist
	@test -r $(SCAN_ORDER) || { echo "no chain order at $(SCAN_ORDER)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	line=$$(awk '/^chain /{chain = $$2} chain == 9 && NF == 1 {last = NR} END {print last}' $(SCAN_ORDER)); \
	sed "$${line}d" $(SCAN_ORDER) > $(SCAN_DIR)/bad_order.txt
	@python3 scripts/check_scan_chains.py $(CHECKS_NETLIST) $(SCAN_DIR)/bad_order.txt \
	  --lengths $(SCAN_DIR)/bad_lengths.hex | grep -E 'FAIL|chains:'; \
	$(call failed,$${PIPESTATUS[0]},scan-shift-bad trace)
	@$(call checks_sim,scan_tb,$(MODELS) $(CHECKS_NETLIST) tests/scan/scan_tb.sv,$(SCAN_DIR)/bad_shift.log,+lengths=$(SCAN_DIR)/bad_lengths.hex); \
	status=$$?; grep -E 'mismatches$$|^SCAN' $(SCAN_DIR)/bad_shift.log | grep -v ' 0 mismatches'; \
	$(call failed,$$status,scan-shift-bad shift)

# ======================================================================
# Memory BIST through the TAP
# ======================================================================

BIST_DIR := $(CHECKS_DIR)/bist

# The macro, word and bit of the injected fault, macros numbered as in
# BIST_STATUS
FAULT_MACRO := 17
FAULT_WORD  := 90
FAULT_BIT   := 9

bist-netlist: checks-netlist
	@mkdir -p $(BIST_DIR)
	$(call checks_sim,bist_tb,$(MODELS) $(CHECKS_NETLIST) tests/bist/bist_tb.sv,$(BIST_DIR)/bist.log,) \
	  || { tail -25 $(BIST_DIR)/bist.log; exit 1; }
	@grep -E '^BIST|^done' $(BIST_DIR)/bist.log
	@$(call passed,$(BIST_DIR)/bist.log,BIST NETLIST PASS)

bist-netlist-bad: checks-netlist
	@mkdir -p $(BIST_DIR)
	python3 scripts/sram_fault.py --netlist $(CHECKS_NETLIST) --models $(SRAM_MODELS) \
	  --macro $(FAULT_MACRO) --word $(FAULT_WORD) --bit $(FAULT_BIT) --out $(BIST_DIR)/fault
	@$(call checks_sim,bist_tb,$(MODELS) $(BIST_DIR)/fault/core_stuck.v $(BIST_DIR)/fault/macro_stuck.v \
	  $(BIST_DIR)/fault/nsb_stuck.v tests/bist/bist_tb.sv,$(BIST_DIR)/bist_bad.log,); \
	status=$$?; grep -E '^BIST|^done|^macro' $(BIST_DIR)/bist_bad.log; \
	grep -q '^BIST_FAIL valid 1 macro $(FAULT_MACRO) address $(FAULT_WORD)$$' $(BIST_DIR)/bist_bad.log \
	  || { echo "bist-netlist-bad: the fault was not located at macro $(FAULT_MACRO) word $(FAULT_WORD)"; exit 1; }; \
	$(call failed,$$status,bist-netlist-bad)

# ======================================================================
# Reset from X
# ======================================================================

RESET_DIR := $(CHECKS_DIR)/reset

reset-x: checks-netlist
	@mkdir -p $(RESET_DIR)
	$(call checks_sim,reset_tb,$(MODELS) $(CHECKS_NETLIST) tests/reset/reset_tb.sv,$(RESET_DIR)/reset.log,) \
	  || { head -20 $(RESET_DIR)/reset.log; tail -3 $(RESET_DIR)/reset.log; exit 1; }
	@$(call passed,$(RESET_DIR)/reset.log,RESET X PASS)
	@grep '^RESET' $(RESET_DIR)/reset.log

# Neither reset is asserted, so every register stays at X
reset-x-bad: checks-netlist
	@mkdir -p $(RESET_DIR)
	@$(call checks_sim,reset_tb,$(MODELS) $(CHECKS_NETLIST) tests/reset/reset_tb.sv,$(RESET_DIR)/reset_bad.log,+skip_reset); \
	status=$$?; grep '^RESET' $(RESET_DIR)/reset_bad.log; \
	$(call failed,$$status,reset-x-bad)

# ======================================================================
# Static IR drop of both loads
# ======================================================================

IR_DIR := $(CHECKS_DIR)/ir

# A window of the bench's workload run, inside the refresh of its second
# set: cycles 30,000 to 32,000
IR_WINDOW := +start_ns=230760 +length_ns=15384
IR_VCD    := $(IR_DIR)/workload.vcd
IR_SCOPE  := workload_window/bench/dut
IR_TIMEOUT ?= 3600

# The window is simulated again whenever the netlist or the bench changes
IR_VCD_INPUTS := $(CHECKS_NETLIST) rtl/nsb_pkg.sv tb/nsb_tb.sv tests/power/workload_window.sv

ir-both: checks-netlist
	@mkdir -p $(IR_DIR)
	@hash=$$($(call inputs_hash,$(IR_VCD_INPUTS),$(IR_WINDOW))) || exit 1; \
	if [ ! -s $(IR_VCD) ] || [ "$$(cat $(IR_VCD).inputs 2>/dev/null)" != "$$hash" ]; then \
	  echo "simulating the workload window into $(IR_VCD)"; \
	  rm -f $(IR_VCD).inputs; \
	  $(call checks_sim,workload_window,$(MODELS) $(CHECKS_NETLIST) rtl/nsb_pkg.sv tb/nsb_tb.sv \
	    tests/power/workload_window.sv,$(IR_DIR)/workload.log,+test=workload +seed=1 +period_ns=7.692 \
	    +vcd=$(IR_VCD) $(IR_WINDOW)) || { tail -20 $(IR_DIR)/workload.log; rm -f $(IR_VCD); exit 1; }; \
	  grep -q '^WINDOW DONE' $(IR_DIR)/workload.log || { tail -20 $(IR_DIR)/workload.log; rm -f $(IR_VCD); exit 1; }; \
	  echo $$hash > $(IR_VCD).inputs; \
	fi
	IR_DEF=$(CHECKS_DEF) IR_VCD=$(IR_VCD) IR_SCOPE=$(IR_SCOPE) IR_DIR=$(IR_DIR) \
	  timeout $(IR_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/ir_both.tcl > $(IR_DIR)/ir.log 2>&1; \
	status=$$?; grep -E '^(IR|load|worst|tap|sum)' $(IR_DIR)/ir.log; \
	if [ $$status -ne 0 ]; then tail -5 $(IR_DIR)/ir.log; exit 1; fi

# Macro power at 25 times the estimates, about 3 W in BIST, and then a
# copy of the layout with one active weight macro unplaced, whose current
# the solver leaves out
IR_BAD_MACRO := u_weight_mem.gen_bank\\\[1\\\].gen_element\\\[0\\\].u_ram.u_macro

ir-both-bad:
	@test -s $(IR_VCD) || { echo "no workload activity at $(IR_VCD): run ir-both first"; exit 1; }
	@IR_DEF=$(CHECKS_DEF) IR_VCD=$(IR_VCD) IR_SCOPE=$(IR_SCOPE) IR_DIR=$(IR_DIR)/bad IR_MACRO_SCALE=25 \
	  timeout $(IR_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/ir_both.tcl > $(IR_DIR)/ir_bad.log 2>&1; \
	status=$$?; grep -E '^(IR|load)' $(IR_DIR)/ir_bad.log; \
	$(call failed,$$status,ir-both-bad scaled macros)
	@mkdir -p $(IR_DIR)/unplaced
	sed '/^ *- $(IR_BAD_MACRO) /s/+ FIXED ( [0-9]* [0-9]* ) [A-Z]* ;/+ UNPLACED ;/' $(CHECKS_DEF) > $(IR_DIR)/unplaced/layout.def
	@grep -q '$(IR_BAD_MACRO) .* UNPLACED ;' $(IR_DIR)/unplaced/layout.def || { echo "ir-both-bad: no macro was unplaced"; exit 1; }
	@IR_DEF=$(IR_DIR)/unplaced/layout.def IR_VCD=$(IR_VCD) IR_SCOPE=$(IR_SCOPE) IR_DIR=$(IR_DIR)/unplaced \
	  timeout $(IR_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/ir_both.tcl > $(IR_DIR)/ir_unplaced.log 2>&1; \
	status=$$?; grep -E '^(IR|load|sum)' $(IR_DIR)/ir_unplaced.log; \
	grep -q '^IR FAIL: the pins of .* carry other than' $(IR_DIR)/ir_unplaced.log \
	  || { echo "ir-both-bad: the unplaced macro's current was not found missing"; exit 1; }; \
	$(call failed,$$status,ir-both-bad unplaced macro)

# ======================================================================
# Latency and floorplan
# ======================================================================

LATENCY_DIR  := $(CHECKS_DIR)/latency
LATENCY_CASE := tests/cases/wl_1.hex

# Utilization by region, pin sides and macros, by the floorplan check on
# the placed layout. The routed one has its rows filled with fill and
# decap cells, which that check counts as cells.
latency: checks-netlist
	@test -r $(PLACED_DEF) || { echo "no placed layout at $(PLACED_DEF)"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl \
	  | grep -v '^\[INFO' > $(LATENCY_DIR)/floorplan.rpt; \
	status=$${PIPESTATUS[0]}; grep -E 'utilization|%|pins|misplaced|CHECK' $(LATENCY_DIR)/floorplan.rpt; \
	exit $$status
	$(call checks_sim,latency_tb,$(MODELS) $(CHECKS_NETLIST) tests/latency/latency_tb.sv,$(LATENCY_DIR)/latency.log,+case=$(LATENCY_CASE)) \
	  || { tail -20 $(LATENCY_DIR)/latency.log; exit 1; }
	@grep -E '^(set|latency|[0-9]+ outputs|FIGURE|LATENCY)' $(LATENCY_DIR)/latency.log
	@$(call passed,$(LATENCY_DIR)/latency.log,LATENCY PASS)

# out_valid through one more register, so that it comes a cycle late
latency-bad: checks-netlist
	@mkdir -p $(LATENCY_DIR)
	test $$(grep -c '\.[QX](out_valid)' $(CHECKS_NETLIST)) -eq 1
	sed -e 's/\.\([QX]\)(out_valid)/.\1(out_valid_early)/' \
	    -e '/^endmodule/i \ wire out_valid_early;\n sg13g2_dfrbpq_1 late_out_valid (.CLK(clk), .D(out_valid_early), .RESET_B(rst_n), .Q(out_valid));' \
	    $(CHECKS_NETLIST) > $(LATENCY_DIR)/nsb_late.v
	@$(call checks_sim,latency_tb,$(MODELS) $(LATENCY_DIR)/nsb_late.v tests/latency/latency_tb.sv,$(LATENCY_DIR)/latency_bad.log,+case=$(LATENCY_CASE)); \
	status=$$?; grep -E '^(latency|[0-9]+ outputs|LATENCY)' $(LATENCY_DIR)/latency_bad.log; \
	$(call failed,$$status,latency-bad)

# ======================================================================
# Macro functional ports through scan
# ======================================================================

.PHONY: macro-port macro-port-bad

MACRO_PORT_DIR     := $(CHECKS_DIR)/macro_port
MACRO_PORT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The macro, pin and value of the injected fault, macros named B0 to B5
# and W<bank>.<element>
MACRO_PORT_FAULT := W1.5:A_ADDR[6]=0

macro-port: checks-netlist
	@test -r $(SCAN_ORDER) || { echo "no chain order at $(SCAN_ORDER)"; exit 1; }
	@mkdir -p $(MACRO_PORT_DIR)
	python3 scripts/macro_port_patterns.py $(CHECKS_NETLIST) $(SCAN_ORDER) --liberty $(MACRO_PORT_LIBERTY) \
	  --out $(MACRO_PORT_DIR) > $(MACRO_PORT_DIR)/patterns.log 2>&1 || { tail -20 $(MACRO_PORT_DIR)/patterns.log; exit 1; }
	@grep -E '^(patterns|macros|512x64|256x32)' $(MACRO_PORT_DIR)/patterns.log
	$(call checks_sim,macro_port_tb,$(MODELS) $(CHECKS_NETLIST) tests/macro_port/macro_port_tb.sv,$(MACRO_PORT_DIR)/macro_port.log,+patterns=$(MACRO_PORT_DIR)) \
	  || { tail -25 $(MACRO_PORT_DIR)/macro_port.log; exit 1; }
	@grep -E 'bits compared|^MACRO' $(MACRO_PORT_DIR)/macro_port.log
	@$(call passed,$(MACRO_PORT_DIR)/macro_port.log,MACRO PORT PASS)

# The same patterns with the fault forced at the macro pin: the run must
# fail with exactly the mismatches that the generator predicts
macro-port-bad: checks-netlist
	@test -r $(SCAN_ORDER) || { echo "no chain order at $(SCAN_ORDER)"; exit 1; }
	@mkdir -p $(MACRO_PORT_DIR)/fault
	python3 scripts/macro_port_patterns.py $(CHECKS_NETLIST) $(SCAN_ORDER) --liberty $(MACRO_PORT_LIBERTY) \
	  --out $(MACRO_PORT_DIR)/fault --fault '$(MACRO_PORT_FAULT)' > $(MACRO_PORT_DIR)/fault/patterns.log 2>&1 \
	  || { tail -20 $(MACRO_PORT_DIR)/fault/patterns.log; exit 1; }
	@grep '^fault' $(MACRO_PORT_DIR)/fault/patterns.log
	@$(call checks_sim,macro_port_tb,$(MODELS) $(CHECKS_NETLIST) tests/macro_port/macro_port_tb.sv,$(MACRO_PORT_DIR)/macro_port_bad.log,+patterns=$(MACRO_PORT_DIR)/fault -DMACRO_PORT_FAULT +incdir+$(MACRO_PORT_DIR)/fault); \
	status=$$?; grep -E '^load|bits compared|^MACRO' $(MACRO_PORT_DIR)/macro_port_bad.log | tail -12; \
	found=$$(sed -n 's/^[0-9]* loads, .*, \([0-9]*\) mismatches$$/\1/p' $(MACRO_PORT_DIR)/macro_port_bad.log); \
	if [ -z "$$found" ] || ! grep -qw "$$found" $(MACRO_PORT_DIR)/fault/fault_mismatches.txt; then \
	  echo "macro-port-bad: $${found:-no} mismatches, predicted $$(cat $(MACRO_PORT_DIR)/fault/fault_mismatches.txt)"; exit 1; fi; \
	$(call failed,$$status,macro-port-bad)

# ======================================================================
# Routing gate
# ======================================================================

ROUTE_DB      := $(LAYOUT_DIR)/6_final.odb
ROUTE_TIMING  := $(LAYOUT_DIR)/reports/6_4_eco_summary.rpt
ROUTE_BAD_DIR := build/checks/route_bad

# The ECO stage routes again only when it repairs, and its DRC report and
# log then replace those of the routing stage
route_drc = if grep -q '^eco: .* nets routed again' $(LAYOUT_DIR)/logs/6_4_eco.log; then \
              drc=$(LAYOUT_DIR)/reports/6_4_eco_drc.rpt; drc_log=$(LAYOUT_DIR)/logs/6_4_eco.log; \
            else \
              drc=$(LAYOUT_DIR)/reports/6_3_route_drc.rpt; drc_log=$(LAYOUT_DIR)/logs/6_3_route.log; \
            fi

# $(call route_check,DATABASE,DRC REPORT,DRC LOG,TIMING,REPORT)
route_check = ROUTE_DB=$(1) ROUTE_DRC=$(2) ROUTE_LOG=$(3) ROUTE_TIMING=$(4) ROUTE_PENDING=tb/pending \
              $(PNR) scripts/check_route.tcl | grep -v '^\[INFO\|generated-by' | tee $(5); \
              status=$${PIPESTATUS[0]}

.PHONY: route-gate route-gate-bad

route-gate: $(ROUTE_DB)
	@$(route_drc); \
	$(call route_check,$(ROUTE_DB),$$drc,$$drc_log,$(ROUTE_TIMING),$(LAYOUT_DIR)/reports/check_route.rpt); \
	exit $$status

# One net without wires and one cell without VDD in the database, one
# more violation in the DRC report and its log, and negative hold slack
# at the fast corner: each must fail, with the open items as they are
route-gate-bad: $(ROUTE_DB)
	@mkdir -p $(ROUTE_BAD_DIR)
	@BREAK_DB=$(ROUTE_DB) BREAK_OUT=$(ROUTE_BAD_DIR)/6_final.odb $(PNR) scripts/break_route.tcl | grep '^break:'
	@$(route_drc); \
	count=$$(grep -c '^violation type:' $$drc); \
	cp $$drc $(ROUTE_BAD_DIR)/drc.rpt; \
	printf 'violation type: Short\n\tsrcs: net:out_valid net:out_frame\n\tbbox = (10.0000, 10.0000) - (10.2000, 10.2000) on Layer Metal2\n' \
	  >> $(ROUTE_BAD_DIR)/drc.rpt; \
	echo "[INFO DRT-0199]   Number of violations = $$((count + 1))." > $(ROUTE_BAD_DIR)/route.log
	@sed -E 's/^(fast +hold +)[-0-9.]+/\1-0.050/' $(ROUTE_TIMING) > $(ROUTE_BAD_DIR)/summary.rpt
	@$(call route_check,$(ROUTE_BAD_DIR)/6_final.odb,$(ROUTE_BAD_DIR)/drc.rpt,$(ROUTE_BAD_DIR)/route.log,$(ROUTE_BAD_DIR)/summary.rpt,$(ROUTE_BAD_DIR)/check_route.rpt); \
	for key in route-unrouted route-supply route-drc route-hold; do \
	  grep -q "^FAIL *$$key " $(ROUTE_BAD_DIR)/check_route.rpt || { echo "route-gate-bad: $$key passed a bad input"; exit 1; }; \
	done; \
	$(call failed,$$status,route-gate-bad)
