# ----------------------------------------------------------------------
# break_route.tcl    Routed nsb with one open net and supply pin
# ----------------------------------------------------------------------

# Run by the layout tool (PNR in tools/tools.mk), with BREAK_DB naming the
# routed database and BREAK_OUT the damaged copy to write. The net of
# out_valid loses its wires and the cell that drives it its VDD pin.

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

set net [[$block findBTerm out_valid] getNet]
odb::dbWire_destroy [$net getWire]
puts "break: wires of [$net getName] removed"

foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set inst [$iterm getInst]
  }
}
[$inst findITerm VDD] disconnect
puts "break: [$inst getName]/VDD disconnected"

write_db $::env(BREAK_OUT)
