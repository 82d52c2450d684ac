# ----------------------------------------------------------------------
# handoff_lib.tcl    Liberty timing model of nsb at one corner
# ----------------------------------------------------------------------

source flow/settings.tcl

# One corner a session. With both loaded, the fast model would take the
# slow clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
switch $corner {
  slow    { set libraries $LIB_FILES }
  fast    { set libraries $FAST_LIB_FILES }
  default { error "handoff_lib: no corner $corner" }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_DIR)/nsb_$corner.spef

# The constraints come without the neighbours' driving cell, which would
# be counted into every arc of the model, the clock's included
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name nsb_$corner -cell_name nsb $::env(HANDOFF_OUT)
