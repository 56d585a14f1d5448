# Layout tool hooks, read after flow/settings.tcl (LAYOUT_HOOKS)

# Bound the tree builder's skew. Left unbounded, it spends skew on timing.
set clock_tree_options [list -max_skew $clock_max_skew]

# Seed the global placer, so that a run repeats at a fixed thread count
set place_options [list -random_seed $place_seed]

# Extract for timing, the mode that sign-off's extraction matches best
set extraction_options [list -for_timing]

# Write one mode's constraints, as the views' constraints for that mode
proc mode_sdc_options {mode} {
    list -mode $mode
}
