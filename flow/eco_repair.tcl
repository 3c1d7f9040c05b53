# Timing repair of the ECO's routed layout at the slow and fast corners, on
# extracted parasitics, then the final route, fill, database, netlist and
# parasitics of each corner
source flow/load.tcl
source flow/checks.tcl
source flow/eco.settings.tcl
source flow/finish_steps.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# The SDC is read again once the parasitics are in, so that the port budgets
# count from the register nearest the extracted mean clock arrival, as
# sign-off's do. Read before them, input paths read 5 ps better here than at
# sign-off (run e4).
proc extract {stage} {
    extract_corners $stage
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
}
extract 14_route
set stage eco_repair_before
source flow/report_timing.tcl

# Cells of the start database keep their master and their site, also while
# repair runs, which otherwise shifts neighbours by a site (run e4: four
# cells). Repair may size and buffer the logic that the patch added and put
# buffers on any net.
set patch_cells {}
set file [open $::env(PATCH_CELLS)]
foreach line [split [read $file] \n] {
    if {[regexp {^added (\S+) } $line -> name]} { dict set patch_cells $name 1 }
}
close $file
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

if {[info exists ::env(PNR_TOOL_ECO_SETTINGS)]} {
    source $::env(PNR_TOOL_ECO_SETTINGS)
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Rounds of repair, each routed and extracted before the next: the repair
# times its new wires by estimate, and the first round of run e6 ended 12 ps
# below its aim once routed. A patch that added nothing gets none, so that
# the start database goes on as it was.
set rounds $eco_repair_rounds
if {![dict size $patch_cells]} {
    set rounds 0
    puts "eco repair: the patch added no cell, so no round of repair runs"
}
for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    if {$round == 1} { repair_design }
    repair_timing -setup -setup_margin $eco_repair_setup_margin
    repair_timing -hold -hold_margin $eco_repair_hold_margin {*}$hold_repair_options
    detailed_placement -max_displacement $eco_max_displacement
    global_route -end_incremental
    set unrouted [unrouted_count]
    puts "eco repair: round $round, $unrouted nets to route"
    if {$unrouted} {
        detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
            -output_drc $results/reports/eco_repair_drc.rpt -verbose 1
    }
    extract 15_repair_round$round
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco repair: round %d, setup %.1f ps, hold %.1f ps" $round $setup $hold]
    if {$setup >= $eco_repair_setup_margin && $hold >= $eco_repair_hold_margin} break
}
foreach inst $held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}

set added 0
set resized 0
set resized_start 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        if {![dict exists $patch_cells $name]} { incr resized_start }
    }
}
puts "eco repair: $added cells added, $resized resized, $resized_start of them of the start database"

fill_rows
name_port_nets

write_stage 15_repair

extract 15_repair
set stage eco_repair
source flow/report_timing.tcl

puts "eco repair: router violations after fill [router_violations $results/reports/eco_repair_check.rpt]"

# Clock pins on the leaf nets that the patch changed or made, against the
# slew that the tree was built to at the slow corner
set file [open $results/reports/patch_nets.txt]
set patch_nets [split [string trim [read $file]] \n]
close $file
set worst 0.0
set worst_pin none
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName]
        }
    }
}
puts [format "eco repair: worst slew %.1f ps on the leaf nets that the patch changed, at %s (tree built to %s ps)" $worst $worst_pin $clock_max_slew]
