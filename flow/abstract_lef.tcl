# Abstract of a level for the design that places it, from the final database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
    global dbu
    regsub {\.?0+$} [format %.4f [expr {$value / double($dbu)}]] {}
}

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    return "            RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Every routing layer up to the level's top signal layer is blocked over the
# whole die, since the level uses each of them everywhere. A layer above it
# carries only supply straps: they become the VDD and VSS pins as built, and
# the gaps between them are blocked, so that nothing else routes over the
# level there. Implant layers are left out, since no router reads them.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set top_signal [lindex $signal_layers 1]
set blocked_layers [lrange $routing_layers 0 [lsearch $routing_layers $top_signal]]
set supply_layers [list $supply_pin_layer]
foreach layer $strap_layers {
    if {[lsearch $routing_layers $layer] > [lsearch $routing_layers $top_signal]} {
        lappend supply_layers $layer
    }
}
set supply_layers [lsort -unique $supply_layers]

# supply shapes on the pin layers, by net and layer
set supply_shapes {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $supply_layers} continue
            dict lappend supply_shapes "[$net getName] $layer" \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Die minus the given rectangles, as rectangles: cut the die into slabs at
# every edge in y, take the open stretches of each slab in x, and join a
# stretch with the one below it where they match.
proc die_gaps {boxes} {
    global die_box
    lassign $die_box dx0 dy0 dx1 dy1
    set edges [list $dy0 $dy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend edges [expr {max($y0, $dy0)}] [expr {min($y1, $dy1)}]
    }
    set edges [lsort -integer -unique $edges]
    set open {}
    set gaps {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set covered {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend covered [list $x0 $x1]
            }
        }
        set stretches {}
        set x $dx0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend stretches [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $dx1} {
            lappend stretches [list $x $dx1]
        }
        set next {}
        foreach stretch $stretches {
            if {[dict exists $open $stretch]} {
                dict set next $stretch [dict get $open $stretch]
                dict unset open $stretch
            } else {
                dict set next $stretch $bottom
            }
        }
        dict for {stretch from} $open {
            lappend gaps [list [lindex $stretch 0] $from [lindex $stretch 1] $bottom]
        }
        set open $next
    }
    dict for {stretch from} $open {
        lappend gaps [list [lindex $stretch 0] $from [lindex $stretch 1] $dy1]
    }
    return $gaps
}

set lef [open $::env(OUT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $level"
puts $lef "    CLASS BLOCK ;"
puts $lef "    FOREIGN $level 0 0 ;"
puts $lef "    ORIGIN 0 0 ;"
puts $lef "    SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# signal pins, and the edge that each one sits on
set sides {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    puts $lef "    PIN $name"
    puts $lef "        DIRECTION [$bterm getIoType] ;"
    puts $lef "        USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "        PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "        LAYER [[$box getTechLayer] getName] ;"
            puts $lef "[rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
            set edge [dict get {0 west 1 east 2 south 3 north} [lindex [lsort -integer -index 0 [list \
                [list [expr {[$box xMin] - [$die xMin]}] 0] [list [expr {[$die xMax] - [$box xMax]}] 1] \
                [list [expr {[$box yMin] - [$die yMin]}] 2] [list [expr {[$die yMax] - [$box yMax]}] 3]]] 0 1]]
            dict incr sides "[[$box getTechLayer] getName] $edge"
        }
        puts $lef "        END"
    }
    puts $lef "    END $name"
}

# supply pins on the mesh
foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "    PIN $net"
    puts $lef "        DIRECTION INOUT ;"
    puts $lef "        USE $use ;"
    puts $lef "        PORT"
    foreach layer $supply_layers {
        if {![dict exists $supply_shapes "$net $layer"]} {
            error "abstract: no $net shapes on $layer"
        }
        set boxes [dict get $supply_shapes "$net $layer"]
        puts $lef "        LAYER $layer ;"
        foreach box $boxes {
            puts $lef "[rect_line $box]"
        }
        puts "abstract: $net [llength $boxes] shapes on $layer"
    }
    puts $lef "        END"
    puts $lef "    END $net"
}

# obstructions
puts $lef "    OBS"
foreach layer $blocked_layers {
    puts $lef "        LAYER $layer ;"
    puts $lef "[rect_line $die_box]"
}
foreach layer $supply_layers {
    if {$layer in $blocked_layers} continue
    set boxes [concat [dict get $supply_shapes "VDD $layer"] [dict get $supply_shapes "VSS $layer"]]
    set gaps [die_gaps $boxes]
    puts $lef "        LAYER $layer ;"
    foreach box $gaps {
        puts $lef "[rect_line $box]"
    }
    puts "abstract: $layer blocked between the supply straps, [llength $gaps] rectangles"
}
puts $lef "    END"
puts $lef "END $level\n\nEND LIBRARY"
close $lef

puts "abstract: blocked over the die: [join $blocked_layers {, }]"
dict for {key count} $sides {
    puts "abstract: $count signal pin shapes on $key edge"
}
