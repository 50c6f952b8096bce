# Clock tree hook

# Bound the skew of every tree; laypnr's tree builder otherwise spends skew
# on timing
set cts_options [list -max_skew $cts_max_skew]
