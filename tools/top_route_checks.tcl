# Checks by which the router ends the top's routing stage: all of its own but hold.
check_run {placement power_grid routed route_violations antennas clocked timed setup limits}
