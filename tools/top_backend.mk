# TOP BACK-END STAGES
# Options of the router's own tree builder for the top's clock tree stage, as for the partitions: -max_skew bounds
# the skew that it would otherwise spend on timing.
TOP_TREE_OPTIONS := -max_skew 40

# The top's routing stage ends on the router's checks without hold, which the balance and the hold repair after
# it settle (flow/rot_top/route.tcl).
TOP_STAGE_CHECKS_route := tools/top_route_checks.tcl

# Procedures that wrap the router's own commands for the layout scripts.
ROUTER_HOOKS := tools/router_hooks.tcl
