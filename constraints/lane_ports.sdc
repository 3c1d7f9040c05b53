# Lane port budgets, counted from the lane's mean register clock arrival.
# The maximum delays follow from the block's budget at the same interface.
set core [at_mean_arrival core_clk]

proc lane_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# The streams pass from block ports straight into the lane. At the top their
# budgets count from the top's registers, late on a tree of about 600 ps, and
# the lane's registers on the same tree are early by the 5% OCV, with no
# common-path credit at a port. The lane leaves 60 ps of its share for that.
set tree_ocv 60

# An input from one of the top's registers can change no earlier than that
# register's clock to output and wire. Its minimum delay is the earliest
# arrival that flat timing measures at FF against the lane's mean, less 20 ps
# or a third, whichever is more, rounded down to whole ps. Inputs from the
# block's own ports keep 0, as do the outputs. The figures below are the
# lower of two derivations from flat timing of release 1.3 layouts: one
# built with release 1.2's figures (earliest arrivals lk_rsp* 47.2,
# lk_ready 67.2, cm_rsp* 72.5, cm_ready 53.4, sw_* 110.8, ev_* 124.4, mg_*
# 112.6, core_rst_n 43.4 ps) and one built with its own (93.6, 122.3,
# 131.0, 127.9, 116.1, 116.5, 109.7 and 103.2 ps). The lane's registers
# came about 30 ps earlier against the top's in the second, so the arrivals
# move with each layout, and the lower figure holds for both.

# receive stream, west edge
set_input_delay {*}$core -max [expr {400 + $tree_ocv}] [lane_ports input rx_*]
set_input_delay {*}$core -min 0 [lane_ports input rx_*]
set_output_delay {*}$core -max [expr {400 + $tree_ocv}] [lane_ports output rx_*]
set_output_delay {*}$core -min 0 [lane_ports output rx_*]

# validated stream, east edge, across the top column to the block's east edge
set_input_delay {*}$core -max [expr {500 + $tree_ocv}] [lane_ports input dma_*]
set_input_delay {*}$core -min 0 [lane_ports input dma_*]
set_output_delay {*}$core -max [expr {500 + $tree_ocv}] [lane_ports output dma_*]
set_output_delay {*}$core -min 0 [lane_ports output dma_*]

# command lookup and commit, registered in the crossbar
set_input_delay {*}$core -max 584 [lane_ports input {lk_* cm_*}]
set_input_delay {*}$core -min 27 [get_ports lk_rsp*]
set_input_delay {*}$core -min 48 [get_ports cm_rsp*]
set_output_delay {*}$core -max 584 [lane_ports output {lk_* cm_*}]
set_output_delay {*}$core -min 0 [lane_ports output {lk_* cm_*}]

# The two ready inputs come straight from the crossbar's input registers, so
# the top's part is its clock to output and the wire from mid height (about
# 200 ps). They pass through the lane's request bookkeeping, which keeps the rest.
set_input_delay {*}$core -max 400 [get_ports {lk_ready cm_ready}]
set_input_delay {*}$core -min 44 [get_ports lk_ready]
set_input_delay {*}$core -min 33 [get_ports cm_ready]

# sweep requests, events and management, registered in the top
set_input_delay {*}$core -max 584 [lane_ports input {sw_* ev_* mg_*}]
set_input_delay {*}$core -min 73 [lane_ports input sw_*]
set_input_delay {*}$core -min 77 [lane_ports input ev_*]
set_input_delay {*}$core -min 73 [lane_ports input mg_*]
set_output_delay {*}$core -max 584 [lane_ports output {sw_* ev_* mg_* lane_ready}]
set_output_delay {*}$core -min 0 [lane_ports output {sw_* ev_* mg_* lane_ready}]

# reset and lane number, from registers of the top
set_input_delay {*}$core -max 584 [get_ports {core_rst_n lane_id*}]
set_input_delay {*}$core -min 23 [get_ports core_rst_n]

# The top ties each lane's number to a constant, so it never changes and its
# minimum delay can be its maximum.
set_input_delay {*}$core -min 584 [get_ports lane_id*]
