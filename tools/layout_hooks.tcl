# ----------------------------------------------------------------------
# layout_hooks.tcl    laypnr options beyond OpenROAD's commands
# ----------------------------------------------------------------------

# Sourced by the clock tree stage when laypnr runs it.

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and the port registers must stay near the mean arrival. It would
# also copy the weight channels' branch roots, and a copy away from the
# channel mouth feeds the channel across the array.
set tree_options [list -max_skew $CTS_MAX_SKEW -no_gate_clones]
