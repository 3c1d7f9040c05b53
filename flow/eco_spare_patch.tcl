# Patch of the routed database as the patch file of scripts/eco_spares.py
# says: spare cells wired in with no cell added, moved or resized, or, for a
# functional ECO, new cells placed round the start database's cells, none of
# which moves
source flow/load.tcl
source flow/eco.settings.tcl
set block [ord::get_db_block]
set report [open $results/reports/metal_patch.rpt w]

proc note {line} {
    puts $::report $line
    puts $line
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal patch: no instance $name in the start database" }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "metal patch: [$inst getName] has no pin $name" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# patch lines: each a kind, an instance and its pins with their signals
set lines {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend lines [regexp -all -inline {\S+} $line]
}
close $file

# The start database's signals are looked up before any pin moves, since a
# pin that a substitution moves may also be named as a signal.
set nets {}
set new_nets {}
proc new_net {name} {
    global block nets new_nets
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} { error "metal patch: net $name exists already" }
        dict set nets $name $net
        lappend new_nets $net
    }
    dict get $nets $name
}
proc old_net {reference} {
    global block nets
    if {[dict exists $nets $reference]} { return [dict get $nets $reference] }
    lassign [split $reference :] kind name
    switch $kind {
        pin {
            regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
            set net [[pin [instance $inst_name] $pin_name] getNet]
        }
        late {
            # a late input port: the net behind its input buffer
            set port_net [[$block findBTerm $name] getNet]
            set buffers [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
            if {[llength $buffers] != 1} { error "metal patch: port $name has [llength $buffers] loads, one buffer expected" }
            set net [[pin [lindex $buffers 0] Y] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            return ""
        }
    }
    if {$net eq "NULL"} { error "metal patch: $reference has no net" }
    dict set nets $reference $net
    return $net
}
foreach fields $lines {
    foreach field [lrange $fields 2 end] {
        if {[regexp {^[A-Za-z0-9]+=(.*)$} $field -> reference]} { old_net $reference }
    }
}

# the net that a signal names: an old net, a new one, a spare flop's output
# or the cluster's tie
proc signal_net {reference inst} {
    global eco_net_prefix
    set net [old_net $reference]
    if {$net ne ""} { return $net }
    lassign [split $reference :] kind name
    switch $kind {
        net { return [new_net $eco_net_prefix$name] }
        added { return [new_net $eco_net_prefix[regsub -all {[^A-Za-z0-9]+} $name _]] }
        tie {
            regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
            set net [[ord::get_db_block] findNet ${cluster}_$name]
            if {$net eq "NULL"} { error "metal patch: no tie net ${cluster}_$name" }
            return $net
        }
    }
    error "metal patch: cannot read signal $reference"
}

# Every net whose pins change is listed for the route. One that loses a pin
# loses its wires too, since they still reach that pin; one that only gains
# a pin keeps them, and the route adds a branch.
set lost {}
set gained {}
set untouched {}
proc move_pin {iterm net} {
    global lost gained untouched
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set untouched [$inst getName] $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        dict set lost [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set gained [$net getName] $net
}

# A spare flop takes its clock from the leaf net of the nearest register on
# the tree, so it sees that register's clock arrival. Leaves behind a clock
# gate are passed over: the tree builder names the free-running ones after
# the clock port.
proc nearest_leaf {flop} {
    global block
    lassign [centre $flop] flop_x flop_y
    set nearest {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        if {![string match clknet_leaf_*_core_clk [[$iterm getNet] getName]]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [$iterm getNet] $inst] }
    }
    return [lrange $nearest 1 2]
}

# New cells: fill leaves the rows, each cell goes down at the place that the
# patch gives it and is legalised there with every other cell held.
set start_cells {}
set new_cells {}
set functional [expr {[lsearch -index 0 $lines new] >= 0}]
if {$functional} {
    foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
    remove_fillers
    set dbu [$block getDefUnits]
    foreach fields $lines {
        if {[lindex $fields 0] ne "new"} continue
        lassign $fields - name kind x y
        set master [[ord::get_db] findMaster [dict get $eco_new_masters $kind]]
        if {$master eq "NULL"} { error "metal patch: no master for $kind" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement $eco_max_displacement
    check_placement -verbose
    foreach inst $held { $inst setPlacementStatus PLACED }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# A new flop joins the scan chain of the nearest chained register, just
# ahead of it, and takes that register's scan enable.
proc nearest_chained {flop} {
    global block
    lassign [centre $flop] x0 y0
    set nearest {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || $inst eq $flop} continue
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        set driver [[$si getNet] getFirstOutput]
        if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
    }
    return [lindex $nearest 1]
}

set used {}
foreach fields $lines {
    set kind [lindex $fields 0]
    set inst [instance [lindex $fields 1]]
    switch $kind {
        cell - new {
            set function [lindex $fields 2]
            set pins [lrange $fields [expr {$kind eq "new" ? 5 : 3}] end]
            set register ""
            foreach field $pins {
                regexp {^register=(.*)$} $field -> register
            }
            foreach field $pins {
                if {[string match register=* $field]} continue
                regexp {^([A-Za-z0-9]+)=(.*)$} $field -> pin_name reference
                move_pin [pin $inst $pin_name] [signal_net $reference $inst]
            }
            if {$function eq "flop"} {
                lassign [nearest_leaf $inst] leaf clock_register
                move_pin [pin $inst CLK] $leaf
                if {$kind eq "new"} {
                    set next [nearest_chained $inst]
                    set next_si [pin $next SI]
                    set chain_net [$next_si getNet]
                    move_pin [pin $inst SE] [[pin $next SE] getNet]
                    move_pin [pin $inst SI] $chain_net
                    move_pin $next_si [[pin $inst QN] getNet]
                    note "patch: [$inst getName] joins the scan chain ahead of [$next getName]"
                }
                note "patch: [$inst getName] holds $register, clocked from [$leaf getName] as [$clock_register getName]"
            }
            lappend used [list [$inst getName] $function $register]
        }
        substitute - endpoint {
            regexp {^([A-Za-z0-9]+)=(.*)$} [lindex $fields 2] -> pin_name reference
            set iterm [pin $inst $pin_name]
            set old [[$iterm getNet] getName]
            move_pin $iterm [signal_net $reference $inst]
            note "patch: $kind [$inst getName]/$pin_name from $old to [[$iterm getNet] getName]"
        }
        default { error "metal patch: cannot read line '$fields'" }
    }
}

# spares stay out of the reach of later repair
dict for {name inst} $untouched {
    $inst setDoNotTouch 1
}

# In a functional ECO every changed net is routed again by the router.
if {$functional} {
    dict for {name net} [dict merge $gained $lost] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# A net that lost every load is left with its driver alone and no route.
set listed {}
set changed {}
dict for {name net} [dict merge $gained $lost] {
    lappend changed $name
    if {[dict exists $lost $name] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend listed $name
    } else {
        note "patch: [$net getName] keeps one pin and no wire"
    }
}

set by_kind {}
foreach entry $used {
    dict incr by_kind [lindex $entry 1]
}
note "patch: [llength $used] cells used ([join [lmap {kind count} $by_kind {list $count $kind}] {, }]), [llength $new_nets] new nets, [dict size $lost] nets lost a pin, [llength $listed] nets to route"
foreach entry $used {
    note "used [join $entry { }]"
}
foreach name $listed {
    puts $report "net $name"
}
close $report

set file [open $results/reports/metal_nets.txt w]
puts $file [join $listed \n]
close $file

# every net that changed, those left without a wire included, for the comparison
set file [open $results/reports/metal_changed.txt w]
puts $file [join $changed \n]
close $file

# the new cells for the repair stage and the records
set file [open $results/reports/patch.rpt w]
foreach inst $new_cells {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
close $file
set file [open $results/reports/patch_nets.txt w]
puts $file [join $changed \n]
close $file

set stage [expr {$functional ? "13_patch" : "13_metal_patch"}]
write_db $results/$stage.odb
write_def $results/$stage.def
