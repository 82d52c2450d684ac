# ----------------------------------------------------------------------
# handoff.tcl    Abstract, netlists, pin order and SPEF of nsb
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl
source flow/physical_cells.tcl

read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# ======================================================================
# Abstract
# ======================================================================

# Every layer up to TopMetal1 is blocked over the whole die, so the chip
# routes over the block on TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $out/nsb.lef

# ======================================================================
# Netlists
# ======================================================================

# A net that kept a port's name after the port moved to another net would
# be written as a second driver of that port
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    error "handoff: net [$net getName] no longer reaches its port"
  }
}

# Fill and decap cells have no signal pins and stay out of the timing
# netlist. The netlist with supplies keeps them.
set physical [masters_without_signals $block]
write_verilog -remove_cells $physical $out/nsb.v
write_verilog -include_pwr_gnd $out/nsb_pg.v

# ======================================================================
# Pin order
# ======================================================================

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc die_edge {box die} {
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}

# One row a pin, at the centre of its shape, sorted along the edge: south
# to north on the west and east edges, west to east on the north edge
proc write_pin_order {path ports axis} {
  set rows {}
  foreach port $ports {
    set bterm [sta::sta_to_db_port $port]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
      [die_edge $box $::die] [[$box getTechLayer] getName] $x $y]
  }
  set file [open $path w]
  puts $file "order,pin,direction,edge,layer,x_um,y_um"
  set order 0
  foreach row [lsort -real -index [expr {$axis eq "x" ? 4 : 5}] $rows] {
    lassign $row name direction edge layer x y
    puts $file [format "%d,%s,%s,%s,%s,%.3f,%.3f" [incr order] $name $direction $edge $layer $x $y]
  }
  close $file
  puts "handoff: $order pins in $path"
}

write_pin_order $out/nsb_pins_west.csv [get_ports in_*] y
write_pin_order $out/nsb_pins_east.csv [get_ports out_*] y
write_pin_order $out/nsb_pins_north.csv \
  [get_ports {clk rst_n tck trst_n tap_* scan_*}] x

# ======================================================================
# Parasitics
# ======================================================================

# Extraction drops the router's patches from the loaded design, so it
# comes after every view that is written from the layout
extract_corners $out/nsb $out/logs
