# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed nsb against its floorplan targets
# ----------------------------------------------------------------------

# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming
# the placed DEF. Exits 1 on any failed item.

source flow/settings.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "FAIL: no readable DEF in CHECK_DEF"
  exit 1
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# ======================================================================
# Outline
# ======================================================================

set die_area [expr {$die_width * $die_height}]
check [expr {abs($die_width / $die_height - $ASPECT_RATIO) < 0.01}] \
  [format "aspect %.3f, target %.2f" [expr {$die_width / $die_height}] $ASPECT_RATIO]
check [expr {$die_area < $MAX_DIE_AREA}] \
  [format "die %.3f mm2, under %.1f" [expr {$die_area / 1e6}] [expr {$MAX_DIE_AREA / 1e6}]]

# ======================================================================
# Macros
# ======================================================================

set basis {}
set weight {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  set indices {}
  foreach {match index} [regexp -all -inline {\[(\d+)\]} $name] {
    lappend indices $index
  }
  set record [list $inst [box_um [$inst getBBox]] [$inst getOrient]]
  if {$master eq $BASIS_MASTER && [llength $indices] == 1} {
    dict set basis [lindex $indices 0] $record
  } elseif {$master eq $WEIGHT_MASTER && [llength $indices] == 2} {
    dict set weight [join $indices ,] $record
  } else {
    check 0 "macro $name ($master) is not one of the plan's"
  }
  lappend macro_boxes [box_um [$inst getBBox]]
}
check [expr {[dict size $basis] == 6 && [dict size $weight] == 16}] \
  "[dict size $basis] basis and [dict size $weight] weight macros, expected 6 and 16"
if {[dict size $basis] != 6 || [dict size $weight] != 16} {
  puts "FAIL  floorplan check stopped: macros missing"
  exit 1
}

# Placement, grid and overlap
set macro_list [concat [dict values $basis] [dict values $weight]]
foreach record $macro_list {
  lassign $record inst box orient
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  check [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    "$name inside the core"
  set grid [$tech getManufacturingGrid]
  set on_grid [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}]
  check $on_grid "$name on the manufacturing grid"
  # A macro that abuts another one on its west side takes that edge
  set abutting 0
  foreach other $macro_list {
    lassign [lindex $other 1] u0 v0 u1 v1
    if {abs($u1 - $x0) < 1e-6 && $v0 < $y1 && $v1 > $y0} {
      set abutting 1
    }
  }
  set site_offset [expr {fmod($x0 - $core_x0 + 1e-6, $SITE_WIDTH)}]
  check [expr {$site_offset < 2e-6 || $abutting}] "$name on the site grid or abutting a macro"
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    if {[overlap [lindex $macro_boxes $i] [lindex $macro_boxes $j]] > 0} {
      check 0 "macros $i and $j overlap"
    }
  }
}

# Both masters have their pins on the bottom edge: R0 faces them south,
# MX north. The basis rows face the solver band, the weight rows their
# channel.
proc pin_edge {orient} {
  switch $orient {
    R0 { return south }
    MX { return north }
    default { return other }
  }
}

dict for {index record} $basis {
  lassign $record inst box orient
  lassign $box x0 y0 x1 y1
  set north [expr {$index in {0 1 2}}]
  set east  [expr {$index in {2 5}}]
  set want  [expr {$north ? "south" : "north"}]
  check [expr {[pin_edge $orient] eq $want}] "B$index pins face $want ($orient)"
  if {$north} {
    check [near $y1 $core_y1] "B$index flush with the north core edge"
  } else {
    check [near $y0 $core_y0] "B$index flush with the south core edge"
  }
  if {$east} {
    check [expr {$core_x1 - $x1 < $SITE_WIDTH}] "B$index flush with the east core edge"
  }
}
set row_x [lindex [dict get $basis 1] 1 2]
check [near [lindex [dict get $basis 0] 1 0] $core_x0] "B0 at the west core edge"
proc macro_gap {low high} {
  expr {$high - $low >= $::MACRO_GAP_X - 1e-6 && $high - $low < $::MACRO_GAP_X + $::SITE_WIDTH}
}
check [macro_gap [lindex [dict get $basis 0] 1 2] [lindex [dict get $basis 1] 1 0]] "B1 a macro gap east of B0"
check [near [lindex [dict get $basis 3] 1 0] $core_x0] "B3 at the west core edge"
check [macro_gap [lindex [dict get $basis 3] 1 2] [lindex [dict get $basis 4] 1 0]] "B4 a macro gap east of B3"

# Weight rows: A(e) and B(e) side by side, rows 2p and 2p+1 around a
# channel, back-to-back rows a macro gap apart
set rows {}
for {set element 0} {$element < 8} {incr element} {
  lassign [dict get $weight 0,$element] inst_a box_a orient_a
  lassign [dict get $weight 1,$element] inst_b box_b orient_b
  set want [expr {$element % 2 == 0 ? "north" : "south"}]
  check [expr {[pin_edge $orient_a] eq $want && [pin_edge $orient_b] eq $want}] \
    "weight row $element pins face $want"
  check [expr {[near [lindex $box_a 1] [lindex $box_b 1]] && [near [lindex $box_b 0] [expr {[lindex $box_a 2] + $ARRAY_SEAM}]]}] \
    "weight row $element: A and B side by side, a seam apart"
  lappend rows [lindex $box_a 1] [lindex $box_a 3]
}
set array_x0 [lindex [dict get $weight 0,0] 1 0]
set array_x1 [lindex [dict get $weight 1,0] 1 2]
set array_y0 [lindex $rows 0]
set array_y1 [lindex $rows end]
for {set element 0} {$element < 7} {incr element} {
  set gap [expr {[lindex $rows [expr {2 * $element + 2}]] - [lindex $rows [expr {2 * $element + 1}]]}]
  if {$element % 2 == 0} {
    check [expr {$gap >= $CHANNEL_MIN && $gap <= $CHANNEL_MIN + $ROW_HEIGHT}] \
      [format "channel above row %d is %.2f um" $element $gap]
  } else {
    check [near $gap $MACRO_GAP_Y] [format "rows %d and %d a macro gap apart (%.2f um)" $element [expr {$element + 1}] $gap]
  }
}
set corridor [expr {min([lindex [dict get $basis 2] 1 1] - $array_y1, $array_y0 - [lindex [dict get $basis 5] 1 3])}]
check [expr {$corridor >= 100.0}] [format "corridors of %.0f um to the basis corners" $corridor]

# ======================================================================
# Keep-outs
# ======================================================================

# A hard blockage covers the pin edge of each macro, and no blockage
# touches another edge
set halo_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend halo_boxes [box_um [$blockage getBBox]]
  }
}
foreach record $macro_list {
  lassign $record inst box orient
  lassign $box x0 y0 x1 y1
  if {[pin_edge $orient] eq "south"} {
    set strip [list $x0 [expr {max($y0 - $MACRO_PIN_HALO, $core_y0)}] $x1 $y0]
  } else {
    set strip [list $x0 $y1 $x1 [expr {min($y1 + $MACRO_PIN_HALO, $core_y1)}]]
  }
  set strip_area [expr {([lindex $strip 2] - [lindex $strip 0]) * ([lindex $strip 3] - [lindex $strip 1])}]
  set covered 0.0
  set elsewhere 0
  foreach halo $halo_boxes {
    set covered [expr {$covered + [overlap $halo $strip]}]
    lassign $halo hx0 hy0 hx1 hy1
    set touches_side [expr {($hx1 > $x0 - 0.01 && $hx1 < $x0 + 0.01 || $hx0 > $x1 - 0.01 && $hx0 < $x1 + 0.01) &&
                            $hy0 < $y1 && $hy1 > $y0}]
    set touches_back [expr {[pin_edge $orient] eq "south" ? [near $hy0 $y1] : [near $hy1 $y0]}]
    if {$touches_side || ($touches_back && $hx0 < $x1 && $hx1 > $x0)} {
      set elsewhere 1
    }
  }
  check [expr {$strip_area <= 0 || $covered >= 0.999 * $strip_area}] "[$inst getName] keep-out on its pin edge"
  check [expr {!$elsewhere}] "[$inst getName] no keep-out on other edges"
}

# Every cell placed, and none on a macro or in a keep-out
set intruders 0
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  lappend cells [list $box [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  foreach keepout [concat $macro_boxes $halo_boxes] {
    if {[overlap $box $keepout] > 1e-6} {
      incr intruders
      break
    }
  }
}
check [expr {$unplaced == 0}] "$unplaced cells unplaced"
check [expr {$intruders == 0}] "$intruders cells on macros or keep-outs"

# ======================================================================
# Clearance at the macros' back and side faces
# ======================================================================

# No row and no cell in a gap between macros, nor within one row of the
# weight array's south and north faces. A cell's NWell there would leave
# less PWell to the macros' own than the kit's NW.b1 allows.
proc between {west east} {
  list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]
}
set clear [list "B0 to B1" [between [lindex [dict get $basis 0] 1] [lindex [dict get $basis 1] 1]] \
                "B3 to B4" [between [lindex [dict get $basis 3] 1] [lindex [dict get $basis 4] 1]]]
for {set element 0} {$element < 8} {incr element} {
  lappend clear "A$element to B$element" \
    [between [lindex [dict get $weight 0,$element] 1] [lindex [dict get $weight 1,$element] 1]]
  if {$element % 2 == 1 && $element < 7} {
    lappend clear "rows $element and [expr {$element + 1}]" \
      [list $array_x0 [lindex $rows [expr {2 * $element + 1}]] $array_x1 [lindex $rows [expr {2 * $element + 2}]]]
  }
}
set face_x0 [expr {$array_x0 - $MACRO_GAP_X}]
set face_x1 [expr {$array_x1 + $MACRO_GAP_X}]
lappend clear "south face of the array" [list $face_x0 [expr {$array_y0 - $ROW_HEIGHT}] $face_x1 $array_y0]
lappend clear "north face of the array" [list $face_x0 $array_y1 $face_x1 [expr {$array_y1 + $ROW_HEIGHT}]]

set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [box_um [$row getBBox]]
}
foreach {name box} $clear {
  set rows_in 0
  foreach row_box $row_boxes {
    if {[overlap $row_box $box] > 1e-6} {
      incr rows_in
    }
  }
  set cells_in 0
  foreach cell $cells {
    if {[overlap [lindex $cell 0] $box] > 1e-6} {
      incr cells_in
    }
  }
  check [expr {$rows_in == 0 && $cells_in == 0}] "$name clear: $rows_in rows, $cells_in cells"
}

# ======================================================================
# Utilization
# ======================================================================

# Region boxes follow the placed macros
lassign [lindex [dict get $basis 1] 1] b1_x0 b1_y0 b1_x1 b1_y1
lassign [lindex [dict get $basis 2] 1] b2_x0 b2_y0 b2_x1 b2_y1
lassign [lindex [dict get $basis 4] 1] b4_x0 b4_y0 b4_x1 b4_y1
lassign [lindex [dict get $basis 5] 1] b5_x0 b5_y0 b5_x1 b5_y1
set middle [expr {($core_y0 + $core_y1) / 2}]
set regions [dict create \
  "core"             [list $core_x0 $core_y0 $core_x1 $core_y1] \
  "input edge"       [list $core_x0 [expr {$middle - $INPUT_EDGE_HEIGHT / 2}] \
                           [expr {$core_x0 + $INPUT_EDGE_WIDTH}] [expr {$middle + $INPUT_EDGE_HEIGHT / 2}]] \
  "solver band"      [list $core_x0 $b4_y1 $array_x0 $b1_y0] \
  "north pin field"  [list $b1_x1 $array_y1 $b2_x0 $core_y1] \
  "south corridor"   [list $b4_x1 $core_y0 $b5_x0 $array_y0] \
  "weight array"     [list $array_x0 $array_y0 $array_x1 $array_y1] \
  "application strip" [list [expr {$core_x1 - $STRIP_WIDTH}] $b5_y1 $core_x1 $b2_y0]]

set cell_area 0.0
foreach cell $cells {
  set cell_area [expr {$cell_area + [lindex $cell 1]}]
}
set macro_area 0.0
foreach box $macro_boxes {
  set macro_area [expr {$macro_area + [overlap $box $box]}]
}
set outline_ratio [expr {($cell_area + $macro_area) / $die_area}]
check [expr {$outline_ratio <= $MAX_CORE_UTILIZATION}] \
  [format "cells and macros fill %.1f%% of the die (%.0f%% planned before repair, limit %.0f%%)" \
     [expr {100 * $outline_ratio}] [expr {100 * $CORE_UTILIZATION}] [expr {100 * $MAX_CORE_UTILIZATION}]]

set blocked [concat $macro_boxes $halo_boxes]
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $blocked {
    set free [expr {$free - [overlap $box $keepout]}]
  }
  set used 0.0
  foreach cell $cells {
    lassign $cell cell_box area
    lassign $cell_box cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + $area}]
    }
  }
  set limit $MAX_REGION_UTILIZATION
  set utilization [expr {$free > 0 ? $used / $free : 1.0}]
  check [expr {$utilization <= $limit}] \
    [format "%s: cells %.0f um2 in %.0f um2 free, %.1f%% (limit %.0f%%)" \
       $region $used $free [expr {100 * $utilization}] [expr {100 * $limit}]]
}

# ======================================================================
# Pins
# ======================================================================

set signal_layers [lrange $SIGNAL_LAYERS 1 end]
set field [list $b1_x1 $b2_x0]
set element_span {}
for {set element 0} {$element < 8} {incr element} {
  lappend element_span [list [lindex $rows [expr {2 * $element}]] [lindex $rows [expr {2 * $element + 1}]]]
}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    check 0 "$name has one pin shape"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $shape] x0 y0 x1 y1
  set layer [[$shape getTechLayer] getName]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set ok [expr {$layer in $signal_layers}]
  if {[string match in_* $name]} {
    set ok [expr {$ok && [near $x0 $die_x0] && abs($y - $middle) < $die_height / 6}]
  } elseif {[regexp {^out_data\[(\d+)\]} $name -> bit]} {
    lassign [lindex $element_span [expr {$bit / 24}]] low high
    set ok [expr {$ok && [near $x1 $die_x1] && $y >= $low && $y <= $high}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$ok && [near $x1 $die_x1] && $y > $b5_y1 && $y < $b2_y0}]
  } elseif {[regexp {^(clk|rst_n|tck|trst_n|tap_.*|scan_.*)$} $name]} {
    set ok [expr {$ok && [near $y1 $die_y1] && $x > [lindex $field 0] && $x < [lindex $field 1]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    incr misplaced
    puts "      misplaced pin $name on $layer at ([format %.2f $x], [format %.2f $y])"
  }
}
check [expr {$misplaced == 0}] "$pin_count signal pins on their edges and layers, $misplaced misplaced"

# ======================================================================
# Layers
# ======================================================================

set top [$tech findLayer [lindex $SIGNAL_LAYERS end]]
set bottom [$tech findLayer [lindex $SIGNAL_LAYERS 0]]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [set $setting]]
  check [expr {$layer ne "NULL" && [$layer getRoutingLevel] >= [$bottom getRoutingLevel] &&
               [$layer getRoutingLevel] <= [$top getRoutingLevel]}] \
    "$setting [set $setting] within [lindex $SIGNAL_LAYERS 0] to [lindex $SIGNAL_LAYERS end]"
}

# Signal wires, where the design is routed
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal wire shapes above [lindex $SIGNAL_LAYERS end]"

# Supply: stripes on the supply layers, Metal1 follow-pins, and via
# stacks, nothing else
set stray {}
set supply_counts [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "supply net $net_name present"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict incr supply_counts $layer
      set rail [expr {$layer eq [lindex $SIGNAL_LAYERS 0] && [$wire getDY] <= round($RAIL_WIDTH * $dbu)}]
      if {$layer ni $SUPPLY_LAYERS && !$rail} {
        lappend stray "$net_name:$layer"
      }
    }
  }
}
check [expr {[llength $stray] == 0}] "supply only on $SUPPLY_LAYERS and follow-pins ([lsort -unique $stray])"
foreach layer $SUPPLY_LAYERS {
  check [dict exists $supply_counts $layer] "supply stripes on $layer"
}

# Supply pins: TopMetal1 alone, three north and three south per rail, at
# the tap columns
set top_supply [lindex $SUPPLY_LAYERS end]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    check 0 "$net_name has block pins"
    continue
  }
  set north {}
  set south {}
  set wrong 0
  foreach bpin [$bterm getBPins] {
    set shapes [$bpin getBoxes]
    foreach shape $shapes {
      if {[[$shape getTechLayer] getName] ne $top_supply} {
        incr wrong
      }
    }
    set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {um [$shape xMin]}]]
    set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {um [$shape xMax]}]]
    set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {um [$shape yMin]}]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {um [$shape yMax]}]]
    if {[near $y1 $die_y1]} {
      lappend north [expr {($x0 + $x1) / 2 / $die_width}]
    } elseif {[near $y0 $die_y0]} {
      lappend south [expr {($x0 + $x1) / 2 / $die_width}]
    } else {
      incr wrong
    }
  }
  set placed 1
  foreach side [list $north $south] {
    if {[llength $side] != [llength $TAP_COLUMNS]} {
      set placed 0
      continue
    }
    foreach fraction [lsort -real $side] column $TAP_COLUMNS {
      if {abs($fraction - $column) > 0.03} {
        set placed 0
      }
    }
  }
  check [expr {$wrong == 0 && $placed}] \
    "$net_name pins: [llength $north] north, [llength $south] south on $top_supply at the tap columns"
}

# Nothing on the layer left to the chip
set unused [$tech findLayer TopMetal2]
set on_unused 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $unused} {
        incr on_unused
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $unused} {
        incr on_unused
      }
    }
  }
}
check [expr {$on_unused == 0}] "$on_unused shapes on TopMetal2"

# ======================================================================
# Verdict
# ======================================================================

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
