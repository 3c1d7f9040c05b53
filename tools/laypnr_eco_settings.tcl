# Settings of the place and route tool's own for the ECO's timing repair

# The repair touches only the new logic and its buffers, a few hundred cells,
# so area is worth little against slack there. At the level's 20 the lane's
# repair stopped 12 ps short of its margin, with cells left at their sizes
# (run e6).
set_opt_config -area_per_period 100

# Faults of the wiring by metal alone (opens, dead ends, rings and joints),
# by the tool's own check, for the join of a metal-only route
proc wiring_faults {} {
    check_wiring -verbose
}
