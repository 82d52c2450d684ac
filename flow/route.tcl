# ----------------------------------------------------------------------
# route.tcl    Global and detailed routing of nsb
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

read_corner_libraries
read_db $::env(RESULTS_DIR)/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
constrain_scan_outputs
set_layout_defaults

set reports $::env(REPORTS_DIR)

# ======================================================================
# Global route
# ======================================================================

foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_2_congestion.rpt -verbose

# ======================================================================
# Antennas
# ======================================================================

repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
check_placement -verbose
check_antennas -report_file $reports/6_2_antenna.rpt

# ======================================================================
# Timing at global route
# ======================================================================

estimate_parasitics -global_routing
report_stage $reports/6_2_grt_summary.rpt

# Repair on the global routes in every run, so that the ECO stage takes
# only what extraction changes. Run only when an endpoint had gone
# negative, it left whole classes of hold endpoints to the ECO stage.
global_route -start_incremental
repair_design -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $reports/6_2_grt_repaired.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_2_grt_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_2_grt_hold.rpt

write_db $::env(RESULTS_DIR)/6_2_grt.odb

# ======================================================================
# Detailed route
# ======================================================================

# Fill goes in first, which the router then keeps clear of
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

detailed_route -output_drc $reports/6_3_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/6_3_route.odb
