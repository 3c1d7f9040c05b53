# Block port budgets, counted from each clock's mean register arrival
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

proc block_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# receive streams, west edge
set_input_delay {*}$core -max 360 [block_ports input rx*]
set_input_delay {*}$core -min 0 [block_ports input rx*]
set_output_delay {*}$core -max 360 [block_ports output rx*]
set_output_delay {*}$core -min 0 [block_ports output rx*]

# validated streams, east edge
set_input_delay {*}$core -max 410 [block_ports input dma*]
set_input_delay {*}$core -min 0 [block_ports input dma*]
set_output_delay {*}$core -max 410 [block_ports output dma*]
set_output_delay {*}$core -min 0 [block_ports output dma*]

# command post and event queue, north edge
set_input_delay {*}$core -max 455 [block_ports input {cmd_* evt_*}]
set_input_delay {*}$core -min 0 [block_ports input {cmd_* evt_*}]
set_output_delay {*}$core -max 455 [block_ports output {cmd_* evt_*}]
set_output_delay {*}$core -min 0 [block_ports output {cmd_* evt_*}]

# AHB-Lite, north edge, fabric clock
set_input_delay {*}$fabric -max 1000 [block_ports input ahb_*]
set_input_delay {*}$fabric -min 0 [block_ports input ahb_*]
set_output_delay {*}$fabric -max 1000 [block_ports output ahb_*]
set_output_delay {*}$fabric -min 0 [block_ports output ahb_*]

# asynchronous resets, each into its clock's reset synchroniser
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]
# A reset asserts at any time and is released through two flops of its own clock, so
# only its spread is bounded, to under one core cycle, and hold does not apply.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
