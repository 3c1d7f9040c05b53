# Setup slack of each SRAM read path at the slow corner, on the routed database
source flow/load.tcl
read_spef $::env(SPEF)

set reports $results/reports
file mkdir $reports
# The report takes its name only once every path is in it.
set out [open $reports/read_paths.rpt.part w]
set summary {}

# One check a path: the worst setup path from the first group to the second,
# optionally through a third. A group that matches nothing stops the script,
# so that a renamed register can't drop a path from the report.
proc read_path {name from to {through {}}} {
    global out summary
    set options {}
    foreach {option objects} [list -from $from -to $to -through $through] {
        if {$objects eq {}} continue
        if {![llength [lindex $objects 1]]} { error "read path $name: [lindex $objects 0] matches nothing" }
        lappend options $option [lindex $objects 1]
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {![llength $ends]} { error "read path $name: no timed path" }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set line [format "read path %-20s slack %7.1f %s  from %s  to %s" $name $slack [sta::unit_scaled_suffix time] $start $finish]
    lappend summary $line
    puts $out $line
    with_output_to_variable text {
        report_checks -path_delay max {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $out $text
}

# groups as a label and their objects, the SRAMs left out of the registers
set register_cells {}
foreach cell [all_registers -cells] {
    if {![string match fakeram* [get_property $cell ref_name]]} { lappend register_cells $cell }
}
proc registers {pattern} {
    global register_cells
    set found {}
    foreach cell $register_cells {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    list $pattern $found
}
proc pins {patterns} { list $patterns [get_pins -quiet $patterns] }

# address and enables of the SRAMs under a pattern
proc sram_address {macros} { pins [lmap pin {addr_in* ce_in we_in} { string cat $macros / $pin }] }

if {$level eq "pve_lane"} {
    # queue contexts: bank registers, the four 128x64 banks, context register
    read_path qctx_address [registers {u_qctx.bank_*}] [sram_address u_qctx.gen_bank*.u_sram.u_macro]
    read_path qctx_read [pins {u_qctx.gen_bank*.u_sram.u_macro/clk}] [registers {u_qctx.pdu_word*}]
    read_path qctx_modify_read [pins {u_qctx.gen_bank*.u_sram.u_macro/clk}] [registers {u_qctx.op_word*}]

    # quarantine buffer: one 64x256, read by the management port
    read_path qbuf_address [registers {u_qbuf.sram_*}] [sram_address u_qbuf.u_sram.u_macro]
    read_path qbuf_read [pins {u_qbuf.u_sram.u_macro/clk}] [registers {u_qbuf.read_data*}]

    # the lane's own ends of the command lookup, against the port budgets
    read_path lookup_request [registers {u_cmd.lk_slot*}] [list lk_slot* [get_ports lk_slot*]]
    read_path lookup_response [list lk_rsp_ctx* [get_ports lk_rsp_ctx*]] [registers {u_cmd.response_word*}]
} else {
    # command lookup, edge by edge, with the lanes timed through their timing model
    read_path lookup_lane_to_xbar [pins {u_lane*/core_clk}] [registers {u_xbar.g_port*.u_lookup.*}] [pins {u_lane*/lk_slot*}]
    read_path lookup_arbitration [registers {u_xbar.g_port*.u_lookup.*}] [registers {u_cctx.g_bank*.u_bank.*}]
    read_path bank_command [registers {u_cctx.g_bank*.u_bank.*}] [sram_address u_cctx.g_bank*.u_bank.u_sram.u_macro]
    read_path bank_read [pins {u_cctx.g_bank*.u_bank.u_sram.u_macro/clk}] [registers {u_xbar.lk_rsp_ctx*}]
    read_path bank_modify_write [pins {u_cctx.g_bank*.u_bank.u_sram.u_macro/clk}] [pins {u_cctx.g_bank*.u_bank.u_sram.u_macro/wd_in*}]
    read_path lookup_xbar_to_lane [registers {u_xbar.lk_rsp_ctx*}] [pins {u_lane*/lk_rsp_ctx*}]

    # chain table: one 2048x39, read by the chain unit alone
    read_path chain_address [registers {u_chain.*}] [sram_address u_chain.u_table.u_macro]
    read_path chain_read [pins {u_chain.u_table.u_macro/clk}] [registers {u_chain.table_word*}]
}

close $out
file rename -force $reports/read_paths.rpt.part $reports/read_paths.rpt
puts [join $summary \n]
