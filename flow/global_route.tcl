# ---------------------------------------------------------------------------
# global_route.tcl : capacity and slew margin ahead of global route
# ---------------------------------------------------------------------------

# Horizontal signals cross the sorted banks on M6 alone, since the banks
# block M1 to M4 and M8 is power only. At the router's own capacity, 5
# gcell edges at the east edge of sorted bank 1 ended one track over while
# the detailed router still had free tracks there, so M6 keeps a smaller
# reserve than the other layers. With M7 straps every 5.4 um one edge
# still overflowed at 0.10.
set_global_routing_layer_adjustment M6 0.05

# Slew repair at global route aims 20% under the limit. At the limit itself,
# sign-off's extraction read 17 pins over 320 ps (up to 347 ps) on the
# layout that the flow's own extraction found clean.
set ::env(SLEW_MARGIN) 20

# Estimate layer values
source $::env(GLOBAL_ROUTE_RC_FILE)
