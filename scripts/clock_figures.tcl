# ----------------------------------------------------------------------
# clock_figures.tcl    Clock insertion delay and skew of the routed nsb
# ----------------------------------------------------------------------

# Usage: run by the layout tool with CLOCK_ODB (the routed database),
# CLOCK_SPEF (the sign-off run's parasitics of one corner) and
# CLOCK_CORNER (slow or fast). One corner a session, because with
# both loaded the fast figures would take slow delays. Exits 1 on failure.

source flow/settings.tcl
source flow/procs.tcl

foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "CLOCK FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow    { set libraries $LIB_FILES }
  fast    { set libraries $FAST_LIB_FILES }
  default { puts "CLOCK FAIL: no corner $corner"; exit 1 }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Arrivals
# ======================================================================

# Late and midway arrival of the rising transition at a clock pin, less
# the time of the clock edge that causes it, in ns. The midway arrival
# lies between early and late. Every register here takes the rising
# transition at its pin, and one behind an inverter gets it from the
# clock's fall, half a period on.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set number {[0-9]+\.[0-9]+}
  foreach {edge shift} [list {\^} 0.0 v [expr {[get_property [get_clocks $clock] period] / 2.0}]] {
    if {[regexp "\\($clock $edge\\) r ($number):($number)" $text match early late]} {
      return [list [expr {$late - $shift}] [expr {($early + $late) / 2.0 - $shift}]]
    }
  }
  puts "CLOCK FAIL: no $clock arrival at [get_full_name $pin]: $text"
  exit 1
}

proc late_arrival {pin clock} {
  lindex [clock_arrival $pin $clock] 0
}

# Late and midway arrivals of a list of pins, as two lists
proc arrivals {pins clock} {
  set pairs [lmap pin $pins {clock_arrival $pin $clock}]
  list [lmap pair $pairs {lindex $pair 0}] [lmap pair $pairs {lindex $pair 1}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

# ======================================================================
# Figures
# ======================================================================

set macro_pins [get_pins -hierarchical */A_CLK]
if {[llength $macro_pins] != 22} {
  puts "CLOCK FAIL: [llength $macro_pins] macro clock pins, expected 22"
  exit 1
}

foreach clock {clk tck} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
      lappend pins $pin
    }
  }
  lassign [arrivals $pins $clock] registers register_midways
  if {[llength $registers] == 0} {
    puts "CLOCK FAIL: no register clock pin of $clock"
    exit 1
  }
  lassign [spread $registers] low mean high
  puts [format "CLOCK %-4s %-5s registers %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $clock $corner [llength $registers] $low $mean $high [expr {$high - $low}]]
  # The offsets count between midway arrivals, as the tree stage and the
  # port budgets count them. The late figures are 5% higher.
  if {$clock eq "clk"} {
    lassign [spread $register_midways] - register_midway -
    foreach {kind group} [list macros $macro_pins basis [macro_clock_pins basis] weight [macro_clock_pins weight]] {
      lassign [arrivals $group clk] group_late group_midways
      lassign [spread $group_late] group_low group_mean group_high
      lassign [spread $group_midways] - group_midway -
      puts [format "CLOCK %-4s %-5s %-9s %6d  insertion min %.3f mean %.3f max %.3f ns  offset %.3f ns midway, %.3f ns late" \
        $clock $corner $kind [llength $group] $group_low $group_mean $group_high \
        [expr {$register_midway - $group_midway}] [expr {$mean - $group_mean}]]
    }
  }

  # Registers on port paths, as far from the mean as they stand
  set clock_pin_of [dict create]
  foreach pin $pins {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set port_pins [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk tck rst_n trst_n}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $clock_pin_of $name]} {
        dict set port_pins $name [dict get $clock_pin_of $name]
      }
    }
  }
  if {[dict size $port_pins] == 0} {
    puts "CLOCK FAIL: no port register of $clock"
    exit 1
  }
  set deviation 0.0
  set farthest ""
  foreach {name pin} $port_pins {
    set distance [expr {abs([late_arrival $pin $clock] - $mean)}]
    if {$distance > $deviation} {
      set deviation $distance
      set farthest $name
    }
  }
  puts [format "CLOCK %-4s %-5s ports     %6d  farthest from the mean %.3f ns  %s" \
    $clock $corner [dict size $port_pins] $deviation $farthest]
}
exit 0
