# ----------------------------------------------------------------------
# procs.tcl    Helpers shared by the layout stages
# ----------------------------------------------------------------------

# Liberty, dont-use list and wire values, read at the start of each stage
proc read_libraries {} {
  foreach lib $::LIB_FILES {
    read_liberty $lib
  }
}

# Slow and fast corners, for the stages from the clock tree on
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $::FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
}

proc set_layout_defaults {} {
  set_dont_use $::DONT_USE_CELLS
  source $::PLATFORM_DIR/setRC.tcl
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  set_thread_count $::THREADS
}

# Top-level port that clocks a pin, through buffers, inverters and clock
# gates, or an empty string where the clock comes from logic
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set next [$inst findITerm A]
    } else {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Flops of the core clock that the scan swap takes, as {inst new_master}
proc scan_candidates {block} {
  set swap [dict create {*}$::SCAN_SWAP]
  set result {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $swap $master]} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $::SCAN_CLOCK_PORT} {
      continue
    }
    lappend result [list $inst [dict get $swap $master]]
  }
  return $result
}

# Worst and total slack at each corner, with cell count and area
proc report_stage {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $path w]
  puts $report [format "%-8s %-6s %10s %12s" corner check worst total]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {setup hold} min_max {max min} {
      puts $report [format "%-8s %-6s %10.3f %12.3f" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  puts $report [format "%-22s %10d" "cells, no fill" $cells]
  puts $report [format "%-22s %10.0f um2" "cell area, no fill" $area]
  close $report
}

# The chain ends also leave in mission mode, where they get half the func
# period and no multicycle. The flow's shift budget would hide those
# paths, so they are held to the tighter budget.
proc constrain_scan_outputs {} {
  set ports [get_ports scan_out*]
  set budget [expr {0.5 * [get_property [get_clocks clk] period]}]
  set_multicycle_path 1 -setup -to $ports
  set_multicycle_path 0 -hold -to $ports
  set_output_delay -max $budget {*}[at_mean_arrival clk] $ports
}

# Extraction rules with every capacitance scaled, for one corner. The
# kit's rules are nominal only, and sign-off takes its slow and fast
# corners at fixed multiples of their capacitance. Resistance is kept.
proc write_corner_rules {path factor} {
  set source [open $::PLATFORM_DIR/rcx_patterns.rules]
  set target [open $path w]
  set section ""
  set in_table 0
  set scaled 0
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "Metal"} {
      set section [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "DIST" && [lindex $fields 1] eq "count"} {
      set in_table 1
    } elseif {[lrange $fields 0 1] eq {END DIST}} {
      set in_table 0
    } elseif {$in_table && $section ne "RESOVER"} {
      if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]
          || ![string is double -strict [lindex $fields 2]]} {
        error "write_corner_rules: unexpected table line '$line' in $section"
      }
      lassign $fields distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance \
        [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $target $line
  }
  close $source
  close $target
  if {$scaled == 0} {
    error "write_corner_rules: no capacitance table found"
  }
  return $scaled
}

# Wires extracted at each corner's capacitance, as PREFIX_CORNER.spef
proc extract_corners {prefix rules_folder} {
  foreach {corner factor} $::CORNER_CAP_SCALE {
    set rules $rules_folder/rcx_$corner.rules
    write_corner_rules $rules $factor
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_$corner.spef
  }
}

proc read_corner_parasitics {prefix} {
  foreach {corner factor} $::CORNER_CAP_SCALE {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Mean of early and late rising arrival of clk at a pin
proc pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_latency {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# Clock pins of the basis or weight macros
proc macro_clock_pins {kind} {
  set master [dict get [list basis $::BASIS_MASTER weight $::WEIGHT_MASTER] $kind]
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "name == A_CLK"
}

# Mean register arrival less the mean arrival at one kind of macro, the
# window that the flow holds it in at slow, and the least offset that its
# data and mask hold needs at fast
proc macro_clock_offset {kind corner} {
  expr {[mean_clock_arrival clk $corner] - [mean_latency [macro_clock_pins $kind] $corner]}
}

proc macro_clock_window {kind} {
  set aim [dict get [list basis $::BASIS_CLOCK_OFFSET weight $::WEIGHT_CLOCK_OFFSET] $kind]
  list [expr {$aim - $::MACRO_CLOCK_TOLERANCE}] [expr {$aim + $::MACRO_CLOCK_TOLERANCE}]
}

proc macro_hold_offset {kind} {
  dict get [list basis $::BASIS_HOLD_OFFSET weight $::WEIGHT_HOLD_OFFSET] $kind
}

# Offsets of both kinds at both corners, as {kind {slow fast}}
proc macro_clock_offsets {} {
  set offsets [dict create]
  foreach kind {basis weight} {
    dict set offsets $kind [list [macro_clock_offset $kind slow] [macro_clock_offset $kind fast]]
  }
  return $offsets
}

# Fails when an offset lies outside its window at slow or under its hold
# need at fast
proc check_macro_offsets {offsets stage} {
  dict for {kind pair} $offsets {
    lassign $pair slow fast
    lassign [macro_clock_window $kind] low high
    puts [format "%s: %s offset %.3f ns at slow, %.3f ns at fast" $stage $kind $slow $fast]
    if {$slow < $low || $slow > $high} {
      error [format "%s offset %.3f ns at slow, outside %.2f to %.2f" $kind $slow $low $high]
    }
    if {$fast < [macro_hold_offset $kind]} {
      error [format "%s offset %.3f ns at fast, under the %.2f ns that hold needs" $kind $fast [macro_hold_offset $kind]]
    }
  }
}

# Which branch takes the next buffer, given the offsets: the register
# tree while either offset lies more than half a step below its aim at
# slow or under its hold need at fast, else a branch more than half a step
# above its aim that keeps its need after the step. Empty once neither
# holds.
proc next_clock_delay {offsets} {
  set band [expr {$::MACRO_CLOCK_STEP / 2 + 0.005}]
  set high_kinds {}
  dict for {kind pair} $offsets {
    lassign $pair slow fast
    lassign [macro_clock_window $kind] low high
    set aim [expr {($low + $high) / 2}]
    if {$slow < $aim - $band || $fast < [macro_hold_offset $kind]} {
      return register
    }
    if {$slow > $aim + $band && $fast - $::MACRO_CLOCK_STEP_FAST >= [macro_hold_offset $kind]} {
      lappend high_kinds $kind
    }
  }
  lindex $high_kinds 0
}

# Offsets after one more buffer on BRANCH
proc step_offsets {offsets branch} {
  dict for {kind pair} $offsets {
    set sign [expr {$branch eq "register" ? 1 : ($branch eq $kind ? -1 : 0)}]
    lassign $pair slow fast
    dict set offsets $kind [list [expr {$slow + $sign * $::MACRO_CLOCK_STEP}] \
                                 [expr {$fast + $sign * $::MACRO_CLOCK_STEP_FAST}]]
  }
  return $offsets
}

# One buffer where a branch leaves the clock port's net, for the register
# tree or for the basis or weight macros, beside the branch's first cell
# at the die centre. NAME must be a prefix that no other cell has.
proc delay_clock_branch {branch name} {
  set block [ord::get_db_block]
  set loads {}
  set first ""
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set on_macro_branch [regexp {^clk_(basis|weight)_} [$inst getName]]
    if {$branch eq "register" ? !$on_macro_branch : [string match clk_${branch}_* [$inst getName]]} {
      lappend loads [get_pins [$iterm getName]]
      set first $inst
    }
  }
  if {[llength $loads] == 0} {
    error "no $branch branch on clk"
  }
  insert_buffer -buffer_cell $::MACRO_CLOCK_BUFFER -net clk -load_pins $loads \
    -buffer_name $name -net_name ${name}net
  foreach inst [$block getInsts] {
    if {[string match $name* [$inst getName]]} {
      $inst setLocation {*}[$first getLocation]
    }
  }
}
