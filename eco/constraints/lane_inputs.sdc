# Minimum delays of the lane's inputs from the top's registers, derived again
# from flat timing of the release 1.1 layouts by the rule of the lane's port
# budgets: the earliest arrival at FF less 20 ps or a third, whichever is more.
set_input_delay {*}$core -min 30 [get_ports lk_rsp*]
set_input_delay {*}$core -min 35 [get_ports cm_rsp*]
set_input_delay {*}$core -min 40 [get_ports lk_ready]
set_input_delay {*}$core -min 40 [get_ports cm_ready]
set_input_delay {*}$core -min 40 [lane_ports input sw_*]
set_input_delay {*}$core -min 35 [lane_ports input ev_*]
set_input_delay {*}$core -min 30 [lane_ports input mg_*]
set_input_delay {*}$core -min 35 [get_ports core_rst_n]
