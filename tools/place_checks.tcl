# ----------------------------------------------------------------------
# place_checks.tcl
# Placement stage with the checks that end its run
# ----------------------------------------------------------------------

# Under --run-record the run fails unless the placement with its macros
# is legal, every supply pin reaches the grid, every register is clocked
# and every end is constrained.
check_run {placement power_grid clocked timed}

source flow/place.tcl
