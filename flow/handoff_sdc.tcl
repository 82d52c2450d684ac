# ----------------------------------------------------------------------
# handoff_sdc.tcl    Constraints of one nsb mode, written flat
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/procs.tcl

read_corner_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
read_corner_parasitics $::env(HANDOFF_DIR)/nsb

# The port budgets take as reference the register closest to the mean
# clock arrival at both corners, so the parasitics are read first
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc $::env(HANDOFF_OUT)
