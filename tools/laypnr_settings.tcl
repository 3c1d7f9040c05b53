# Settings of the place and route tool's own, read by every layout stage

# Keep the synchronous reset gates as the RTL has them, so that the equivalence
# check's reset rules still hold after timing repair.
set_opt_config -keep_reset_gates 1

# Cell area is cheap in the lanes (56% utilisation at the floorplan), so repair
# may spend more of it per picosecond than the default allows.
set_opt_config -area_per_period 20

# Hold repair pads only the ends that miss the hold margin. By default it also
# keeps slack in hand at ends that meet it: at the top that put four hold
# buffers on dma outputs with 30 ps of hold slack and broke their setup.
set hold_repair_options {-hold_missed_only}

# Repair buffers no net against coupling from its neighbours. Sign-off's timing
# has no crosstalk term and no limit asks for these cures, which took about
# 8,000 buffers at the top (nets into the lanes and over them and the banks).
set_signoff_parts -noise_cures 0

# Layers that the routers keep a net to, for the flow's long nets
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers [join $layers -] $nets
}

# Skew and slew bounds of the tree builder, which the tool takes as its own
# options of clock_tree_synthesis. Without them it spends skew on timing.
proc clock_tree_limits {skew slew} {
    list -max_skew $skew -max_slew $slew
}
