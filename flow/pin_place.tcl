# Pin placement helpers for the levels' pin scripts

# port names of the patterns, each pattern's buses in bit order
proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# Pins in the order given, on every step-th track of the layer along one edge,
# centred between low and high (um). West and east run north to south, north
# and south run west to east.
proc place_span {names edge layer step low high} {
    global block dbu
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set die [$block getDieArea]
    set low [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
        set fixed [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    } else {
        set tracks [$grid getGridX]
        set fixed [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    }
    set usable {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} { lappend usable $track }
    }
    set count [llength $names]
    set span [expr {($count - 1) * $step}]
    if {$span >= [llength $usable]} { error "pins: $count pins do not fit the $edge edge between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um" }
    set first [expr {([llength $usable] - 1 - $span) / 2}]
    if {$edge in {west east}} {
        set usable [lreverse $usable]
    }
    set index 0
    foreach name $names {
        set position [lindex $usable [expr {$first + $index * $step}]]
        set location [expr {$edge in {west east} ? [list $fixed $position] : [list $position $fixed]}]
        place_pin -pin_name $name -layer $layer -force_to_die_boundary \
            -location [lmap value $location {expr {$value / double($dbu)}}]
        incr index
    }
}

# every port has a side
proc check_sides {placed} {
    foreach port [get_ports *] {
        if {[get_name $port] ni $placed} { error "pins: port [get_name $port] has no side" }
    }
}
