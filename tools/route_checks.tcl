# ----------------------------------------------------------------------
# route_checks.tcl
# Route stage of the derivative with its end checks
# ----------------------------------------------------------------------

# The derivative repairs hold once, in the ECO stage on extracted wires,
# whose run still ends on laypnr's hold check. Estimates from global
# routes can show misses there that extraction and that repair clear, so
# the route stage's run ends on every check but hold.
check_run {placement power_grid routed route_violations antennas clocked timed setup limits}

source $::env(ROUTE_SCRIPT)
