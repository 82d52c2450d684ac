# ----------------------------------------------------------------------
# ir_both.tcl    Static IR drop of the streaming and BIST loads
# ----------------------------------------------------------------------

# Usage: openroad -exit scripts/ir_both.tcl, with IR_DEF (the layout),
# IR_VCD and IR_SCOPE (the workload's activity) and IR_DIR (reports).
# IR_MACRO_SCALE multiplies the macro estimates. Exits 1 on failure.

source flow/settings.tcl
source flow/procs.tcl

foreach name {IR_DEF IR_VCD IR_SCOPE IR_DIR} {
  if {![info exists ::env($name)]} {
    puts "IR FAIL: $name is not set"
    exit 1
  }
}
foreach name {IR_DEF IR_VCD} {
  if {![file readable $::env($name)]} {
    puts "IR FAIL: no readable file at $::env($name)"
    exit 1
  }
}
set out_dir $::env(IR_DIR)
file mkdir $out_dir
set macro_scale [expr {[info exists ::env(IR_MACRO_SCALE)] ? $::env(IR_MACRO_SCALE) : 1.0}]

# ======================================================================
# Design and activity
# ======================================================================

read_libraries
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(IR_DEF)
read_sdc constraints/func.sdc
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design_power [sta::design_power [sta::cmd_scene]]
set total_power [lindex $design_power 3]
set liberty_macro_power [lindex $design_power 19]
if {$total_power <= 0.0} {
  puts "IR FAIL: no power from the workload's activity"
  exit 1
}

# ======================================================================
# Macro estimates
# ======================================================================

# Datasheet energy of one access at the slow corner, in joules, and the
# clock. These are estimates, as the datasheets give typical figures.
set clock_hz 130e6
set access_energy [dict create $BASIS_MASTER 71.40e-12 $WEIGHT_MASTER 30.36e-12]

# Streaming: the active bank is read every cycle. Each bin of a refresh
# takes 12 basis writes, 24 basis reads and 8 weight writes, and a
# refresh of 256 bins takes REFRESH_CYCLES with the bench's lanes.
set refresh_cycles 20225.0
set bins_per_cycle [expr {256.0 / $refresh_cycles}]

set macros {}
set bank_power [dict create 0 0.0 1 0.0]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set power [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  lappend macros [list $inst $name [[$inst getMaster] getName] $power]
  if {[regexp {gen_bank\\?\[(\d)} $name -> bank]} {
    dict set bank_power $bank [expr {[dict get $bank_power $bank] + $power}]
  }
}
if {[llength $macros] != 22} {
  puts "IR FAIL: [llength $macros] macros, expected 22"
  exit 1
}
set active [expr {[dict get $bank_power 1] > [dict get $bank_power 0] ? 1 : 0}]

set stream_macro_power 0.0
set bist_macro_power 0.0
set stream_macros {}
set bist_macros {}
foreach record $macros {
  lassign $record inst name master liberty
  set energy [dict get $access_energy $master]
  if {$master eq $BASIS_MASTER} {
    set rate [expr {36.0 * $bins_per_cycle / 6}]
  } elseif {[regexp "gen_bank\\\\?\\\[$active" $name]} {
    set rate 1.0
  } else {
    set rate [expr {8.0 * $bins_per_cycle / 8}]
  }
  set stream [expr {$macro_scale * max($liberty, $rate * $energy * $clock_hz)}]
  set bist [expr {$macro_scale * $energy * $clock_hz}]

  # The solver adds the power that timing finds in an instance to the
  # power set for it, so each macro is set to its load less that share
  lappend stream_macros $name [expr {$stream - $liberty}]
  lappend bist_macros $name [expr {$bist - $liberty}]
  set stream_macro_power [expr {$stream_macro_power + $stream}]
  set bist_macro_power [expr {$bist_macro_power + $bist}]
}

# The logic of both loads is that of the streaming workload, which
# overstates BIST, where the solver stands still
set logic_power [expr {$total_power - $liberty_macro_power}]
set loads [dict create \
  streaming [list [expr {$logic_power + $stream_macro_power}] $stream_macros] \
  bist      [list [expr {$logic_power + $bist_macro_power}] $bist_macros]]

# ======================================================================
# Taps
# ======================================================================

# The six TopMetal1 pins of each rail are its only sources. Each pin
# shape becomes a square source in the file, and the solver takes every
# TopMetal1 node inside a square as a source of its pin.
set top_layer [lindex $SUPPLY_LAYERS end]
set squares [dict create]
set tap_names [dict create]
foreach net_name {VDD VSS} voltage [list $SUPPLY_VOLTAGE 0.0] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    puts "IR FAIL: no $net_name pins"
    exit 1
  }
  set file [open $out_dir/taps_$net_name.csv w]
  set pins 0
  foreach bpin [$bterm getBPins] {
    set centres {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
      dict lappend squares $net_name [list $pins $x $y [expr {$size / 2}]]
      lappend centres $x
    }
    if {[llength $centres] == 0} {
      puts "IR FAIL: a $net_name pin has no $top_layer shape"
      exit 1
    }
    set side [expr {$y < [[$block getDieArea] yCenter] / double($dbu) ? "south" : "north"}]
    set column [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    dict set tap_names $net_name $pins [format "%-5s %7.1f" $side $column]
    incr pins
  }
  close $file
  if {$pins != 6} {
    puts "IR FAIL: $net_name has $pins pins, expected 6"
    exit 1
  }
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
}

# ======================================================================
# Drops
# ======================================================================

# The grid is linear, so the drop at 1.25 times a load's power is 1.25
# times the drop at its power
set load_factor 1.25
set limit [expr {0.02 * $SUPPLY_VOLTAGE}]
set failures 0
set report [open $out_dir/ir_both.rpt w]
set tap_table [open $out_dir/tap_currents.csv w]
puts $tap_table "load,net,side,x_um,current_mA,current_mA_at_1.25"

proc report_line {line} {
  puts $line
  puts $::report $line
}

# Largest drop over the instance voltages, after the title line, with
# the instance, terminal and place where it lies
proc worst_drop {file net_name supply} {
  set worst [list -1.0]
  set nodes 0
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {[llength $fields] != 6 || ![string is double -strict $value]} {
      puts "IR FAIL: unparsed line in $file: $line"
      exit 1
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $value : $value}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop {*}[lrange $fields 0 4]]
    }
    incr nodes
  }
  close $handle
  if {$nodes == 0} {
    puts "IR FAIL: no instance voltages in $file"
    exit 1
  }
  return $worst
}

# Current out of each pin: the sum over the branches that leave the
# pin's source nodes, which lie at the source voltage, so every such
# branch carries current away from them
proc tap_currents {file squares top_layer} {
  set currents [dict create]
  foreach square $squares {
    dict set currents [lindex $square 0] 0.0
  }
  set handle [open $file]
  gets $handle
  set branches 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      puts "IR FAIL: unparsed line in $file: $line"
      exit 1
    }
    incr branches
    if {[string first $top_layer $line] < 0} {
      continue
    }
    set pins {}
    foreach {layer x y} [lrange $fields 0 5] {
      set pin ""
      if {$layer eq $top_layer} {
        foreach square $squares {
          lassign $square index cx cy half
          if {abs($x - $cx) <= $half && abs($y - $cy) <= $half} {
            set pin $index
            break
          }
        }
      }
      lappend pins $pin
    }
    lassign $pins first second
    if {$first ne "" && $second eq ""} {
      dict set currents $first [expr {[dict get $currents $first] + [lindex $fields 6]}]
    } elseif {$second ne "" && $first eq ""} {
      dict set currents $second [expr {[dict get $currents $second] + [lindex $fields 6]}]
    }
  }
  close $handle
  if {$branches == 0} {
    puts "IR FAIL: no branch currents in $file"
    exit 1
  }
  return $currents
}

dict for {load record} $loads {
  lassign $record power macro_powers
  foreach {name value} $macro_powers {
    set_pdnsim_inst_power -inst $name -power $value
  }
  foreach net_name {VDD VSS} {
    set voltages $out_dir/${load}_$net_name.csv
    set branches $out_dir/${load}_$net_name.em
    file delete $voltages $branches
    analyze_power_grid -net $net_name -vsrc $out_dir/taps_$net_name.csv -voltage_file $voltages \
      -enable_em -em_outfile $branches
    foreach file [list $voltages $branches] {
      if {![file readable $file]} {
        puts "IR FAIL: no $file for $load on $net_name"
        exit 1
      }
    }
    lassign [worst_drop $voltages $net_name $SUPPLY_VOLTAGE] worst instance terminal layer x y
    set drop [expr {$load_factor * $worst}]
    set verdict [expr {$drop <= $limit ? "pass" : "FAIL"}]
    if {$drop > $limit} {
      incr failures
    }
    set line [format "load %-9s %-3s power %6.1f mW, at 1.25 times %6.1f mW: drop %5.2f mV (%.2f%%), limit %.1f mV  %s" \
      $load $net_name [expr {1e3 * $power}] [expr {1e3 * $load_factor * $power}] [expr {1e3 * $drop}] \
      [expr {100 * $drop / $SUPPLY_VOLTAGE}] [expr {1e3 * $limit}] $verdict]
    report_line $line
    set master [[[$block findInst $instance] getMaster] getName]
    report_line [format "worst %-9s %-3s at %s %s (%s) on %s, x %s y %s um" \
      $load $net_name $instance $terminal $master $layer [string trim $x] [string trim $y]]

    # The pins carry the whole load, or the solver left some of it out
    # or added to it
    set currents [tap_currents $branches [dict get $squares $net_name] $top_layer]
    set total 0.0
    dict for {pin current} $currents {
      set name [dict get $tap_names $net_name $pin]
      if {$current <= 0.0} {
        puts "IR FAIL: no current through the $net_name pin at $name um"
        exit 1
      }
      report_line [format "tap   %-9s %-3s %s um: %6.2f mA, at 1.25 times %6.2f mA" \
        $load $net_name $name [expr {1e3 * $current}] [expr {1e3 * $load_factor * $current}]]
      puts $tap_table [format "%s,%s,%s,%.1f,%.3f,%.3f" $load $net_name {*}$name \
        [expr {1e3 * $current}] [expr {1e3 * $load_factor * $current}]]
      set total [expr {$total + $current}]
    }
    set expected [expr {$power / $SUPPLY_VOLTAGE}]
    report_line [format "sum   %-9s %-3s %6.2f mA through the pins, load %6.2f mA" \
      $load $net_name [expr {1e3 * $total}] [expr {1e3 * $expected}]]
    if {abs($total - $expected) > 0.01 * $expected} {
      puts "IR FAIL: the pins of $net_name carry other than the $load load"
      exit 1
    }
  }
}
close $tap_table

set line [format "IR logic %.1f mW from the workload's activity, macros %.1f mW in streaming (bank %d active) and %.1f mW in BIST, against %.1f mW from Liberty and activity" \
  [expr {1e3 * $logic_power}] [expr {1e3 * $stream_macro_power}] $active [expr {1e3 * $bist_macro_power}] \
  [expr {1e3 * $liberty_macro_power}]]
report_line $line
close $report

if {$failures > 0} {
  puts "IR BOTH FAIL: $failures failures"
  exit 1
}
puts "IR BOTH PASS"
exit 0
