# Metal-only route of a spare-cell ECO's nets, in a scratch session read from the patched DEF
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source flow/$level.settings.tcl
source flow/eco.settings.tcl

source flow/lefs.tcl
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $eco_metal_layers bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# nets of the ECO
set listed {}
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal route: no net $name in $::env(IN_DEF)" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "metal route: $name is a supply or special net" }
    dict set listed $name $net
}
close $file
if {![dict size $listed]} { error "metal route: $::env(ECO_NETS) names no net" }

# Shapes of a net's wire: {segment LAYER X1 Y1 X2 Y2} or {via VIA X Y}
set wire_iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
proc wire_shapes {net} {
    set shapes {}
    set shape $::wire_shape
    $::wire_iterator begin [$net getWire]
    while {[$::wire_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# rectangles of a shape, {LAYER X1 Y1 X2 Y2} each
proc shape_boxes {shape} {
    if {[lindex $shape 0] eq "segment"} {
        return [list [lrange $shape 1 end]]
    }
    lassign $shape - via x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

proc layer_boxes {shapes layer} {
    set boxes {}
    foreach shape $shapes {
        foreach box [shape_boxes $shape] {
            if {[lindex $box 0] eq $layer} { lappend boxes [lrange $box 1 end] }
        }
    }
    return $boxes
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc near {box} {
    foreach region $::regions {
        if {[overlaps $region $box]} { return 1 }
    }
    return 0
}

# A listed net with wires keeps them and gains a branch to its new pins. Its
# wires are read before anything is held, with a region round them in which
# the anchors are placed.
set branch_shapes {}
set regions {}
set reach [expr {2 * [$tech getDbUnitsPerMicron]}]
foreach {name net} $listed {
    if {[$net getWire] eq "NULL"} continue
    set shapes [wire_shapes $net]
    dict set branch_shapes $name $shapes
    set xs {}
    set ys {}
    foreach shape $shapes {
        foreach box [shape_boxes $shape] {
            lassign $box - x1 y1 x2 y2
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
    }
    lappend regions [list [expr {[::tcl::mathfunc::min {*}$xs] - $reach}] [expr {[::tcl::mathfunc::min {*}$ys] - $reach}] \
        [expr {[::tcl::mathfunc::max {*}$xs] + $reach}] [expr {[::tcl::mathfunc::max {*}$ys] + $reach}]]
}

# The router moves wires of routed nets to make way and routes a net again
# once it has wire above the top layer, also with the wires marked FIXED. So
# every net that the ECO leaves alone becomes a special net here, its wires
# and vias special wires, which the router keeps and routes round. The
# shapes are taken as drawn, so the special wires are cut to length.
proc hold {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
            lassign $shape - layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# other nets' metal on the ECO's layers near the branches, supply included
set nearby {}
proc note_nearby {shape} {
    if {[lindex $shape 0] eq "segment"} {
        if {![near [lrange $shape 2 5]]} return
    } elseif {![near [concat [lrange $shape 2 3] [lrange $shape 2 3]]]} return
    foreach box [shape_boxes $shape] {
        set level [[lindex $box 0] getRoutingLevel]
        if {$level >= $::bottom_level && $level <= $::top_level} { dict lappend ::nearby [lindex $box 0] [lrange $box 1 end] }
    }
}

set held 0
set open_nets {}
foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]]} continue
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    note_nearby [list via $via {*}[$box getViaXY]]
                } else {
                    note_nearby [list segment [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open_nets [$net getName] }
        continue
    }
    set shapes [wire_shapes $net]
    if {[llength $regions]} {
        foreach shape $shapes { note_nearby $shape }
    }
    hold $net $shapes
    incr held
}
if {[llength $open_nets]} {
    error "metal route: nets with pins to join and no wire that the list leaves out: [join [lrange $open_nets 0 19] {, }]"
}
puts "metal route: $held nets held as special wires"

# The branch is routed here as a net of its own, from the new pins to an
# anchor on the net's own wire: a pin box on one of its segments of the
# ECO's layers, nearest the new pins. The segment is cut round the anchor,
# so that the router sees no short between the two nets, and is whole again
# once the branch joins the net. The cut must leave no line end beside other
# metal, which would break spacing rules in this session alone, so the
# anchor, its gaps and the tracks either side must be clear of other nets.
proc pin_touched {iterm boxes_by_layer} {
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {![dict exists $boxes_by_layer $layer]} continue
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        foreach box [dict get $boxes_by_layer $layer] {
            if {[overlaps $pin $box]} { return 1 }
        }
    }
    return 0
}

proc anchor_for {shapes target_x target_y} {
    global bottom_level top_level nearby
    set best {}
    foreach shape $shapes {
        if {[lindex $shape 0] ne "segment"} continue
        lassign $shape - layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        if {$level < $bottom_level || $level > $top_level} continue
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        if {$horizontal != ([$layer getDirection] eq "HORIZONTAL")} continue
        set pitch [$layer getPitch]
        set gap [expr {2 * $pitch}]
        set half [expr {$::eco_metal_anchor_length / 2}]
        if {$horizontal} {
            lassign [list $x1 $x2 $y1 $y2 $target_x $target_y] low high side_low side_high along across
        } else {
            lassign [list $y1 $y2 $x1 $x2 $target_y $target_x] low high side_low side_high along across
        }
        # each piece keeps three tracks' length, over the minimum area of M2 to M4
        set piece [expr {3 * $pitch}]
        set first [expr {$low + $piece + $gap + $half}]
        set last [expr {$high - $piece - $gap - $half}]
        if {$first > $last} continue
        set own [layer_boxes [lsearch -all -inline -exact -not $shapes $shape] $layer]
        set others [expr {[dict exists $nearby $layer] ? [dict get $nearby $layer] : {}}]
        # candidates on the layer's grid from the point nearest the target outward
        set centre [expr {min(max($along, $first), $last)}]
        for {set step 0} {$step <= ($last - $first) / $pitch + 1} {incr step} {
            set found 0
            foreach position [list [expr {$centre + $step * $pitch}] [expr {$centre - $step * $pitch}]] {
                if {$position < $first || $position > $last} continue
                set keepout [list [expr {$position - $half - $gap}] [expr {$side_low - $gap}] \
                    [expr {$position + $half + $gap}] [expr {$side_high + $gap}]]
                set window_low [expr {$position - $half - $gap - $pitch}]
                set window_high [expr {$position + $half + $gap + $pitch}]
                set tracks [list $window_low [expr {$side_low - $pitch}] $window_high [expr {$side_high + $pitch}]]
                if {!$horizontal} {
                    set keepout [lmap index {1 0 3 2} {lindex $keepout $index}]
                    set tracks [lmap index {1 0 3 2} {lindex $tracks $index}]
                }
                set clear 1
                foreach box $own {
                    if {[overlaps $box $keepout]} { set clear 0; break }
                }
                # a wire of the next track that runs past the window has no
                # corner or line end near the cut and may stay
                foreach box $others {
                    if {!$clear} break
                    if {![overlaps $box $tracks]} continue
                    lassign $box bx1 by1 bx2 by2
                    lassign [expr {$horizontal ? [list $bx1 $bx2] : [list $by1 $by2]}] box_low box_high
                    if {$box_low > $window_low || $box_high < $window_high} { set clear 0 }
                }
                if {!$clear} continue
                set distance [expr {abs($position - $along) + abs(($side_low + $side_high) / 2 - $across)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $shape $position $half $gap $horizontal]
                }
                set found 1
                break
            }
            if {$found} break
        }
    }
    return $best
}

set branches {}
set anchors {}
foreach {name shapes} $branch_shapes {
    set net [dict get $listed $name]
    set boxes_by_layer {}
    foreach shape $shapes {
        foreach box [shape_boxes $shape] {
            dict lappend boxes_by_layer [lindex $box 0] [lrange $box 1 end]
        }
    }
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {![pin_touched $iterm $boxes_by_layer]} { lappend new_pins $iterm }
    }
    if {![llength $new_pins]} { error "metal route: $name has a wire and every pin on it, so there is nothing to route" }
    set sum_x 0
    set sum_y 0
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set anchor [anchor_for $shapes [expr {$sum_x / [llength $new_pins]}] [expr {$sum_y / [llength $new_pins]}]]
    # A net with no room for an anchor is routed whole again, if all its wire
    # lies on the ECO's layers.
    if {$anchor eq ""} {
        foreach shape $shapes {
            foreach box [shape_boxes $shape] {
                if {[[lindex $box 0] getRoutingLevel] > $top_level} {
                    error "metal route: $name has no segment on $bottom_layer to $top_layer long and clear enough for a branch, and wire on [[lindex $box 0] getName]"
                }
            }
        }
        odb::dbWire_destroy [$net getWire]
        puts "metal route: $name has no segment long and clear enough for a branch and is routed whole on the ECO's layers"
        continue
    }
    lassign $anchor - segment position half gap horizontal
    lassign $segment - layer x1 y1 x2 y2
    dict set anchors $name $segment

    # the net held with its segment cut round the anchor
    if {$horizontal} {
        set pieces [list [list segment $layer $x1 $y1 [expr {$position - $half - $gap}] $y2] \
            [list segment $layer [expr {$position + $half + $gap}] $y1 $x2 $y2]]
        set anchor_box [list [expr {$position - $half}] $y1 [expr {$position + $half}] $y2]
    } else {
        set pieces [list [list segment $layer $x1 $y1 $x2 [expr {$position - $half - $gap}]] \
            [list segment $layer $x1 [expr {$position + $half + $gap}] $x2 $y2]]
        set anchor_box [list $x1 [expr {$position - $half}] $x2 [expr {$position + $half}]]
    }
    hold $net [concat [lsearch -all -inline -exact -not $shapes $segment] $pieces]

    set branch [odb::dbNet_create $block ${name}_branch]
    $branch setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} { $branch setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $branch
    }
    set term [odb::dbBTerm_create $branch ${name}_anchor]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer {*}$anchor_box
    $pin setPlacementStatus FIRM
    dict set branches $name $branch
    puts "metal route: $name gains a branch to [join [lmap iterm $new_pins {$iterm getName}] {, }] from [$layer getName] at [join $anchor_box { }]"
}

# route on the ECO's layers only
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/eco_metal_route_drc.rpt -verbose 1

# Wires of the routed nets, as the opcodes of the database's wire encoding
proc wire_codes {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set codes {}
    while {1} {
        set code [$decoder next]
        set id [$decoder getJunctionId]
        switch $code {
            0 {
                set rule [$decoder getRule]
                set rule_name [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]
                lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule_name]
            }
            1 {
                set rule [$decoder getRule]
                set rule_name [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]
                lappend codes [list junction [$decoder getJunctionValue] [$decoder getWireType] $rule_name [[$decoder getLayer] getName]]
            }
            4 { lappend codes [list point $id {*}[$decoder getPoint]] }
            5 { lappend codes [list point $id {*}[$decoder getPoint_ext]] }
            6 { lappend codes [list via $id [[$decoder getVia] getName]] }
            7 { lappend codes [list techvia $id [[$decoder getTechVia] getName]] }
            8 { lappend codes [list rect {*}[$decoder getRect]] }
            9 - 10 {}
            12 { break }
            default { error "metal route: [$net getName] has wire code $code, which the join does not take" }
        }
    }
    return $codes
}

# A branch that runs along its anchor's track before it turns would lie on
# the net's own segment once joined, so such pieces are left out.
proc inside {element layer_name x1 y1 x2 y2} {
    lassign [lindex $element 0] kind layer
    if {$kind ne "path" || $layer ne $layer_name} { return 0 }
    set points {}
    set rect {}
    foreach code [lrange $element 1 end] {
        switch [lindex $code 0] {
            point { lappend points [lrange $code 2 3] }
            rect { set rect [lrange $code 1 4] }
            default { return 0 }
        }
    }
    set half [expr {[[$::tech findLayer $layer] getWidth] / 2}]
    if {[llength $points] == 2 && $rect eq ""} {
        lassign [concat {*}$points] ax ay bx by
        set box [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
    } elseif {[llength $points] == 1 && $rect ne ""} {
        lassign [lindex $points 0] ax ay
        lassign $rect dx1 dy1 dx2 dy2
        set box [list [expr {$ax + $dx1}] [expr {$ay + $dy1}] [expr {$ax + $dx2}] [expr {$ay + $dy2}]]
    } else {
        return 0
    }
    lassign $box bx1 by1 bx2 by2
    expr {$bx1 >= $x1 && $by1 >= $y1 && $bx2 <= $x2 && $by2 <= $y2}
}

proc trim_branch {codes segment} {
    lassign $segment - layer x1 y1 x2 y2
    set kept {}
    set element {}
    foreach code [concat $codes [list end]] {
        if {[lindex $code 0] in {path junction end} && [llength $element]} {
            if {![inside $element [$layer getName] $x1 $y1 $x2 $y2]} { lappend kept {*}$element }
            set element {}
        }
        lappend element $code
    }
    return $kept
}

set file [open $::env(OUT_WIRES) w]
set missing {}
foreach {name net} $listed {
    set routed [expr {[dict exists $branches $name] ? [dict get $branches $name] : $net}]
    if {[$routed getWire] eq "NULL"} {
        lappend missing $name
        continue
    }
    set kind [expr {[dict exists $branches $name] ? "branch" : "whole"}]
    set codes [wire_codes $routed]
    if {$kind eq "branch"} {
        set codes [trim_branch $codes [dict get $anchors $name]]
    }
    foreach code $codes {
        if {[lindex $code 0] eq "path"} {
            set level [[$tech findLayer [lindex $code 1]] getRoutingLevel]
            if {$level > $top_level} { error "metal route: $name was routed on [lindex $code 1], above $top_layer" }
        }
    }
    puts $file [list $kind $name $codes]
}
close $file
if {[llength $missing]} { error "metal route: no wire for [join $missing {, }]" }

drt::check_drc -output_file $results/reports/eco_metal_route_check.rpt
set violations [regexp -all -line {^violation type} [exec cat $results/reports/eco_metal_route_check.rpt]]
puts "metal route: [dict size $listed] nets routed, [dict size $branches] of them as branches; router violations $violations"
