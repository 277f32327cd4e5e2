# Partition abstract with detailed edges

# Keep the real shapes within a micron of the boundary and close the rest. The top's router reaches pins that
# an occupied layer above would shut in under a fully blocked abstract.
write_abstract_lef -edge_detail 1.0 $::build_dir/views/$::level.lef
