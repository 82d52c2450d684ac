# ----------------------------------------------------------------------
# nsb.sdc    NSB constraints shared by every mode
# ----------------------------------------------------------------------

# The sourcing file sets nsb_mode: func, bist, shift, capture, or flow for
# synthesis and placement, where scan_en and test_mode stay free.
if {![info exists nsb_mode] || $nsb_mode ni {func bist shift capture flow}} {
  error "nsb.sdc: set nsb_mode to func, bist, shift, capture or flow first"
}

# Output pin of the register that drives a named net
proc register_output {net} {
  set pins [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "nsb.sdc: no single register drives $net"
  }
  return $pins
}

# Registers held by case analysis
set test_mode_q [register_output u_tap.test_mode_q]
if {$nsb_mode in {func bist}} {
  set bist_en_q   [register_output u_mbist.bist_en]
  set bist_hold_q [register_output u_mbist.bist_hold]
}

# ======================================================================
# Clocks
# ======================================================================

# clk runs at 130 MHz, and at 25 MHz while scan chains shift
set clk_period [expr {$nsb_mode eq "shift" ? 40.0 : 7.692}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# tck from the chip's TAP, 20 MHz
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.23 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# ======================================================================
# Modes
# ======================================================================

switch $nsb_mode {
  func {
    # The chains do not shift in mission mode
    set_case_analysis 0 [get_ports scan_en]
    # The TAP keeps test mode off in mission mode
    set_case_analysis 0 $test_mode_q
    # No BIST run, so the macros' BIST ports stay idle
    set_case_analysis 0 $bist_en_q
    # No BIST run, so the solver and the weight reads are not held
    set_case_analysis 0 $bist_hold_q
  }
  bist {
    # BIST runs in mission mode, with the chains still
    set_case_analysis 0 [get_ports scan_en]
    # BIST needs test mode off, which the TAP ensures
    set_case_analysis 0 $test_mode_q
    # During the run the macros take the BIST ports
    set_case_analysis 1 $bist_en_q
    # During the run the solver and the weight reads are held
    set_case_analysis 1 $bist_hold_q
  }
  shift {
    # Every clk register takes its scan input while shifting
    set_case_analysis 1 [get_ports scan_en]
    # The TAP holds test mode on throughout the shift
    set_case_analysis 1 $test_mode_q
  }
  capture {
    # Capture runs the functional paths at speed
    set_case_analysis 0 [get_ports scan_en]
    # The TAP holds test mode on, so the resets come from rst_n
    set_case_analysis 1 $test_mode_q
  }
}

# ======================================================================
# Ports
# ======================================================================

# Neighbours drive with a 4x buffer and load each output with 10 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_tck [at_mean_arrival tck]

# West input stream
set_input_delay -max 3.1 {*}$at_clk [get_ports in_*]
set_input_delay -min 0.0 {*}$at_clk [get_ports in_*]

# East output stream
set_output_delay -max 3.1 {*}$at_clk [get_ports out_*]
set_output_delay -min 0.0 {*}$at_clk [get_ports out_*]

# TAP, 45% of tck, with tap_tdo launched on the falling edge
set tap_budget [expr {0.45 * $tck_period}]
set_input_delay  -max $tap_budget {*}$at_tck [get_ports {tap_tms tap_tdi}]
set_input_delay  -min 0.0         {*}$at_tck [get_ports {tap_tms tap_tdi}]
set_output_delay -max $tap_budget {*}$at_tck [get_ports tap_tdo]
set_output_delay -min 0.0         {*}$at_tck [get_ports tap_tdo]

# Scan, 50% of the 40 ns shift period while shifting, and in the flow,
# where multicycles below stand for the shift period. In the other modes
# the stitched chains still reach the ports, so they get 50% of the func
# period there.
set scan_period [expr {$nsb_mode in {shift flow} ? 40.0 : $clk_period}]
set scan_budget [expr {0.5 * $scan_period}]
set_input_delay  -max $scan_budget {*}$at_clk [get_ports {scan_en scan_in*}]
set_input_delay  -min 0.0          {*}$at_clk [get_ports {scan_en scan_in*}]
set_output_delay -max $scan_budget {*}$at_clk [get_ports scan_out*]
set_output_delay -min 0.0          {*}$at_clk [get_ports scan_out*]

# ======================================================================
# Resets
# ======================================================================

# rst_n is asynchronous. It must reach the reset synchronizer, and in test
# mode every clk register, within one func period.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n]
# Release is synchronized, or in test mode timed by the tester
set_false_path -hold -from [get_ports rst_n]

# trst_n is asynchronous. The TAP acts on the first tck edge at least 10 ns
# after its release, so it must reach every TAP register within 10 ns.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
# Release is 10 ns clear of any tck edge, so hold needs no check
set_false_path -hold -from [get_ports trst_n]

# ======================================================================
# Crossings between clk and tck
# ======================================================================

# Each crossing ends on the first stage of a two-stage synchronizer
set sync_inputs [get_pins -hierarchical *.stage1*/D]

# A request from tck lands in clk within one func period
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks tck] -to $sync_inputs
# The request synchronizer takes care of hold and metastability
set_false_path -hold -from [get_clocks tck] -to $sync_inputs

# Status bits from clk reach tck within one func period, so the bits of a
# field arrive within a cycle of each other
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to $sync_inputs
# The status synchronizers take care of hold and metastability
set_false_path -hold -from [get_clocks clk] -to $sync_inputs

# ======================================================================
# Flow only
# ======================================================================

if {$nsb_mode eq "flow"} {
  # test_mode is set through the TAP before clk patterns start and then
  # stands still. Bound its clk fan-out to one func period.
  set test_mode_reg [get_cells -of_objects $test_mode_q]
  set_max_delay 7.692 -ignore_clock_latency -from $test_mode_reg -to [get_clocks clk]
  # Its path to the chain ends, through the scan_out gates, is strobed
  # once a shift period like the chain ends themselves
  set_max_delay 38.46 -ignore_clock_latency -from $test_mode_reg -to [get_ports scan_out*]
  # test_mode is static while clk runs, so hold needs no check
  set_false_path -hold -from $test_mode_reg -to [get_clocks clk]

  # scan_en and the chain ends change only within a 40 ns shift period,
  # about five func periods
  set_multicycle_path 5 -setup -from [get_ports {scan_en scan_in*}]
  # Hold stays on the launch edge for the shift paths from the ports
  set_multicycle_path 4 -hold -from [get_ports {scan_en scan_in*}]
  # The chain ends are strobed once a shift period
  set_multicycle_path 5 -setup -to [get_ports scan_out*]
  # Hold stays on the launch edge for the shift paths to the ports
  set_multicycle_path 4 -hold -to [get_ports scan_out*]
}

# ======================================================================
# Limits and derates
# ======================================================================

# IHP fan-out limit, and the slow library's own transition limit
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
