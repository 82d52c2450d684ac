# ----------------------------------------------------------------------
# eco.tcl    Last repairs on the routed nsb
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

read_corner_libraries
read_db $::env(RESULTS_DIR)/6_3_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
constrain_scan_outputs
set_layout_defaults

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ======================================================================
# Timing on extracted wires
# ======================================================================

extract_corners $results/6_3_route $results
read_corner_parasitics $results/6_3_route

# The port budgets count from the register nearest the mean clock
# arrival, which is picked as the constraints are read. Read them again
# on the extracted wires, where sign-off picks it.
read_sdc $::env(SDC_FILE)
constrain_scan_outputs
report_stage $reports/6_4_eco_before.rpt

proc violations {} {
  list \
    setup [expr {[sta::worst_slack_cmd max] < 0}] \
    hold [expr {[sta::worst_slack_cmd min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
set found [violations]
set report [open $reports/6_4_eco_before.rpt a]
puts $report "violations: $found"
close $report

# ======================================================================
# Repair
# ======================================================================

# Cells and places before the repair, to find the nets it touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Extraction takes about 0.06 ns of hold from the SRAM data inputs that
# the tree stage left at the margin, so hold is repaired up to the margin
# again here, after setup. The repair runs even with no violation counted,
# because a load under its limit here can be over it at sign-off's slow
# corner.
remove_fillers
set before [cell_states]
global_route -start_incremental

# Macro offsets on the extracted tree, which lie up to 0.17 ns either side
# of the tree stage's estimate. They are brought back within half a step
# of their aims by whole buffer steps at the die centre, as in the tree
# stage, before hold is repaired against them. The effect of each step is
# taken from MACRO_CLOCK_STEP, since the new nets have no extracted wires.
set offsets [macro_clock_offsets]
for {set step 0} {$step < 6} {incr step} {
  puts "eco: offsets $offsets"
  set branch [next_clock_delay $offsets]
  if {$branch eq ""} {
    break
  }
  delay_clock_branch $branch clk_${branch}_trim${step}_
  set offsets [step_offsets $offsets $branch]
}

repair_design -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement

# New, resized and moved cells lose the wires of their nets
set touched [dict create]
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

# Cells the repair added, for the hold buffer classes
set added [open $reports/6_4_eco_added.txt w]
dict for {name state} [cell_states] {
  if {![dict exists $before $name]} {
    puts $added "$name [lindex $state 0]"
  }
}
close $added

global_route -end_incremental
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $reports/6_4_eco_drc.rpt -verbose 1
write_db $results/6_4_eco.odb

extract_corners $results/6_4_eco $results
read_corner_parasitics $results/6_4_eco

# ======================================================================
# Reports
# ======================================================================

report_stage $reports/6_4_eco_summary.rpt
set report [open $reports/6_4_eco_summary.rpt a]
puts $report "violations: [violations]"
close $report
check_macro_offsets [macro_clock_offsets] eco
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_4_eco_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_4_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_4_eco_limits.rpt
report_clock_skew > $reports/6_4_eco_skew.rpt
