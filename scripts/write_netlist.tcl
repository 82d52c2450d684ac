# ----------------------------------------------------------------------
# write_netlist.tcl    Netlist of a placed or routed nsb from its DEF
# ----------------------------------------------------------------------

# Usage: openroad -exit scripts/write_netlist.tcl, with NETLIST_DEF naming
# the layout and NETLIST_OUT the Verilog to write. Exits 1 on failure.

source flow/settings.tcl
source flow/physical_cells.tcl

foreach name {NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(NETLIST_DEF)]} {
  puts "FAIL: no readable DEF at $::env(NETLIST_DEF)"
  exit 1
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# A net that keeps a port's name after the port was moved to another net
# would be written as a second driver of that port, so it is renamed
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "detached_[regsub -all {[^A-Za-z0-9]+} $name _]"
    puts "netlist: net $name no longer reaches its port and was renamed"
    incr renamed
  }
}

# Fill, decap and other cells without signal pins stay out
set physical [masters_without_signals $block]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [llength [$block getInsts]] instances, [llength $physical] masters without signal pins left out, to $::env(NETLIST_OUT)"
exit 0
