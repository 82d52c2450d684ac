# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, keep-outs and pins of nsb
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

# ======================================================================
# Design
# ======================================================================

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ======================================================================
# Outline
# ======================================================================

# Cell area as it stands after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_flops [scan_candidates $block]
set scan_area 0.0
foreach candidate $scan_flops {
  lassign $candidate inst new_name
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $new_name]
  set scan_area [expr {$scan_area + double([$new getWidth] - [$old getWidth]) * [$old getHeight] / $dbu / $dbu}]
}
set cell_area [expr {$cell_area + $scan_area}]

# The outline stays as frozen when a later RTL change moves the cell
# area. The report gives the ratio that results.
set die_width  $DIE_WIDTH
set die_height $DIE_HEIGHT
if {$die_width * $die_height > $MAX_DIE_AREA} {
  error [format "outline of %.3f mm2 exceeds %.1f mm2" [expr {$die_width * $die_height / 1e6}] \
    [expr {$MAX_DIE_AREA / 1e6}]]
}

# Core on whole sites and rows, die around it
set core_width  [expr {round(($die_width - 2 * $CORE_MARGIN_X) / $SITE_WIDTH) * $SITE_WIDTH}]
set core_height [expr {round(($die_height - 2 * $CORE_MARGIN_Y) / $ROW_HEIGHT) * $ROW_HEIGHT}]
set die_width  [expr {$core_width + 2 * $CORE_MARGIN_X}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN_Y}]
set core_x0 $CORE_MARGIN_X
set core_y0 $CORE_MARGIN_Y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $PLACE_SITE

# Tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ======================================================================
# Macros
# ======================================================================

proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# Macros by master and by the indices in their names
set basis {}
set weight {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  set indices {}
  foreach {match index} [regexp -all -inline {\[(\d+)\]} $name] {
    lappend indices $index
  }
  if {$master eq $BASIS_MASTER && [llength $indices] == 1} {
    dict set basis [lindex $indices 0] [$inst getName]
  } elseif {$master eq $WEIGHT_MASTER && [llength $indices] == 2} {
    dict set weight [join $indices ,] [$inst getName]
  } elseif {[$inst isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $basis] != 6 || [dict size $weight] != 16} {
  error "found [dict size $basis] basis and [dict size $weight] weight macros, expected 6 and 16"
}

set basis_master [[ord::get_db] findMaster $BASIS_MASTER]
set basis_width  [expr {double([$basis_master getWidth]) / $dbu}]
set basis_height [expr {double([$basis_master getHeight]) / $dbu}]
set weight_master [[ord::get_db] findMaster $WEIGHT_MASTER]
set weight_width  [expr {double([$weight_master getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]

# Pins sit on the bottom edge of both masters, so R0 faces them south and
# MX faces them north.
proc place_sram {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# Basis rows along the north and south edges, u3 in the east corners.
# B1 and B4 stand a macro gap east of B0 and B3, on the next site.
set basis_sites [expr {ceil($basis_width / $SITE_WIDTH) * $SITE_WIDTH}]
set basis_east [expr {$core_x0 + ceil(($basis_width + $MACRO_GAP_X) / $SITE_WIDTH) * $SITE_WIDTH}]
set corner_x [expr {$core_x1 - $basis_sites}]
set north_y  [expr {$core_y1 - $basis_height}]
place_sram [dict get $basis 0] $core_x0    $north_y  R0
place_sram [dict get $basis 1] $basis_east $north_y  R0
place_sram [dict get $basis 2] $corner_x   $north_y  R0
place_sram [dict get $basis 3] $core_x0    $core_y0  MX
place_sram [dict get $basis 4] $basis_east $core_y0  MX
place_sram [dict get $basis 5] $corner_x   $core_y0  MX

# Weight array. Rows 2p and 2p+1 face one channel, and the channel is
# widened to keep every channel on whole rows. Back-to-back rows stand a
# macro gap apart, and the A and B macros of a row a seam apart.
set remainder [expr {fmod(2 * $weight_height + $CHANNEL_MIN, $ROW_HEIGHT)}]
set channel [expr {$CHANNEL_MIN + ($remainder > 1e-6 ? $ROW_HEIGHT - $remainder : 0)}]
set array_height [expr {8 * $weight_height + 4 * $channel + 3 * $MACRO_GAP_Y}]
set array_x0 [snap [expr {$die_width * $ARRAY_WEST / $REFERENCE_WIDTH}] $core_x0 $SITE_WIDTH]
# The A column takes the seam on its west side, so that the B column's
# pins keep their place against the grid's stacks in the channels
set array_x0 [expr {$array_x0 - $ARRAY_SEAM}]
set array_y0 [expr {[snap [expr {($core_y0 + $core_y1 - $array_height) / 2 + $weight_height}] \
                      $core_y0 $ROW_HEIGHT] - $weight_height}]
set row_y {}
for {set row 0} {$row < 8} {incr row} {
  set y [expr {$array_y0 + $row * $weight_height + (($row + 1) / 2) * $channel + ($row / 2) * $MACRO_GAP_Y}]
  lappend row_y $y
  set orient [expr {$row % 2 == 0 ? "MX" : "R0"}]
  place_sram [dict get $weight 0,$row] $array_x0 $y $orient
  place_sram [dict get $weight 1,$row] [expr {$array_x0 + $weight_width + $ARRAY_SEAM}] $y $orient
}
set array_x1 [expr {$array_x0 + 2 * $weight_width + $ARRAY_SEAM}]

# ======================================================================
# Rows and keep-outs
# ======================================================================

cut_rows

# No row in a gap between macros, so that no cell or filler stands there
set gaps {}
foreach {west east} [list 0 1 3 4] {
  set box_w [[$block findInst [dict get $basis $west]] getBBox]
  set box_e [[$block findInst [dict get $basis $east]] getBBox]
  lappend gaps [list [$box_w xMax] [$box_w yMin] [$box_e xMin] [$box_w yMax]]
}
for {set row 0} {$row < 8} {incr row} {
  set box_a [[$block findInst [dict get $weight 0,$row]] getBBox]
  set box_b [[$block findInst [dict get $weight 1,$row]] getBBox]
  lappend gaps [list [$box_a xMax] [$box_a yMin] [$box_b xMin] [$box_a yMax]]
  if {$row % 2 == 1 && $row < 7} {
    set above [[$block findInst [dict get $weight 0,[expr {$row + 1}]]] getBBox]
    lappend gaps [list [$box_a xMin] [$box_a yMax] [$box_b xMax] [$above yMin]]
  }
}

# One row kept clear along the array's south and north faces, which are
# not pin edges. The cell row under the array ended 2.18 um below the
# macros, and the PWell between the cells' NWell and the macros' was
# narrower than NW.b1 allows.
set row_height [expr {round($ROW_HEIGHT * $dbu)}]
set margin [expr {round($MACRO_GAP_X * $dbu)}]
set south [[$block findInst [dict get $weight 0,0]] getBBox]
set north [[$block findInst [dict get $weight 1,7]] getBBox]
lappend gaps [list [expr {[$south xMin] - $margin}] [expr {[$south yMin] - $row_height}] \
                   [expr {[$north xMax] + $margin}] [$south yMin]]
lappend gaps [list [expr {[$south xMin] - $margin}] [$north yMax] \
                   [expr {[$north xMax] + $margin}] [expr {[$north yMax] + $row_height}]]
set removed 0
foreach gap $gaps {
  lassign $gap gx0 gy0 gx1 gy1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gy1 || [$box yMax] <= $gy0 || [$box xMin] >= $gx1 || [$box xMax] <= $gx0} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    incr removed
    set west_sites [expr {($gx0 - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$x0 + int(ceil(double($gx1 - $x0) / $step)) * $step}]
    set east_sites [expr {($x1 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}
puts "floorplan: [llength $gaps] macro gaps, $removed rows split"

# Keep-out on the pin edge alone
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y0 [expr {max($y1 - $MACRO_PIN_HALO, $core_y0)}]
  } else {
    set y0 [expr {double([$box yMax]) / $dbu}]
    set y1 [expr {min($y0 + $MACRO_PIN_HALO, $core_y1)}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ======================================================================
# Pins
# ======================================================================

proc place_column {names layer x y_center pitch} {
  set y [expr {$y_center - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West: the input stream, mid edge
set west [concat in_valid in_tag in_frame [bus in_bin 8] [bus in_i 12] [bus in_q 12]]
place_column $west $PIN_LAYER_WEST 0 [expr {$die_height / 2}] $EDGE_PIN_PITCH

# East: element e at the height of weight row e, beside its multiplier
for {set element 0} {$element < 8} {incr element} {
  set bits {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend bits "out_data\[[expr {24 * $element + $bit}]\]"
  }
  set y [expr {[lindex $row_y $element] + $weight_height / 2}]
  place_column $bits $PIN_LAYER_EAST $die_width $y $EDGE_PIN_PITCH
}

# East: beat control at the height of the channel below the middle
set control [concat out_valid out_frame [bus out_bin 8] [bus out_set 4]]
set y [expr {[lindex $row_y 3] - $channel / 2}]
place_column $control $PIN_LAYER_EAST $die_width $y $EDGE_PIN_PITCH

# North: the pin field between B1 and B2, the clock in its middle
set north [concat [bus scan_in 16] scan_en rst_n clk tck trst_n tap_tms tap_tdi tap_tdo [bus scan_out 16]]
set field_x0 [expr {$basis_east + $basis_width}]
set field_x1 $corner_x
set x [expr {($field_x0 + $field_x1) / 2 - ([lsearch $north clk]) * $NORTH_PIN_PITCH}]
foreach name $north {
  place_pin -pin_name $name -layer $PIN_LAYER_NORTH -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $NORTH_PIN_PITCH}]
}

# ======================================================================
# Results
# ======================================================================

set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "%-24s %12.0f um2" "cell area, scan flops" $cell_area]
puts $report [format "%-24s %12.0f um2 (%d flops)" "scan swap" $scan_area [llength $scan_flops]]
puts $report [format "%-24s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.3f mm2" "die area" [expr {$die_width * $die_height / 1e6}]]
puts $report [format "%-24s %12.3f" "cells and macros / die" \
  [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]]
puts $report [format "%-24s %12.2f um" "weight channel" $channel]
puts $report [format "%-24s %12.2f to %.2f um" "weight array x" $array_x0 $array_x1]
puts $report [format "%-24s %12.2f to %.2f um" "weight array y" $array_y0 [expr {$array_y0 + $array_height}]]
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
