# ============================================================================
# layout_hooks.tcl : router options beyond the stock layout commands
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The router's tree builder spends skew on data paths unless -max_skew
# bounds it, and timing repair then keeps that bound.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}
