# ----------------------------------------------------------------------
# place.tcl    Global and detailed placement of nsb, with repair
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

read_libraries
read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
set_layout_defaults

# ======================================================================
# Tie cells
# ======================================================================

# One tie cell for each load, next to it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ======================================================================
# Global placement
# ======================================================================

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set basis {}
set weight {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq $BASIS_MASTER && [regexp {gen_macro\[(\d+)\]} $name -> index]} {
    dict set basis $index [$inst getBBox]
  } elseif {$master eq $WEIGHT_MASTER && [regexp {gen_bank\[(\d)\]\.gen_element\[(\d)\]} $name -> bank element]} {
    dict set weight $bank,$element $inst
  }
}
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Bay screens
# The lanes spread east past B1 and B4 into the bays before B2 and B5,
# and each wire between a lane's two parts then passes the gap of about
# 113 um between the basis row's east end and the weight array.
set core [$block getCoreArea]
set array_y0 [tcl::mathfunc::min {*}[lmap inst [dict values $weight] {[$inst getBBox] yMin}]]
set array_y1 [tcl::mathfunc::max {*}[lmap inst [dict values $weight] {[$inst getBBox] yMax}]]
set screens {}
foreach {west east y0 y1} [list 1 2 $array_y1 [$core yMax] 4 5 [$core yMin] $array_y0] {
  lappend screens [create_blockage -max_density $BAY_DENSITY -region [list \
    [um [[dict get $basis $west] xMax]] [um $y0] [um [[dict get $basis $east] xMin]] [um $y1]]]
}

# Channel fences
# With the bays screened, lanes and controller logic moved into the
# weight channels instead and pushed the capture registers out to the
# application strip. Each macro's capture registers are held in its
# half of its channel. The region is inclusive, so other cells may still
# stand there.
set fences {}
set halo [expr {round($MACRO_PIN_HALO * $dbu)}]
dict for {key inst} $weight {
  lassign [split $key ,] bank element
  set box [$inst getBBox]
  set facing [[dict get $weight $bank,[expr {$element ^ 1}]] getBBox]
  if {$element % 2 == 0} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {([$box yMax] + [$facing yMin]) / 2}]
  } else {
    set y0 [expr {([$facing yMax] + [$box yMin]) / 2}]
    set y1 [expr {[$box yMin] - $halo}]
  }
  set fence [odb::dbRegion_create $block capture_$bank$element]
  odb::dbBox_create $fence [$box xMin] $y0 [$box xMax] $y1
  dict set fences $bank,$element $fence
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_weight_mem\.gen_bank\[(\d)\]\.gen_element\[(\d)\]\.capture\[\d+\]} $name -> bank element]
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    [dict get $fences $bank,$element] addInst $inst
  }
}

global_placement -timing_driven -density $PLACE_DENSITY

# Screens and fences hold for global placement alone. The floorplan
# check takes any other hard blockage for a misplaced keep-out, and the
# repairs must be free to put buffers in the channels.
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}
foreach fence [dict values $fences] {
  odb::dbRegion_destroy $fence
}

# ======================================================================
# Scan chains
# ======================================================================

source flow/scan_stitch.tcl
write_db $::env(RESULTS_DIR)/5_1_stitched.odb

# ======================================================================
# Repair and legalization
# ======================================================================

estimate_parasitics -placement
repair_design

# Setup repair as well: gates that synthesis sized for short wires miss
# the clock once the wires are placed, and sizing them mends it
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 100 -format end > $reports/5_place_ends.rpt
report_wns > $reports/5_place_summary.rpt
report_tns >> $reports/5_place_summary.rpt
report_design_area >> $reports/5_place_summary.rpt
report_power > $reports/5_place_power.rpt

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
