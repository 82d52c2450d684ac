# ----------------------------------------------------------------------
# equiv_ref.tcl    Synthesis with inner stages for eqcheck
# ----------------------------------------------------------------------

# gatesyn tools/equiv_ref.tcl OUT_DIR SDC SOURCES..
if {[llength $argv] < 3} {
  error "usage: gatesyn tools/equiv_ref.tcl OUT_DIR SDC SOURCES.."
}
set out_dir [file normalize [lindex $argv 0]]
file mkdir $out_dir

# The synthesis script runs as it is, into a folder of its own, with its
# synthesize call writing the inner stages as well. The stages do not
# change the netlist, which the equivalence target compares byte for
# byte with the flow's own.
set stages_dir $out_dir/stages
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}
set argv [lreplace $argv 0 0 $out_dir/synth]
source tools/synth.tcl
