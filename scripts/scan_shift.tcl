# Scan chains traced through a flat netlist, and a shift testbench for them
# usage: tclsh scripts/scan_shift.tcl LEVEL NETLIST OUT_DIR [BLOCK=CHAIN_TABLE ..]
lassign $argv level netlist out_dir
set block_tables [lrange $argv 3 end]

proc fail {text} {
    puts stderr "scan_shift: $text"
    exit 1
}

# chains of hardened blocks, from their own tables
set blocks {}
foreach entry $block_tables {
    lassign [split $entry =] block table
    if {![file exists $table]} { fail "no chain table $table for block $block" }
    set in [open $table]
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        if {![regexp {^chain (\d+) length (\d+) inverters (\d+) parity ([01])$} $line -> index length inverters parity]} {
            fail "unparsed line in $table: $line"
        }
        dict set blocks $block $index [list $length $inverters $parity]
    }
    close $in
}

if {![file exists $netlist]} { fail "no netlist $netlist" }
set in [open $netlist]
set text [read $in]
close $in

# statements of the one module
set start [string first "module $level " $text]
set stop [string first "endmodule" $text $start]
if {$start < 0 || $stop < 0} { fail "no module $level in $netlist" }
set statements [split [string range $text $start [expr {$stop - 1}]] \;]

proc net_name {text} {
    string trim $text
}

set ports {}
set loads {}
set masters {}
set pins {}
set scan_flops 0
set spare_flops 0
set pinless {}
foreach statement [lrange $statements 1 end] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind - msb lsb name]} {
        if {$kind ne "wire"} { dict set ports $name [list $kind $msb $lsb] }
        continue
    }
    if {[regexp {^assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)$} $statement -> target source]} {
        set instance "assign [net_name $target]"
        dict set masters $instance assign
        dict set pins $instance A [net_name $source]
        dict set pins $instance Y [net_name $target]
        dict lappend loads [net_name $source] [list $instance A]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
        fail "unparsed statement: [string range $statement 0 120]"
    }
    set instance [string trim $instance]
    dict set masters $instance $master
    if {[string trim $connections] eq ""} {
        dict set pinless $master 1
        continue
    }
    # Spare flops have their scan pins tied off until an ECO uses them, so
    # they stand on no chain.
    if {[string match SDFH* $master]} {
        if {[string match spare_* $instance]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
        if {[string index $value 0] eq "\{"} {
            # a bus pin: its bits from the highest down
            set bits [lmap bit [split [string range $value 1 end-1] ,] {net_name $bit}]
            set width [llength $bits]
            foreach bit $bits {
                incr width -1
                dict set pins $instance "$pin\[$width\]" $bit
                dict lappend loads $bit [list $instance "$pin\[$width\]"]
            }
        } elseif {$value ne ""} {
            dict set pins $instance $pin [net_name $value]
            dict lappend loads [net_name $value] [list $instance $pin]
        }
    }
}
foreach port {scan_in scan_out scan_en test_mode} {
    if {![dict exists $ports $port]} { fail "$level has no port $port" }
}
lassign [dict get $ports scan_in] - msb lsb
set chain_count [expr {$msb - $lsb + 1}]

# The ends reached from a net through buffers, inverters and assigns: the scan
# input of a flop or of a block, or a scan output port, each with the
# inverters passed on the way.
proc ends_of {net parity} {
    global loads masters
    set ends {}
    set seen {}
    set todo [list [list $net $parity 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item current inverted passed
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        if {[regexp {^scan_out\[(\d+)\]$} $current -> index]} {
            lappend ends [list port $index $inverted $passed]
        }
        if {![dict exists $loads $current]} continue
        foreach load [dict get $loads $current] {
            lassign $load instance pin
            set master [dict get $masters $instance]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend ends [list flop $instance $inverted $passed]
            } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && ![string match *_ASAP7_* $master]} {
                lappend ends [list block $instance $index $inverted $passed]
            } elseif {$pin eq "A" && ($master eq "assign" || [regexp {^(BUF|HB)} $master])} {
                lappend todo [list [output_of $instance] $inverted $passed]
            } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
                lappend todo [list [output_of $instance] [expr {!$inverted}] [expr {$passed + 1}]]
            }
        }
    }
    return $ends
}

proc output_of {instance} {
    global pins
    if {![dict exists $pins $instance Y]} { fail "$instance drives nothing" }
    dict get $pins $instance Y
}

set on_chain {}
set table [open $out_dir/chains.txt w]
puts $table "# $level, traced from $netlist"
set lengths {}
set parities {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net "scan_in\[$index\]"
    set length 0
    set inverters 0
    set parity 0
    while 1 {
        set ends [ends_of $net $parity]
        if {[llength $ends] != 1} { fail "chain $index after $length flops reaches [llength $ends] ends: $ends" }
        set end [lindex $ends 0]
        switch [lindex $end 0] {
            port {
                lassign $end - port_index parity passed
                incr inverters $passed
                if {$port_index != $index} { fail "chain $index ends on scan_out\[$port_index\]" }
                break
            }
            flop {
                lassign $end - instance parity passed
                incr inverters $passed
                if {[dict exists $on_chain $instance]} { fail "$instance is on chains [dict get $on_chain $instance] and $index" }
                dict set on_chain $instance $index
                incr length
                # the scan flop's only output is inverted
                set parity [expr {!$parity}]
                set net [dict get $pins $instance QN]
            }
            block {
                lassign $end - instance block_index parity passed
                incr inverters $passed
                set block [dict get $masters $instance]
                if {![dict exists $blocks $block $block_index]} { fail "no chain table for $block chain $block_index" }
                lassign [dict get $blocks $block $block_index] block_length block_inverters block_parity
                incr length $block_length
                incr inverters $block_inverters
                set parity [expr {$parity ^ $block_parity}]
                set net [dict get $pins $instance "scan_out\[$block_index\]"]
            }
        }
    }
    if {!$length} { fail "chain $index holds no flop" }
    # each scan flop inverts, so the parity is that of flops and inverters
    if {$parity != (($length + $inverters) % 2)} { fail "chain $index: parity $parity against $length flops and $inverters inverters" }
    puts $table "chain $index length $length inverters $inverters parity $parity"
    lappend lengths $length
    lappend parities $parity
}
close $table
set missing [expr {$scan_flops - [dict size $on_chain]}]
if {$missing} { fail "$missing of $scan_flops scan flops are on no chain" }
puts "scan_shift: $level, $chain_count chains, $scan_flops own scan flops, lengths $lengths, parities $parities, $spare_flops spare flops off the chains"

# taps and other cells without pins get empty models
set stubs [open $out_dir/physical_cells.v w]
puts $stubs "// Generated by scripts/scan_shift.tcl: cells of $netlist without pins"
# the guard lets the stubs of several netlists meet in one run
foreach master [lsort [dict keys $pinless]] {
    puts $stubs "`ifndef PHYSICAL_$master\n`define PHYSICAL_$master\nmodule $master;\nendmodule\n`endif"
}
close $stubs

# Shift testbench: scan_en and test_mode high, both clocks together, every
# other input low but the resets.
set tb [open $out_dir/scan_shift_tb.sv w]
puts $tb "// Generated by scripts/scan_shift.tcl from $netlist"
puts $tb "`timescale 1ns/1ps"
puts $tb "module scan_shift_tb;"
set clocks {}
dict for {name info} $ports {
    lassign $info kind msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    if {$kind eq "input"} {
        puts $tb "    logic $range$name;"
        if {[string match *_clk $name]} { lappend clocks $name }
    } else {
        puts $tb "    wire $range$name;"
    }
}
if {![llength $clocks]} { fail "$level has no clock port" }
puts $tb ""
puts $tb "    $level dut (.*);"
puts $tb ""
puts $tb "    localparam int CHAINS = $chain_count;"
puts $tb "    localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $tb "    localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $tb "    localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $tb "    localparam int TAIL = 200;"
puts $tb {
    logic [CHAINS-1:0] pattern [LONGEST + TAIL];
    int compared [CHAINS];
    int errors;

    initial begin
        for (int cycle = 0; cycle < LONGEST + TAIL; cycle++) begin
            pattern[cycle] = CHAINS'({$urandom, $urandom});
        end
}
dict for {name info} $ports {
    if {[lindex $info 0] ne "input"} continue
    if {$name in {scan_en test_mode}} {
        puts $tb "        $name = '1;"
    } elseif {[string match *_rst_n $name]} {
        puts $tb "        $name = '1;"
    } elseif {$name ni $clocks && $name ne "scan_in"} {
        puts $tb "        $name = '0;"
    }
}
foreach clock $clocks { puts $tb "        $clock = 1'b0;" }
puts $tb {
        // pattern bit n enters before edge n and leaves after edge n + LENGTH - 1;
        // until then the chain's output shows the unknown start state
        for (int cycle = 0; cycle < LONGEST + TAIL; cycle++) begin
            scan_in = pattern[cycle];
            #5;}
foreach clock $clocks { puts $tb "            $clock = 1'b1;" }
puts $tb {            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int first;
                first = cycle - LENGTH[chain] + 1;
                if (first >= 0) begin
                    if (scan_out[chain] !== (pattern[first][chain] ^ PARITY[chain])) begin
                        if (errors < 20) begin
                            $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, cycle,
                                     scan_out[chain], pattern[first][chain] ^ PARITY[chain]);
                        end
                        errors++;
                    end
                    compared[chain]++;
                end else if (scan_out[chain] !== 1'bx && first == -1) begin
                    $display("chain %0d: a known value after edge %0d, one edge before its length", chain, cycle);
                    errors++;
                end
            end
            #1;}
foreach clock $clocks { puts $tb "            $clock = 1'b0;" }
puts $tb {        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, parity %0d, %0d bits compared", chain, LENGTH[chain], PARITY[chain],
                     compared[chain]);
        end
        if (errors != 0) begin
            $error("SCAN SHIFT FAIL: %0d mismatches", errors);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule}
close $tb
