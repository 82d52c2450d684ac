# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains in placement order, with lockup latches
# ----------------------------------------------------------------------

# Sourced by place.tcl after global placement, with the design loaded.

set block [ord::get_db_block]
set db [ord::get_db]

# ======================================================================
# Chain elements
# ======================================================================

# Clock tree of a flop: the first clock gate above it, else the root port
proc clock_tree {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Driver of a net: a port, a constant, or the flop that drives it
proc driver_kind {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_tie} [$master getName]]} {
      return constant
    }
    if {[$master isSequential]} {
      return $iterm
    }
  }
  return logic
}

# Every scan flop came from the swap. Placement may have sized some and
# buffered scan_en, so they are found by master family.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage is named so, or takes its D from another
# domain, a port or a constant, and feeds only the next stage's D. The
# pair stays together, first stage first, on one tree.
set follower [dict create]
set tree_of [dict create]
foreach inst $flops {
  set tree [clock_tree [$inst findITerm CLK]]
  dict set tree_of $inst $tree
}
foreach inst $flops {
  set name [$inst getName]
  if {[string match *stage1* $name]} {
    set next [$block findInst [string map {stage1 stage2} $name]]
    if {$next ne "NULL" && [dict exists $tree_of $next] &&
        [dict get $tree_of $next] eq [dict get $tree_of $inst]} {
      dict set follower $inst $next
      continue
    }
  }
  set source [driver_kind [[$inst findITerm D] getNet]]
  if {$source eq "logic"} {
    continue
  }
  if {$source ni {port constant}} {
    set clock_pin [[$source getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_tree $clock_pin] eq [dict get $tree_of $inst]} {
      continue
    }
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" ||
      [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {[dict exists $tree_of $next] && [dict get $tree_of $next] eq [dict get $tree_of $inst]} {
    dict set follower $inst $next
  }
}
set second_stages [dict values $follower]

# Units in placement order: 16 strips west to east with equal flop
# counts, and in each strip a serpentine over eight columns, so that each
# chain starts and ends at the north edge near its pins
set units {}
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}
set units [lsort -real -index 0 $units]
set total [llength $flops]

# ======================================================================
# Chains
# ======================================================================

set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set target [expr {$total / $SCAN_CHAINS + ($chain < $total % $SCAN_CHAINS ? 1 : 0)}]
  set strip {}
  set count 0
  while {$count < $target && $start < [llength $units]} {
    set unit [lindex $units $start]
    set size [llength [lindex $unit 2]]
    if {$count + $size > $target} {
      # A pair would overshoot by one: take the next single flop first
      for {set look [expr {$start + 1}]} {$look < [llength $units]} {incr look} {
        if {[llength [lindex $units $look 2]] == 1} {
          set single [lindex $units $look]
          set units [linsert [lreplace $units $look $look] $start $single]
          break
        }
      }
      set unit [lindex $units $start]
      set size [llength [lindex $unit 2]]
    }
    lappend strip $unit
    incr count $size
    incr start
  }

  # One serpentine over eight columns for each clock tree in the strip,
  # so that a chain changes tree, and needs a lockup latch, at most once
  # for each tree
  set groups [dict create]
  foreach unit $strip {
    dict lappend groups [dict get $tree_of [lindex $unit 2 0]] $unit
  }

  # Each serpentine starts and ends at its tree's north side, so the
  # chain starts on the tree that reaches farthest north and ends on the
  # next farthest, with the others between them. Taken in name order, 13
  # chains ended on lane 1 in the south half of the band, and their
  # scan_out wires crossed the weight array.
  set reach {}
  dict for {tree group} $groups {
    lappend reach [list $tree [tcl::mathfunc::max {*}[lmap unit $group {lindex $unit 1}]]]
  }
  set trees [lmap entry [lsort -real -decreasing -index 1 $reach] {lindex $entry 0}]
  if {[llength $trees] > 2} {
    set trees [linsert [lreplace $trees 1 1] end [lindex $trees 1]]
  }
  set order {}
  foreach tree $trees {
    set group [lsort -real -index 0 [dict get $groups $tree]]
    set columns 8
    set per_column [expr {int(ceil(double([llength $group]) / $columns))}]
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $group [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      set part [lsort -real -index 1 [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}] $part]
      foreach unit $part {
        lappend order {*}[lindex $unit 2]
      }
    }
  }
  lappend chains $order
}

# ======================================================================
# Stitching
# ======================================================================

set latch_master [$db findMaster $LOCKUP_MASTER]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set test_mode_net [$block findNet u_tap.test_mode_q]
if {$test_mode_net eq "NULL"} {
  error "scan: no test_mode net to gate the chain ends with"
}
set latches 0
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  set previous ""
  puts $listing "chain $chain"
  foreach inst [lindex $chains $chain] {
    set tree [dict get $tree_of $inst]
    if {$previous ne "" && [dict get $tree_of $previous] ne $tree} {
      # Lockup latch, open while the launching tree's clock is low
      lassign [$previous getLocation] x y
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
      set latch_q [odb::dbNet_create $block "scan_lockup_q_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_hi_$latches"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_q
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set source $latch_q
      puts $listing "  lockup scan_lockup_$latches"
      incr latches
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $source
    set source [[$inst findITerm Q] getNet]
    set previous $inst
    puts $listing "  [$inst getName]"
  }

  # The RTL ties the scan outputs low until the chains exist. Synthesis
  # drives each tied port through a buffer from one tie cell: the buffer
  # goes with its net, and the tie cell once it feeds nothing else.
  # The chain end reaches scan_out through an AND with test_mode. In
  # mission mode the port then stays low instead of following the last
  # flop, which may have no reset.
  lassign [$previous getLocation] x y
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts $listing "  gate scan_out_gate_$chain"

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    set upstream "NULL"
    if {[regexp {^sg13g2_buf_} $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![regexp {^sg13g2_tie} $master]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
}
close $listing

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan: [llength $flops] flops in $SCAN_CHAINS chains of [lsort -integer -unique $lengths],\
  [dict size $follower] synchronizer pairs, $latches lockup latches"
