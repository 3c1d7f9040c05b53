# AHB bridge crossings between fab_clk and core_clk
# Each is bounded to 800 ps, under one core cycle, in place of clock groups: the
# request and acknowledge levels pass two-flop synchronisers, and the data that
# they qualify is held from request to acknowledge, so it settles a core cycle
# before the synchronised level is seen. Hold does not apply to any of them.

# request level, fabric to core
set_max_delay 800 -ignore_clock_latency -from [get_cells u_ahb.request*] -to [get_cells u_bridge.u_request_sync.stage1*]
set_false_path -hold -from [get_cells u_ahb.request*] -to [get_cells u_bridge.u_request_sync.stage1*]

# held address, direction and write data, fabric to core, qualified by the request
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_ahb.held_address* u_ahb.held_write* u_ahb.held_data*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ahb.held_address* u_ahb.held_write* u_ahb.held_data*}] -to [get_clocks core_clk]

# acknowledge and busy levels, core to fabric
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_bridge.acknowledge* u_bridge.busy*}] -to [get_cells {u_ahb.u_acknowledge_sync.stage1* u_ahb.u_busy_sync.stage1*}]
set_false_path -hold -from [get_cells {u_bridge.acknowledge* u_bridge.busy*}] -to [get_cells {u_ahb.u_acknowledge_sync.stage1* u_ahb.u_busy_sync.stage1*}]

# held answer, core to fabric, qualified by the acknowledge
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_bridge.answer_data* u_bridge.answer_error*}] -to [get_clocks fab_clk]
set_false_path -hold -from [get_cells {u_bridge.answer_data* u_bridge.answer_error*}] -to [get_clocks fab_clk]

# core ready after reset and clearing, the reset status seen by the fabric side
set_max_delay 800 -ignore_clock_latency -from [get_cells u_bridge.core_ready*] -to [get_cells u_ahb.u_ready_sync.stage1*]
set_false_path -hold -from [get_cells u_bridge.core_ready*] -to [get_cells u_ahb.u_ready_sync.stage1*]
