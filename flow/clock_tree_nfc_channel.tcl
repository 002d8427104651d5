# Channel trees: one from each clock port, then one insertion target for the
# NAND-side clocks, so that their crossings see only local skew

proc build_clock_trees {} {
  # The kit's fanout limit of 8 binds the clock nets too, so the leaf
  # clusters hold at most eight sinks.
  clock_tree_synthesis -sink_clustering_size $::cts_cluster_size \
    -sink_clustering_max_diameter $::cts_cluster_diameter
}

proc balance_clock_trees {} {
  balance_clock_roots $::balanced_clocks $::balance_buffers slow
  balance_macro_clocks slow $::balance_buffers $::sram_clock_tolerance
}
