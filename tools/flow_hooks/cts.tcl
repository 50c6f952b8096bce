# Clock tree hook

# Bound the skew of every tree; laypnr's tree builder otherwise spends skew
# on timing
set cts_options [list -max_skew $cts_max_skew]

# Where a level asks for a tree balanced on skew alone, keep the data paths
# out of the builder's choices: on the two-lane chip the registers of the
# core tree then lay 0.20 ns apart after the tree, against 0.24 ns with them
if {[info exists cts_skew_only] && $cts_skew_only} { lappend cts_options -no_timing }
