# Placed design and flow settings against the floorplan and scan targets
source flow/load.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
    eval $::env(SETTINGS_OVERRIDE)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    global faults
    puts "FAULT: $text"
    incr faults
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# targets from the specification
set target_utilisation 0.56
set halo_range {4.0 5.0}
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
proc level_of {layer} {
    [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# utilisation, for a level sized by it
if {[info procs level_outline] ne ""} {
    set target_utilisation $utilisation
} elseif {abs($utilisation - $target_utilisation) > 1e-6} {
    fault "settings: utilisation $utilisation, target $target_utilisation"
}
set outline [open $results/reports/floorplan_outline.txt]
set synthesized [lindex [regexp -inline {synthesized_area_um2 (\S+)} [read $outline]] 1]
close $outline
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set at_floorplan [expr {$synthesized / $core_area}]
if {[info procs level_outline] eq "" && abs($at_floorplan - $target_utilisation) > 0.01} {
    fault "utilisation at the floorplan [format %.3f $at_floorplan], target $target_utilisation"
}

# a kept height: the width is the netlist's area at the target, whole sites up
if {[info exists core_height_kept]} {
    set height [um [$core dy]]
    set width [um [$core dx]]
    set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set needed [expr {$synthesized / $target_utilisation / $height}]
    if {abs($height - $core_height_kept) > 0.001} {
        fault "core height [format %.3f $height] um, settings keep $core_height_kept um"
    }
    if {$width < $needed - 0.001 || $width >= $needed + $site_width} {
        fault "core width [format %.3f $width] um, the netlist needs [format %.3f $needed] um at $target_utilisation"
    }
}
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "utilisation: [format %.3f $at_floorplan] of the synthesized netlist, [format %.3f [expr {$placed / $core_area}]] as placed"

# macros: orientation, halos, pin side and staggering
lassign $halo_range halo_min halo_max
if {$macro_halo < $halo_min || $macro_halo > $halo_max} {
    fault "settings: macro halo $macro_halo um, target $halo_min to $halo_max um"
}
set macro_boxes {}
set macro_edges {}
set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $hard_blocks} {
        lappend lanes $inst
        continue
    }
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ni $macro_orientations} {
        fault "macro $name in $orientation, allowed $macro_orientations"
    }
    set halo_found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL" && [[$blockage getInstance] getName] eq $name} {
            set area [$blockage getBBox]
            set margins [list [expr {[$box xMin] - [$area xMin]}] [expr {[$area xMax] - [$box xMax]}] \
                [expr {[$box yMin] - [$area yMin]}] [expr {[$area yMax] - [$box yMax]}]]
            set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
            foreach margin $margins edge $edges {
                if {abs([um $margin] - $macro_halo) > 0.001 && $margin != $edge} {
                    fault "macro $name has a halo of [um $margin] um on one side, settings $macro_halo um"
                }
            }
            set halo_found 1
        }
    }
    if {!$halo_found} { fault "macro $name has no halo" }

    # pins on the west edge in R0 and on the east edge in MY; they must face logic
    set pin_side [expr {$orientation in {R0 MX} ? "west" : "east"}]
    set room [expr {$pin_side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set neighbour 0
    foreach {other x0 y0 x1 y1} $macro_boxes {
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$pin_side eq "west" && $x1 <= [$box xMin]} { set room [expr {min($room, [$box xMin] - $x1)}] }
            if {$pin_side eq "east" && $x0 >= [$box xMax]} { set room [expr {min($room, $x0 - [$box xMax])}] }
        }
    }
    lappend macro_boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set touches_north [expr {[$box yMax] == [$core yMax]}]
    set touches_south [expr {[$box yMin] == [$core yMin]}]
    dict set macro_edges $name [list $touches_north $touches_south $pin_side [$box xMin] [$box xMax]]
}
# room in front of the pins, against macros listed later too
dict for {name info} $macro_edges {
    lassign $info north south pin_side x0 x1
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set room [expr {$pin_side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach {other ox0 oy0 ox1 oy1} $macro_boxes {
        if {$other eq $name || !([$box yMin] < $oy1 && [$box yMax] > $oy0)} continue
        if {$pin_side eq "west" && $ox1 <= [$box xMin]} { set room [expr {min($room, [$box xMin] - $ox1)}] }
        if {$pin_side eq "east" && $ox0 >= [$box xMax]} { set room [expr {min($room, $ox0 - [$box xMax])}] }
    }
    if {[um $room] < 2 * $macro_halo} {
        fault "macro $name faces [format %.1f [um $room]] um of room on its pin side ($pin_side), less than twice the halo"
    }
}
# staggering: no north macro's halo over a south macro's halo
set margin [expr {round($macro_halo * $dbu)}]
dict for {north_name north_info} $macro_edges {
    if {![lindex $north_info 0]} continue
    dict for {south_name south_info} $macro_edges {
        if {![lindex $south_info 1] || $north_name eq $south_name} continue
        set overlap [expr {min([lindex $north_info 4], [lindex $south_info 4]) + 2 * $margin - max([lindex $north_info 3], [lindex $south_info 3])}]
        if {$overlap > 0} {
            fault "halos of $north_name (north) and $south_name (south) face each other over [format %.2f [um $overlap]] um"
        }
    }
}
# no standard cell inside a halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {name x0 y0 x1 y1} $macro_boxes {
        if {[$box xMax] > $x0 - $margin && [$box xMin] < $x1 + $margin && [$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
            fault "cell [$inst getName] lies in the halo of $name"
            break
        }
    }
}
puts "macros: [expr {[llength $macro_boxes] / 5}] checked"

# hardened lanes: R0, one column behind the west strip, in lane order north to
# south with equal channels
set previous ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { fault "[$inst getName] in [$inst getOrient], not R0" }
    set strip [um [expr {[$box xMin] - [$core xMin]}]]
    if {abs($strip - $west_strip) > 0.06} { fault "[$inst getName] is [format %.2f $strip] um from the core's west edge, settings $west_strip um" }
    if {$previous ne ""} {
        set channel [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
        if {abs($channel - $lane_channel) > 0.3} { fault "channel above [$inst getName] is [format %.2f $channel] um, settings $lane_channel um" }
        if {$lane_channel > 12.0} { fault "settings: channels of $lane_channel um, at most 12 um" }
    }
    set previous $inst
}
if {[llength $lanes]} { puts "lanes: [llength $lanes] checked" }

# port sides and order
set die [$block getDieArea]
proc port_side {bterm} {
    global die
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
proc pin_y {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
foreach side {west east north south} {
    set variable ${side}_pins
    if {![info exists $variable]} continue
    set previous ""
    foreach pattern [set $variable] {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
            set bterm [$block findBTerm $port]
            set found [port_side $bterm]
            if {$found ne $side} { fault "port $port is on the $found edge, settings $side" }
            if {$side in {west east} && $previous ne "" && [pin_y $bterm] >= [pin_y $previous]} {
                fault "port $port is out of order on the $side edge"
            }
            set previous $bterm
        }
    }
}
puts "ports: [llength [$block getBTerms]] checked"

# scan chains, followed through the buffers and inverters that repair adds
proc buffered_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next_nets $output }
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next_nets
    }
    list $loads $ports
}

set on_chain {}
dict for {clock chains} $scan_chain_map {
    foreach index $chains {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        while 1 {
            lassign [buffered_loads $net] loads ports
            set next {}
            foreach iterm $loads {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
            }
            if {[llength $next] > 1} { fault "chain $index forks after $length flops"; break }
            if {![llength $next]} break
            set next [lindex $next 0]
            if {[dict exists $on_chain [$next getName]]} { fault "scan flop [$next getName] is on two chains"; break }
            dict set on_chain [$next getName] $index
            if {[regexp {\.stage1\M} [$next getName]]} { fault "chain $index passes a synchroniser's first stage" }
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {"scan_out\[$index\]" ni $ports} { fault "chain $index does not end on scan_out\[$index\]" }
        if {!$length} { fault "chain $index is empty" }
        puts "scan chain $index ($clock): $length flops"
    }
}
# Spare flops stand off the chains with their clock held by a tie cell.
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $on_chain [$inst getName]]} continue
    if {[string match spare_* [$inst getName]] && [tied_clock $inst]} {
        incr spare_flops
    } else {
        fault "scan flop [$inst getName] is on no chain"
    }
}
puts "spare flops off the chains, clock tied: $spare_flops"

# routing layers
if {[level_of [lindex $signal_layers end]] > [level_of $top_layer]} {
    fault "settings: signals up to [lindex $signal_layers end], limit $top_layer"
}
if {[level_of $supply_pin_layer] > [level_of $top_supply_layer]} {
    fault "settings: supply pins on $supply_pin_layer, limit $top_supply_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
            if {[[$box getTechLayer] getRoutingLevel] > [level_of $limit]} {
                fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $limit"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of $top_supply_layer]} {
                fault "supply wire of [$net getName] on [$layer getName], above $top_supply_layer"
            }
        }
    }
}

if {$faults} {
    puts "check_floorplan: FAIL, $faults faults"
    exit 1
}
puts "check_floorplan: PASS"
