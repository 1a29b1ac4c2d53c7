# ----------------------------------------------------------------------
# place_checks.tcl
# Placement stage with the checks that end its run
# ----------------------------------------------------------------------

# Under --run-record the run fails unless the placement with its macros
# is legal, every supply pin reaches the grid, every register is clocked
# and every end is constrained.
check_run {placement power_grid clocked timed}

# The layout of each release names its own placement script.
source [expr {[info exists ::env(PLACE_SCRIPT)] ? $::env(PLACE_SCRIPT) : "flow/place.tcl"}]
