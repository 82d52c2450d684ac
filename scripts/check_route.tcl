# ----------------------------------------------------------------------
# check_route.tcl    Routed nsb against the routing gate
# ----------------------------------------------------------------------

# Run by the layout tool (PNR in tools/tools.mk), which reads the routed
# database, with ROUTE_DB naming that database, ROUTE_DRC the router's DRC
# report, ROUTE_LOG the log of the stage that wrote it, ROUTE_TIMING the
# ECO stage's summary and ROUTE_PENDING the open items. Exits 1 on any
# failed item that no row of the open items names.

foreach name {ROUTE_DB ROUTE_DRC ROUTE_LOG ROUTE_TIMING ROUTE_PENDING} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: no readable file in $name"
    exit 1
  }
}

set failures 0
set waived 0

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

# ======================================================================
# Open items
# ======================================================================

# Rows whose key holds a colon belong to the sign-off command
set pending {}
foreach line [read_lines $::env(ROUTE_PENDING)] {
  set key [lindex [regexp -inline {^\S+} $line] 0]
  if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
    lappend pending $key
  }
}

proc check {key ok text} {
  set listed [expr {$key in $::pending}]
  if {$ok} {
    puts "pass     $key  $text"
    if {$listed} {
      puts "note     $key  has a row in the open items but passes"
    }
  } elseif {$listed} {
    puts "pending  $key  $text"
    incr ::waived
  } else {
    puts "FAIL     $key  $text"
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL: $text"
  puts "ROUTE CHECK FAILED: the check could not run"
  exit 1
}

# Up to ten names, in parentheses
proc first_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange [lsort $names] 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return " ([join $shown {, }])"
}

# ======================================================================
# Database
# ======================================================================

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $::env(ROUTE_DB)"
}

# Nets with two or more pins and no wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr signal_nets
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check route-unrouted [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] of $signal_nets signal nets unrouted[first_names $unrouted]"

# Supply pins on a special net of their own kind, which has wires
set supply_nets {}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    if {[llength [$net getSWires]] == 0} {
      lappend unwired [$net getName]
    }
  }
}
if {[llength $supply_nets] == 0} {
  stop "no supply nets in $::env(ROUTE_DB)"
}
check route-supply [expr {[llength $unwired] == 0}] \
  "[llength $unwired] of [llength $supply_nets] supply nets without wires[first_names $unwired]"

set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check route-supply [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] of $supply_pins supply pins unconnected[first_names $open_pins]"

# ======================================================================
# Router DRC
# ======================================================================

# Every line of the report is a violation's head or one of its indented
# details. The count must agree with the router's last count in the log.
set sources {}
set kinds [dict create]
set kind ""
foreach line [read_lines $::env(ROUTE_DRC)] {
  if {[regexp {^violation type: (.*)$} $line match kind]} {
    lappend sources {}
  } elseif {$kind eq ""} {
    if {[string trim $line] ne ""} {
      stop "unparsed line in $::env(ROUTE_DRC): $line"
    }
  } elseif {[regexp {^\s+srcs:(.*)$} $line match names]} {
    set classes [lindex $sources end]
    foreach source [regexp -all -inline {\S+} $names] {
      if {[regexp {^net:(.*)$} $source match net] && $net in $supply_nets} {
        lappend classes supply
      } else {
        lappend classes other
      }
    }
    lset sources end $classes
  } elseif {[regexp {^\s+bbox = .* on Layer (\S+)} $line match layer]} {
    dict incr kinds "$kind on $layer"
  } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
    stop "unparsed line in $::env(ROUTE_DRC): $line"
  }
}
set violations [llength $sources]
set supply_only 0
foreach classes $sources {
  if {[llength $classes] > 0 && "other" ni $classes} {
    incr supply_only
  }
}

set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} [join [read_lines $::env(ROUTE_LOG)] "\n"]]
if {[llength $counts] == 0} {
  stop "no violation count of the router in $::env(ROUTE_LOG)"
}
set logged [lindex $counts end]
if {$logged != $violations} {
  stop "$::env(ROUTE_DRC) lists $violations violations, the router's log $logged"
}
check route-drc [expr {$violations == 0}] \
  "$violations router DRC violations, $supply_only of them on supply nets alone"
dict for {kind count} $kinds {
  puts [format "           %8d  %s" $count $kind]
}

# ======================================================================
# Slack
# ======================================================================

# Worst slack of each corner and check in the ECO stage's summary
set slack [dict create]
foreach line [read_lines $::env(ROUTE_TIMING)] {
  if {[regexp {^(slow|fast)\s+(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line match corner kind worst total]} {
    dict set slack $kind $corner [list $worst $total]
  }
}
foreach kind {setup hold} {
  foreach corner {slow fast} {
    if {![dict exists $slack $kind $corner]} {
      stop "no $corner $kind slack in $::env(ROUTE_TIMING)"
    }
    lassign [dict get $slack $kind $corner] worst total
    check route-$kind [expr {$worst >= 0}] \
      [format "%s %s worst %.3f ns, total %.3f ns" $corner $kind $worst $total]
  }
}

# ======================================================================
# Result
# ======================================================================

if {$failures > 0} {
  puts "ROUTE CHECK FAILED: $failures items, $waived open"
  exit 1
}
puts "ROUTE CHECK PASSED: $waived items open"
exit 0
