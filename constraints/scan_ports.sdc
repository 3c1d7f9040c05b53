# scan chain ports, each on the clock of its chain
foreach {clock inputs outputs} $scan_ports {
    set arrival [at_mean_arrival $clock]
    set_input_delay {*}$arrival -max $scan_budget [get_ports $inputs]
    set_input_delay {*}$arrival -min 0 [get_ports $inputs]
    set_output_delay {*}$arrival -max $scan_budget [get_ports $outputs]
    set_output_delay {*}$arrival -min 0 [get_ports $outputs]
}
