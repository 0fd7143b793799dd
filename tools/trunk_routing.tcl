# ============================================================================
# trunk_routing.tcl
# Routing layers of the top's clock trunk
# ============================================================================

# The trunk and H-tree run on M6 and M7 under their double-width rule, as
# the plan has them; ways into the slice pins on M5 may leave the range
set_net_routing -layers M6-M7 [get_nets $::trunk_routed_nets]
