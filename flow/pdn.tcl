# ----------------------------------------------------------------------
# pdn.tcl    Power grid and supply pins of nsb
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

read_libraries
read_db $::env(RESULTS_DIR)/3_scan.odb
set_thread_count $THREADS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Weight channels, between the rows that face each other
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $WEIGHT_MASTER} {
    set box [$inst getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set array_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set bottoms [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
set tops    [lsort -integer -unique [lmap row $rows {lindex $row 3}]]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend channels [list [lindex $tops [expr {2 * $pair}]] [lindex $bottoms [expr {2 * $pair + 1}]]]
}

# ======================================================================
# Sizing
# ======================================================================

# IR budget: 2% of 1.2 V at 1.25 times the heavier load, as 9.6 mV for
# the trunks, 6.0 mV for Metal5 and 3.6 mV for vias and rails. Each rail
# carries I = 1.25 PDN_LOAD_W / 1.2 V, and the worst tap column 0.45 I,
# because the weight array's BIST current lies between the middle and
# east columns.
#
# TopMetal1 trunks (0.021 ohm/sq), fed at both ends, load lumped at
# mid-height: dV = Ic 0.021 H / (4 w), where w is one rail's trunk width.
#
# Metal5 (0.103 ohm/sq) spreads Ic/2 each way over W/6, load even:
# dV = Ic 0.103 (W/6) / (4 H f), where f is one rail's share of height,
# less the weight channels, which have no Metal5 stripes.
#
# Rails and stacks: at three times the mean current density a stack of
# four via columns (about 22 ohm) carries 35 uA, 0.8 mV, and the rail
# between stacks adds 0.1 mV, so 3.6 mV does not bind.
set current [expr {1.25 * $PDN_LOAD_W / $SUPPLY_VOLTAGE}]
set column_current [expr {0.45 * $current}]
set tm1_needed [expr {$column_current * 0.021 * $die_height / (4 * 0.0096)}]
set m5_needed [expr {$column_current * 0.103 * $die_width / 6 / (4 * $die_height * 0.006)}]
set channel_height 0.0
foreach channel $channels {
  set channel_height [expr {$channel_height + double([lindex $channel 1] - [lindex $channel 0]) / $dbu}]
}
set m5_share [expr {$M5_WIDTH / $M5_PITCH * (1 - $channel_height / $die_height)}]

# TopMetal1 in pairs {VDD centre, width, gap}, VSS east of VDD: a bundle
# of trunk pairs at each tap column, a pair beside each macro edge that
# rows end at, and stripe pairs at TM1_PITCH elsewhere
proc pair_span {pair} {
  lassign $pair x width gap
  list [expr {$x - $width / 2}] [expr {$x + 1.5 * $width + $gap}]
}

proc macro_beside {block box} {
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] &&
        [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}

proc pair_clear {pair reserved clearance} {
  lassign [pair_span $pair] x0 x1
  foreach other $reserved {
    lassign [pair_span $other] y0 y1
    if {$x1 + $clearance > $y0 && $x0 - $clearance < $y1} {
      return 0
    }
  }
  return 1
}

set tm1_pairs {}
set trunk_pitch [expr {2 * ($TRUNK_WIDTH + $TRUNK_GAP)}]
foreach fraction $TAP_COLUMNS {
  set x [expr {$fraction * $die_width - ($TRUNK_STRIPES * $trunk_pitch - $TRUNK_GAP) / 2 + $TRUNK_WIDTH / 2}]
  for {set stripe 0} {$stripe < $TRUNK_STRIPES} {incr stripe} {
    lappend tm1_pairs [list [expr {round($x * 100) / 100.0}] $TRUNK_WIDTH $TRUNK_GAP]
    set x [expr {$x + $trunk_pitch}]
  }
}
set trunk_pairs $tm1_pairs

# Rows that end at a macro are fed from one side only, so a close pair
# stands beside each such edge. Weight array edges come first, and an
# edge with another macro right beside it has no rows.
set pair_pitch [expr {$TM1_PITCH / 2}]
set stripe_gap [expr {$pair_pitch - $TM1_WIDTH}]
set span [expr {$pair_pitch + $TM1_WIDTH}]
set edge_gap [expr {$TM1_WIDTH / 2}]
set edge_span [expr {2 * $TM1_WIDTH + $edge_gap}]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    if {[[$inst getMaster] getName] eq $WEIGHT_MASTER} {
      set macros [linsert $macros 0 $inst]
    } else {
      lappend macros $inst
    }
  }
}
set reach [expr {round($edge_span * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set west [$box xMin]
  set east [$box xMax]
  set west_side [list [expr {$west - $reach}] [$box yMin] $west [$box yMax]]
  set east_side [list $east [$box yMin] [expr {$east + $reach}] [$box yMax]]
  set candidates {}
  if {![macro_beside $block $west_side]} {
    lappend candidates [expr {double($west) / $dbu - 1 - $edge_span + $TM1_WIDTH / 2}]
  }
  if {![macro_beside $block $east_side]} {
    lappend candidates [expr {double($east) / $dbu + 1 + $TM1_WIDTH / 2}]
  }
  foreach x $candidates {
    set pair [list [expr {round($x * 100) / 100.0}] $TM1_WIDTH $edge_gap]
    lassign [pair_span $pair] x0 x1
    if {$x0 > $core_x0 && $x1 < $core_x1 && [pair_clear $pair $tm1_pairs $TM1_WIDTH]} {
      lappend tm1_pairs $pair
    }
  }
}

# Stripes every half pair pitch, VDD and VSS in turn, centred on the core
# so that the rails at both ends are fed alike. pdngen wants a pair's
# offset plus both widths and the gap inside the core.
set pairs [expr {int(($core_x1 - $core_x0 + $pair_pitch) / $TM1_PITCH)}]
set first [expr {$core_x0 + ($core_x1 - $core_x0 - (2 * $pairs - 1) * $pair_pitch) / 2}]
set first [expr {min($first, $core_x1 - ($pairs - 1) * $TM1_PITCH - $span)}]
set reserved $tm1_pairs
for {set index 0} {$index < $pairs} {incr index} {
  set pair [list [expr {round(($first + $index * $TM1_PITCH) * 100) / 100.0}] $TM1_WIDTH $stripe_gap]
  if {[pair_clear $pair $reserved $TM1_WIDTH]} {
    lappend tm1_pairs $pair
  }
}

# The trunks alone carry the current from the pins north and south
set tm1_column [expr {$TRUNK_STRIPES * $TRUNK_WIDTH}]

set report [open $::env(REPORTS_DIR)/4_pdn.rpt w]
puts $report [format "%-36s %8.3f A" "rail current at 1.25 times" $current]
puts $report [format "%-36s %8.1f um (needed %.1f)" "TopMetal1 per rail and column" $tm1_column $tm1_needed]
puts $report [format "%-36s %8.3f (needed %.3f)" "Metal5 share per rail, channels out" $m5_share $m5_needed]
close $report
if {$tm1_column < $tm1_needed || $m5_share < $m5_needed} {
  error "grid below its IR budget, see 4_pdn.rpt"
}

# ======================================================================
# Connections
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Follow-pins and TopMetal1. Offsets are stripe centres from the core's
# corner.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins

foreach pair $tm1_pairs {
  lassign $pair x width gap
  set reach [expr {$pair in $trunk_pairs ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -offset [expr {$x - $core_x0}] \
    -pitch $die_width -number_of_straps 1 -spacing $gap {*}$reach
}

# Narrow stacks, because a stack as wide as its stripe closes Metal2 and
# Metal4 to vertical wires across the stripe at every rail
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $STACK_COLUMNS

# Metal5 in a grid of its own, because pdngen takes each grid layer to
# cross the next one up and the follow-pins run the same way as Metal5.
# Each stripe lies over a rail of its own net, so that no via stack to
# Metal1 lands under a stripe of the other net. Row edge 0 carries VSS.
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spread -layer Metal5 -width $M5_WIDTH -pitch $M5_PITCH \
  -offset $ROW_HEIGHT -spacing [expr {$M5_PITCH / 2 - $M5_WIDTH}]
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# ======================================================================
# Macro grids
# ======================================================================

# The core's Metal5 stripes cross the macros' Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# ======================================================================
# Weight channels
# ======================================================================

# Metal5 stripes leave the weight channels, whose read and write buses
# run east to west and overflow the channels otherwise. The channel rails
# keep their stacks to TopMetal1, which are told from the stripes' own
# vias by height.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set stack_height [expr {round(2 * $dbu)}]
set cleared 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMax] <= $array_x0 || [$wire xMin] >= $array_x1} {
        continue
      }
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $metal5 || [$wire getDY] < $stack_height} {
          continue
        }
      } elseif {[$wire getTechLayer] ne $metal5} {
        continue
      }
      foreach channel $channels {
        lassign $channel low high
        if {[$wire yMin] < $low || [$wire yMax] > $high} {
          continue
        }
        # A stripe keeps its parts west and east of the array
        if {![$wire isVia]} {
          foreach {x0 x1} [list [$wire xMin] $array_x0 $array_x1 [$wire xMax]] {
            if {$x1 > $x0} {
              odb::dbSBox_create $swire $metal5 $x0 [$wire yMin] $x1 [$wire yMax] STRIPE
            }
          }
        }
        odb::dbSBox_destroy $wire
        incr cleared
        break
      }
    }
  }
}
puts "pdn: $cleared Metal5 shapes cut out of the weight channels"

# ======================================================================
# Overlapping via arrays
# ======================================================================

# Where a rail's stack to TopMetal1 lies under a Metal5 stripe, its
# TopVia1 array meets the stripe's own, and where a macro's supply pin is
# split under a stripe, two Via4 arrays meet. The two cut grids are not
# aligned and break the cut spacing rules, so the smaller array of each
# such pair is removed. The larger one joins the same two shapes.
set bucket [expr {round(20 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set vias {}
    set buckets [dict create]
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set cut [[[$wire getBlockVia] getBottomLayer] getName]
      set via [list $wire $cut [expr {double([$wire getDX]) * [$wire getDY]}] \
                 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      lappend vias $via
      for {set bx [expr {[$wire xMin] / $bucket}]} {$bx <= [$wire xMax] / $bucket} {incr bx} {
        for {set by [expr {[$wire yMin] / $bucket}]} {$by <= [$wire yMax] / $bucket} {incr by} {
          dict lappend buckets "$cut,$bx,$by" $via
        }
      }
    }
    set smaller [dict create]
    foreach via $vias {
      lassign $via wire cut area x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          foreach other [dict get $buckets "$cut,$bx,$by"] {
            lassign $other - - other_area u0 v0 u1 v1
            if {$other_area > $area && $x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0} {
              dict set smaller $wire 1
            }
          }
        }
      }
    }
    foreach wire [dict keys $smaller] {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "pdn: $removed via arrays removed under larger arrays of their net"

# ======================================================================
# Supply pins
# ======================================================================

# One pin for each rail at each end of each trunk bundle, three north and
# three south, with a shape on every trunk stripe of the rail
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set pin_length [expr {round($TAP_PIN_LENGTH * $dbu)}]
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $sig_type
  set trunks [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal ||
          [$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu / $die_width}]
      set column [lindex [lsort -real -index 1 [lmap fraction $TAP_COLUMNS {
        list $fraction [expr {abs($fraction - $centre)}]}]] 0 0]
      dict lappend trunks $column [list [$wire xMin] [$wire xMax]]
    }
  }
  dict for {column stripes} $trunks {
    foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $pin_length}] \
                          [expr {[$die yMax] - $pin_length}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      foreach stripe $stripes {
        odb::dbBox_create $bpin $top_metal [lindex $stripe 0] $y0 [lindex $stripe 1] $y1
      }
      $bpin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/4_pdn.odb
