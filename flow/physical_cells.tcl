# ----------------------------------------------------------------------
# physical_cells.tcl    Masters without signal pins, for netlists
# ----------------------------------------------------------------------

# Masters of the block's fill, decap and other cells without signal pins,
# which a timing netlist leaves out
proc masters_without_signals {block} {
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $masters} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend masters [$master getName]
    }
  }
  return $masters
}
