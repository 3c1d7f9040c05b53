# Minimum delays of the lane's inputs from the top's registers, derived again
# from flat timing of the release 1.1 layouts (earliest arrival at FF against
# the lane's mean register clock arrival, in ps, then the lane's rule: that
# arrival less 20 ps or a third, whichever is more, in whole ps).
#   lk_rsp* 31.0, lk_ready 39.4, cm_rsp* 51.6, cm_ready 44.8,
#   sw_* 53.4, ev_* 52.6, mg_* 46.1, core_rst_n 42.1
set_input_delay {*}$core -min 11 [get_ports lk_rsp*]
set_input_delay {*}$core -min 19 [get_ports lk_ready]
set_input_delay {*}$core -min 31 [get_ports cm_rsp*]
set_input_delay {*}$core -min 24 [get_ports cm_ready]
set_input_delay {*}$core -min 33 [lane_ports input sw_*]
set_input_delay {*}$core -min 32 [lane_ports input ev_*]
set_input_delay {*}$core -min 26 [lane_ports input mg_*]
set_input_delay {*}$core -min 22 [get_ports core_rst_n]
