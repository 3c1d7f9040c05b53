# Settings of the place and route tool's own, read by every layout stage

# Keep the synchronous reset gates as the RTL has them, so that the equivalence
# check's reset rules still hold after timing repair.
set_opt_config -keep_reset_gates 1

# Cell area is cheap in the lanes (56% utilisation at the floorplan), so repair
# may spend more of it per picosecond than the default allows.
set_opt_config -area_per_period 20
