# ============================================================================
# route_hooks.tcl : router options for single nets
# ============================================================================

# ----------------------------------------------------------------------------
# Layers of single nets
# ----------------------------------------------------------------------------

# The router's own net setting holds the named nets to a range of layers
# through global routing, repair and detailed routing; pins may still be
# reached from below.
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
