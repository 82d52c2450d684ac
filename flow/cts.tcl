# ----------------------------------------------------------------------
# cts.tcl    Clock trees, macro clock branch and repair of nsb
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

read_corner_libraries
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
set_layout_defaults

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ======================================================================
# Macro clock pins off the register tree
# ======================================================================

# The macro clock pins leave clk for branches of their own, one for the
# basis macros and one for the weight macros, built after the register
# tree, so that the tree builder does not balance them with it
set clock_net [$block findNet clk]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set macro_master [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
set macro_kinds [dict create basis $BASIS_MASTER weight $WEIGHT_MASTER]
set macro_roots [dict create]
dict for {kind master} $macro_kinds {
  set net [odb::dbNet_create $block clk_$kind]
  $net setSigType CLOCK
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pin $MACRO_CLOCK_PINS {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Branch root at the die centre, its input left open until the register
  # tree stands
  set root [odb::dbInst_create $block $macro_master clk_${kind}_root]
  [$root findITerm X] connect $net
  $root setLocation $centre_x $centre_y
  $root setPlacementStatus PLACED
  dict set macro_roots $kind $root
}

# ======================================================================
# Weight channels
# ======================================================================

# The weight macros block Metal1 to Metal4, so no clock wire can cross
# the array upright, while the tree builder estimates its wires straight
# across it. The registers in each pin channel therefore get branches of
# their own, rooted at the channel's west mouth, and the array is closed
# to the register tree's buffers.
set dbu [$block getDbUnitsPerMicron]
set weight_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $WEIGHT_MASTER} {
    lappend weight_boxes [$inst getBBox]
  }
}
set row_bottoms [lsort -integer -unique [lmap box $weight_boxes {$box yMin}]]
if {[llength $weight_boxes] != 16 || [llength $row_bottoms] != 8} {
  error "found [llength $weight_boxes] weight macros in [llength $row_bottoms] rows, expected 16 in 8"
}
set array_x0 [tcl::mathfunc::min {*}[lmap box $weight_boxes {$box xMin}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $weight_boxes {$box xMax}]]
set array_y0 [lindex $row_bottoms 0]
set array_y1 [tcl::mathfunc::max {*}[lmap box $weight_boxes {$box yMax}]]

# Channel p lies between the top of row 2p and the bottom of row 2p+1
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set bottom [lindex $row_bottoms [expr {2 * $pair}]]
  set top [tcl::mathfunc::max {*}[lmap box $weight_boxes {expr {[$box yMin] == $bottom ? [$box yMax] : 0}}]]
  lappend channels [list $top [lindex $row_bottoms [expr {2 * $pair + 1}]]]
}

# Moves the clock pins of a net that lie in a channel to a new net driven
# from the channel's west mouth. Returns the new nets.
proc branch_channels {net master} {
  set block [ord::get_db_block]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set driver_master [[ord::get_db] findMaster $master]
  set branches {}
  foreach channel $::channels pair {0 1 2 3} {
    lassign $channel bottom top
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$x > $::array_x0 && $x < $::array_x1 && $y > $bottom - $margin && $y < $top + $margin} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set name [$net getName]_channel_$pair
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $branch
    }
    set driver [odb::dbInst_create $block $driver_master ${name}_root]
    [$driver findITerm X] connect $branch
    [$driver findITerm A] connect $net
    $driver setLocation [expr {$::array_x0 - [$driver_master getWidth] - 10 * [$block getDbUnitsPerMicron]}] \
      [expr {($bottom + $top) / 2}]
    $driver setPlacementStatus PLACED
    puts "cts: [llength $pins] pins of [$net getName] on $name"
    lappend branches $name
  }
  return $branches
}

# ======================================================================
# Register trees
# ======================================================================

# Options of the router's own beyond OpenROAD's
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Channel branches of clk and of each clock gate, built first, so that the
# register tree balances the rest against them
set gated_nets {}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    lappend gated_nets [$gclk getNet]
  }
}
set channel_nets {}
foreach net [concat [list $clock_net] $gated_nets] {
  lappend channel_nets {*}[branch_channels $net $CTS_ROOT_BUFFER]
}
detailed_placement
clock_tree_synthesis -clk_nets $channel_nets \
  -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -sink_clustering_buffer $CTS_LEAF_BUFFER \
  {*}$tree_options

# The branches are fixed while the register tree is built, because the
# tree builder moves the clock cells below it clear of the blockage
set branch_cells {}
foreach name $channel_nets {
  set nets [list [$block findNet $name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] getName] ni $CTS_BUFFERS} {
        continue
      }
      lappend branch_cells $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  lappend branch_cells [$block findInst ${name}_root]
}
foreach inst $branch_cells {
  $inst setPlacementStatus FIRM
}
set array_blockage [create_blockage -region [list \
  [expr {double($array_x0) / $dbu}] [expr {double($array_y0) / $dbu}] \
  [expr {double($array_x1) / $dbu}] [expr {double($array_y1) / $dbu}]]]
clock_tree_synthesis \
  -buf_list $CTS_BUFFERS \
  -root_buf $CTS_ROOT_BUFFER \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -sink_clustering_buffer $CTS_LEAF_BUFFER \
  {*}$tree_options
odb::dbBlockage_destroy $array_blockage
foreach inst $branch_cells {
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $branch_cells] channel branch cells held in place"

# Register root at the die centre, beside the branch root, so that the
# branches fan out from the middle of the die
foreach iterm [$clock_net getITerms] {
  set root [$iterm getInst]
  $root setLocation [expr {$centre_x - [[$root getMaster] getWidth]}] $centre_y
}

# ======================================================================
# Macro branch
# ======================================================================

# The branches hang on the clock port beside the register root
dict for {kind root} $macro_roots {
  [$root findITerm A] connect $clock_net
}
clock_tree_synthesis -clk_nets [lmap kind [dict keys $macro_roots] {string cat clk_ $kind}] \
  -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# ======================================================================
# Macro offsets
# ======================================================================

# A buffer ahead of the register tree delays every register alike, and
# one ahead of a branch root delays that branch's macros. Each offset is
# brought within half a step of its aim at slow, and kept at or above its
# hold need at fast, one buffer at a time, the registers first while
# either offset is low. The extracted tree differs from this estimate by
# up to 0.17 ns, which the ECO stage takes back in the same steps.
for {set step 0} {$step < 12} {incr step} {
  set offsets [macro_clock_offsets]
  puts "cts: offsets $offsets"
  set branch [next_clock_delay $offsets]
  if {$branch eq ""} {
    break
  }
  delay_clock_branch $branch clk_${branch}_delay${step}_
  detailed_placement
  estimate_parasitics -placement
}
check_macro_offsets [macro_clock_offsets] cts

# ======================================================================
# Repair
# ======================================================================

# Port budgets follow the tree once it stands
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
constrain_scan_outputs
estimate_parasitics -placement

# A buffer of its own at every port
buffer_ports -buffer_cell $PORT_BUFFER
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Placement repair can leave an input port driving several buffers of its
# own, and buffer_ports passes such a port by. One more buffer then goes
# between the port and all of them.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  if {$name ni $clock_ports && [llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
    regsub -all {[^A-Za-z0-9]} $name _ base
    insert_buffer -buffer_cell $PORT_BUFFER -net $net -buffer_name port_${base} -net_name port_${base}
    puts "cts: port $name buffered once more"
  }
}

# Setup repair removes buffers, port buffers among them, and once left
# trst_n wired straight to a TAP register's reset. Each port buffer is
# therefore held through every later repair. Its port net stays free, so
# that antenna repair can still put a diode on it.
set held 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set pins [get_pins -of_objects $net -filter "direction == $direction"]
  set cells [get_cells -of_objects $pins]
  if {[llength $pins] != 1 || ![string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cells] name]]} {
    error "port [get_full_name $port] has no buffer of its own"
  }
  set_dont_touch $cells
  incr held
}
puts "cts: $held port buffers held"

repair_design -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

# Buffers and largest fanout of a net and the buffers below it
proc buffer_tree {net} {
  set buffers 0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr fanout
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lassign [buffer_tree [$output getNet]] below widest
        set buffers [expr {$buffers + 1 + $below}]
        set fanout [expr {max($fanout, $widest)}]
      }
    }
  }
  list $buffers $fanout
}

estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/6_1_cts.odb

report_stage $reports/6_1_cts_summary.rpt
set report [open $reports/6_1_cts_summary.rpt a]
foreach corner {slow fast} {
  set registers [mean_clock_arrival clk $corner]
  puts $report [format "%-22s %10.3f ns" "register latency, $corner" $registers]
  foreach kind {basis weight} {
    set macros [mean_latency [macro_clock_pins $kind] $corner]
    puts $report [format "%-22s %10.3f ns" "$kind latency, $corner" $macros]
    puts $report [format "%-22s %10.3f ns" "$kind offset, $corner" [expr {$registers - $macros}]]
  }
}
lassign [buffer_tree [$block findNet $SCAN_ENABLE_PORT]] buffers fanout
puts $report [format "%-22s %10d buffers, fanout up to %d" "scan_en tree" $buffers $fanout]
close $report
report_clock_skew > $reports/6_1_cts_skew.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_1_cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_1_cts_hold.rpt
