# pve_lane after the release 1.2 ECO, scan shift at 100 MHz
set core_period 10000
set test_level 1
set scan_budget 3000
set scan_ports {core_clk scan_in* scan_out*}
set typical_only_macros {fakeram7_128x64 fakeram7_64x256}

source constraints/core_clock.sdc
source constraints/test_mode.sdc
source constraints/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/lane_ports.sdc
source eco/constraints/lane_inputs.sdc
source constraints/scan_ports.sdc
