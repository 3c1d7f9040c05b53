# pve_top, functional mode
set core_period 909
set fabric_period 2000
set test_level 0
# scan ports are not used in func; the budget leaves the route to the lanes most of the cycle
set scan_budget 100
set typical_only_macros {fakeram7_128x64 fakeram7_2048x39}

source constraints/core_clock.sdc
source constraints/fabric_clock.sdc
source constraints/test_mode.sdc
source constraints/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/top_ports.sdc
source constraints/top_crossings.sdc

# lane chains and the top's own on core_clk, chain 19 on fab_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_ports [list core_clk $core_scan_in $core_scan_out fab_clk {scan_in[19]} {scan_out[19]}]
source constraints/scan_ports.sdc
