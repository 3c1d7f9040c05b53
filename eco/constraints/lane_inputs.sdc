# Minimum delays of the lane's inputs from the top's registers, derived again
# from flat timing of the release 1.2 layouts (earliest arrival at FF against
# the lane's mean register clock arrival, in ps, then the lane's rule: that
# arrival less 20 ps or a third, whichever is more, rounded down to whole ps).
# Release 1.1's layouts gave arrivals 0.3 to 0.8 ps later; the ECO's new
# flops moved the lane's mean clock arrival.
#   lk_rsp* 30.2, lk_ready 38.6, cm_rsp* 50.7, cm_ready 44.1,
#   sw_* 52.7, ev_* 52.3, mg_* 45.3, core_rst_n 41.3
set_input_delay {*}$core -min 10 [get_ports lk_rsp*]
set_input_delay {*}$core -min 18 [get_ports lk_ready]
set_input_delay {*}$core -min 30 [get_ports cm_rsp*]
set_input_delay {*}$core -min 24 [get_ports cm_ready]
set_input_delay {*}$core -min 32 [lane_ports input sw_*]
set_input_delay {*}$core -min 32 [lane_ports input ev_*]
set_input_delay {*}$core -min 25 [lane_ports input mg_*]
set_input_delay {*}$core -min 21 [get_ports core_rst_n]
