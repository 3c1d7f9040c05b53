# Functional ECO on a routed database. The fan-in cones of the changed
# registers are copied from the new netlist, dead logic is swept, and the new
# cells are placed round the locked cells of the start database and routed
# globally.
source flow/load.tcl
source flow/checks.tcl
source flow/eco.settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set patch_report [open $results/reports/patch.rpt w]

proc note {line} {
    global patch_report
    puts $patch_report $line
    puts $line
}

# names as the netlist writes them, as the database keeps them, and without
# the flop kind that synthesis appends
proc plain {name} {
    string map {\\ {}} $name
}
proc escaped {name} {
    regsub -all {([][])} [plain $name] {\\\1}
}
proc register_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [plain $name] {}
}

# changed, added and removed registers
set changes {changed {} added {} removed {} point {}}
set file [open $::env(CHANGES)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(changed|added|removed|point) (\S+)$} $line -> kind name]} { error "patch: cannot read '$line' in $::env(CHANGES)" }
    dict lappend changes $kind $name
}
close $file
note "patch: [llength [dict get $changes changed]] registers with a new next state, [llength [dict get $changes added]] added, [llength [dict get $changes removed]] removed, [llength [dict get $changes point]] output ports and macro or block pins with a new function"

# With no change the start database goes on untouched, fill and wires kept.
if {![llength [concat {*}[dict values $changes]]]} {
    note "patch: the change list $::env(CHANGES) is empty; nothing to patch, the start database is written as it is"
    close $patch_report
    close [open $results/reports/patch_nets.txt w]
    write_db $results/13_patch.odb
    write_def $results/13_patch.def
    exit
}

# The new netlist: each instance's master and the net on each pin, bus pins
# bit by bit, and the direction of each port bit.
proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set ports {}
    foreach {- direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$range eq ""} {
                set bits [list $name]
            } else {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                set bits {}
                for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
            }
            foreach bit $bits { dict set ports $bit $direction }
        }
    }
    set instances {}
    foreach chunk [split [string map [list "\n  );" \x01] $text] \x01] {
        if {![regexp {\n  ([A-Za-z]\S*) (\\\S+|\S+)\s+\(\n(.*)$} $chunk -> master name body]} continue
        set pins {}
        foreach {- pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set value [string trim $value]
            if {[string index $value 0] eq "\{"} {
                set bits [lmap bit [split [string trim $value "{} "] ,] {plain [string trim $bit]}]
                set width [llength $bits]
                for {set k 0} {$k < $width} {incr k} {
                    dict set pins "$pin\[[expr {$width - 1 - $k}]\]" [lindex $bits $k]
                }
            } elseif {$value ne ""} {
                dict set pins $pin [plain $value]
            }
        }
        dict set instances [plain $name] [list $master $pins]
    }
    return [list $ports $instances]
}

lassign [read_netlist $::env(NEW_NETLIST)] new_ports new_instances
set new_inputs {}
dict for {port direction} $new_ports {
    if {$direction eq "input"} { dict set new_inputs $port 1 }
}
note "patch: new netlist [dict size $new_instances] instances"

# pin directions from the library
set pin_outputs {}
proc is_output {master pin} {
    global db pin_outputs
    set key $master/$pin
    if {![dict exists $pin_outputs $key]} {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "patch: no master $master in the database" }
        set mterm [$cell findMTerm $pin]
        if {$mterm eq "NULL"} { error "patch: $master has no pin $pin" }
        dict set pin_outputs $key [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    dict get $pin_outputs $key
}

# drivers of the new netlist's nets, and its registers by name
set new_drivers {}
set new_registers {}
dict for {name entry} $new_instances {
    lassign $entry master pins
    dict for {pin net} $pins {
        if {[is_output $master $pin]} { dict set new_drivers $net [list $name $pin] }
    }
    if {[regexp {^(DFF|SDF)} $master]} { dict set new_registers [register_name $name] $name }
}

# the start database's instances by name, and its registers without the flop kind
set instances {}
set registers {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set instances $name $inst
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { dict set registers [register_name $name] $inst }
}

set touched_nets {}
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}
proc reconnect {term net} {
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
}

# Fillers leave the rows, so that the new cells find free sites, and the
# routing of every net that changes is tracked from here on.
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

set added_cells {}
set removed_cells {}

# New registers become scan flops of the same strength and Vt, like the
# swap after the floorplan. Their clock, scan and enable pins are joined once
# they are placed.
foreach register [dict get $changes added] {
    if {![dict exists $new_registers $register]} { error "patch: added register $register is not in the new netlist" }
    set name [dict get $new_registers $register]
    set master [lindex [dict get $new_instances $name] 0]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $master -> strength vt]} { error "patch: $name is a $master, which has no scan twin here" }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${strength}_ASAP7_75t_$vt] [escaped $name]]
    set net [odb::dbNet_create $block "$eco_net_prefix[regsub -all {[^A-Za-z0-9]+} $register _]_qn"]
    [$inst findITerm QN] connect $net
    dict set instances $name $inst
    dict set registers $register $inst
    lappend added_cells $inst
}

# The net in the database that carries a net of the new netlist at a cone's
# edge: a register's output, a macro's output or an input port. A port's
# buffer stands between the port and the logic.
proc edge_net {net} {
    global new_drivers new_instances new_inputs instances registers block db
    if {[dict exists $new_inputs $net]} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} { error "patch: no port $net in the database" }
        set port_net [$bterm getNet]
        set loads [$port_net getITerms]
        if {[llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
        }
        return $port_net
    }
    lassign [dict get $new_drivers $net] name pin
    set master [lindex [dict get $new_instances $name] 0]
    if {[regexp {^(DFF|SDF)} $master]} {
        set register [register_name $name]
        if {![dict exists $registers $register]} { error "patch: register $register is not in the database" }
        set iterm [[dict get $registers $register] findITerm $pin]
    } else {
        if {![[$db findMaster $master] isBlock]} { error "patch: $name ($master) at the edge of a cone is no register, macro or block" }
        if {![dict exists $instances $name]} { error "patch: macro $name is not in the database" }
        set iterm [[dict get $instances $name] findITerm $pin]
    }
    if {$iterm eq "NULL"} { error "patch: no pin $pin on $name in the database" }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
    }
    return [$iterm getNet]
}

# Nets of the new netlist that the start database already carries, found by
# random simulation of both synthesized netlists (scripts/eco_cuts.py). A cone
# stops at such a net and reads the old one, through an inverter where only
# the complement exists. The equivalence check of the final netlist against
# the new one proves every cut.
set cuts {}
if {[info exists ::env(CUTS)]} {
    set file [open $::env(CUTS)]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [lmap field [split [string map {" | " \x01} $line] \x01] {string trim $field}]
        dict set cuts [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
}
set cut_sources {}
set used_cuts {}
proc cut_source {net} {
    global cuts cut_sources instances
    if {![dict exists $cuts $net]} { return "" }
    if {![dict exists $cut_sources $net]} {
        set found ""
        foreach source [dict get $cuts $net] {
            lassign $source name pin polarity
            if {$name eq "port" || ([dict exists $instances $name] && [[dict get $instances $name] findITerm $pin] ne "NULL")} {
                set found $source
                break
            }
        }
        dict set cut_sources $net $found
    }
    dict get $cut_sources $net
}


# Cone of a net in the new netlist: the gates back to registers, macros and
# input ports, and the input ports that it reads. Tie cells are copied with
# it; a clock gate on a data path is not expected and stops the patch.
proc collect_cone {root {cut 1}} {
    global new_drivers new_instances new_inputs db used_cuts
    set gates {}
    set ports {}
    set stack [list $root]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        if {[dict exists $new_inputs $net]} {
            dict set ports $net 1
            continue
        }
        if {$cut && [cut_source $net] ne ""} {
            dict set used_cuts $net 1
            continue
        }
        if {![dict exists $new_drivers $net]} { error "patch: net $net of the new netlist has no driver" }
        set name [lindex [dict get $new_drivers $net] 0]
        set master [lindex [dict get $new_instances $name] 0]
        if {[regexp {^(DFF|SDF)} $master] || [[$db findMaster $master] isBlock]} continue
        if {[string match ICG* $master]} { error "patch: the cone of $root runs through the clock gate $name" }
        if {[dict exists $gates $name]} continue
        dict set gates $name 1
        dict for {pin input} [lindex [dict get $new_instances $name] 1] {
            if {![is_output $master $pin]} { lappend stack $input }
        }
    }
    list [dict keys $gates] [dict keys $ports]
}

# A register whose old next state still reads a removed register through
# logic that cannot change its value needs its cone from the new netlist too,
# or that logic would read an undriven net.
set readers {}
foreach register [dict get $changes removed] {
    if {![dict exists $registers $register]} { error "patch: removed register $register is not in the database" }
    set queue [list [[[dict get $registers $register] findITerm QN] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { error "patch: removed register $register reaches the port [[lindex [$net getBTerms] 0] getName]" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(DFF|SDF)} [$master getName]]} {
                if {$pin eq "D"} { dict set readers [register_name [$inst getName]] 1 }
            } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
                error "patch: removed register $register reaches [$inst getName]/$pin"
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
}
set also {}
dict for {register -} $readers {
    if {$register in [dict get $changes changed] || $register in [dict get $changes removed]} continue
    dict lappend changes changed $register
    lappend also $register
}
note "patch: [llength $also] more registers whose old cone reads a removed register: [join $also {, }]"

# Registers whose cones are copied though their next state is the same, as
# the settings give them with their reason
set copied {}
foreach pattern $eco_copied_registers {
    set matched 0
    foreach register [lsort -dictionary [dict keys $registers]] {
        if {![string match $pattern $register]} continue
        incr matched
        if {$register in [dict get $changes changed] || $register in [dict get $changes removed]} continue
        dict lappend changes changed $register
        lappend copied $register
    }
    if {!$matched} { error "patch: '$pattern' of eco_copied_registers names no register of the database" }
}
note "patch: [llength $copied] registers copied as the settings ask: [join $copied {, }]"

# Endpoints: the data input of each changed or added register, and each
# output port or input pin of a macro or block whose function changed, with
# the net that drives it in the new netlist.
set endpoints {}
foreach register [concat [dict get $changes changed] [dict get $changes added]] {
    if {![dict exists $new_registers $register]} { error "patch: $register is not in the new netlist" }
    set pins [lindex [dict get $new_instances [dict get $new_registers $register]] 1]
    dict set endpoints [list register $register] [dict get $pins D]
}
foreach point [dict get $changes point] {
    if {[dict exists $new_ports $point]} {
        if {[dict get $new_ports $point] ne "output"} { error "patch: $point is not an output port" }
        dict set endpoints [list port $point] $point
        continue
    }
    if {![regexp {^(.+)\.([^.]+)$} $point -> instance pin] || ![dict exists $new_instances $instance]} {
        error "patch: $point names no output port and no pin of an instance of the new netlist"
    }
    set pins [lindex [dict get $new_instances $instance] 1]
    if {![dict exists $pins $pin]} { error "patch: $instance has no pin $pin in the new netlist" }
    dict set endpoints [list pin $instance $pin] [dict get $pins $pin]
}

# A cone that reads one of the late inputs is copied twice, with that input
# held at 0 and at 1, and the input picks one of the two at the register.
# The input then passes a buffer, an inverter and the select alone; copied as
# synthesis built it, the event acknowledge (584 ps into the cycle) ran
# through a carry chain and missed setup by 105 ps even with no wires.
set variants {{} {}}
set expanded {}
dict for {endpoint root} $endpoints {
    lassign $endpoint kind name
    lassign [collect_cone $root [expr {$kind ne "register" || $name ni $copied}]] gates ports
    set late ""
    foreach port $ports {
        if {$port in $eco_late_inputs} { set late $port }
    }
    if {$late eq ""} {
        foreach gate $gates { dict set variants {} $gate 1 }
        continue
    }
    dict set expanded $endpoint $late
    foreach value {0 1} {
        foreach gate $gates { dict set variants [list $late $value] $gate 1 }
    }
}
set gate_count 0
dict for {variant gates} $variants { incr gate_count [dict size $gates] }
note "patch: [dict size $used_cuts] nets of the start database read in place of their copies, of [dict size $cuts] found"
note "patch: $gate_count gates copied for the cones of [dict size $endpoints] endpoints, [dict size $expanded] of them split on [join [lsort -unique [dict values $expanded]] {, }]"

# Copies of the cone gates, with nets of their own inside the cone and the
# start database's nets at its edge.
set copy_nets {}
set tie_nets {}
proc variant_suffix {variant} {
    if {![llength $variant]} { return "" }
    lassign $variant port value
    return "_[regsub -all {[^A-Za-z0-9]+} $port _]$value"
}
set cut_nets {}
proc cut_net {net} {
    global instances block db eco_net_prefix eco_cell_prefix eco_cut_inverter added_cells cut_nets
    if {[dict exists $cut_nets $net]} { return [dict get $cut_nets $net] }
    lassign [cut_source $net] name pin polarity
    if {$name eq "port"} {
        set source [edge_net $pin]
    } else {
        set source [[[dict get $instances $name] findITerm $pin] getNet]
        if {$source eq "NULL"} { error "patch: $name/$pin drives no net in the database" }
    }
    touch $source
    if {$polarity eq "true"} {
        dict set cut_nets $net $source
        return $source
    }
    set suffix [regsub -all {[^A-Za-z0-9]+} [string trim $net _] _]
    set inverter [odb::dbInst_create $block [$db findMaster $eco_cut_inverter] ${eco_cell_prefix}cut_$suffix]
    set output [odb::dbNet_create $block ${eco_net_prefix}cut_$suffix]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $output
    lappend added_cells $inverter
    dict set cut_nets $net $output
    return $output
}
proc copy_net {net variant} {
    global copy_nets tie_nets new_drivers variants block db eco_net_prefix eco_cell_prefix eco_tie_cells added_cells
    set key [list $net $variant]
    if {[dict exists $copy_nets $key]} { return [dict get $copy_nets $key] }
    if {[llength $variant] && $net eq [lindex $variant 0]} {
        set value [lindex $variant 1]
        if {![dict exists $tie_nets $value]} {
            set tie [odb::dbInst_create $block [$db findMaster [lindex $eco_tie_cells $value]] ${eco_cell_prefix}tie$value]
            set output [odb::dbNet_create $block ${eco_net_prefix}tie$value]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $output }
            }
            dict set tie_nets $value $output
            lappend added_cells $tie
        }
        set copy [dict get $tie_nets $value]
    } elseif {[dict exists $new_drivers $net] && [dict exists [dict get $variants $variant] [lindex [dict get $new_drivers $net] 0]]} {
        set name "$eco_net_prefix[regsub -all {[^A-Za-z0-9]+} [string trim $net _] _][variant_suffix $variant]"
        if {[$block findNet $name] ne "NULL"} { error "patch: net $name exists already" }
        set copy [odb::dbNet_create $block $name]
    } elseif {[cut_source $net] ne ""} {
        set copy [cut_net $net]
    } else {
        set copy [edge_net $net]
        touch $copy
    }
    dict set copy_nets $key $copy
    return $copy
}
dict for {variant gates} $variants {
    dict for {name -} $gates {
        lassign [dict get $new_instances $name] master pins
        set copy_name "$eco_cell_prefix[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _][variant_suffix $variant]"
        if {[$block findInst $copy_name] ne "NULL"} { error "patch: instance $copy_name exists already" }
        set inst [odb::dbInst_create $block [$db findMaster $master] $copy_name]
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "patch: $master has no pin $pin for the copy of $name" }
            set target [copy_net $net $variant]
            if {$target eq "NULL"} { error "patch: no net for $net at $name/$pin" }
            $iterm connect $target
        }
        lappend added_cells $inst
    }
}

# Each endpoint takes its new function, through the select where its cone was
# split. What drove it before is swept below if nothing else reads it.
set sweep {}
proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc driver_name {net} {
    set inst [driver_inst $net]
    expr {$inst eq "" ? "" : [$inst getName]}
}

# the pin or port of the start database that takes an endpoint's new function
proc endpoint_sink {endpoint} {
    global registers instances block
    lassign $endpoint kind name pin
    switch $kind {
        register { return [[dict get $registers $name] findITerm D] }
        pin {
            if {![dict exists $instances $name]} { error "patch: $name is not in the database" }
            set iterm [[dict get $instances $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "patch: $name has no pin $pin in the database" }
            return $iterm
        }
        port {
            # an output port's buffer takes the new function at its input
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "patch: no port $name in the database" }
            set driver [driver_inst [$bterm getNet]]
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} { return [$driver findITerm A] }
            return $bterm
        }
    }
}

set inverted_selects {}
dict for {endpoint root} $endpoints {
    set sink [endpoint_sink $endpoint]
    set old [$sink getNet]
    if {$old ne "NULL"} { lappend sweep [driver_name $old] }
    if {![dict exists $expanded $endpoint]} {
        reconnect $sink [copy_net $root {}]
        continue
    }
    set late [dict get $expanded $endpoint]
    set select [edge_net $late]
    touch $select
    if {![dict exists $inverted_selects $late]} {
        set inverter [odb::dbInst_create $block [$db findMaster $eco_select_inverter] "$eco_cell_prefix[regsub -all {[^A-Za-z0-9]+} $late _]_select_n"]
        set net [odb::dbNet_create $block "$eco_net_prefix[regsub -all {[^A-Za-z0-9]+} $late _]_select_n"]
        [$inverter findITerm A] connect $select
        [$inverter findITerm Y] connect $net
        dict set inverted_selects $late $net
        lappend added_cells $inverter
    }
    set label [regsub -all {[^A-Za-z0-9]+} [lrange $endpoint 1 end] _]
    set mux [odb::dbInst_create $block [$db findMaster $eco_select_cell] "$eco_cell_prefix${label}_select"]
    set net [odb::dbNet_create $block "$eco_net_prefix${label}_next"]
    [$mux findITerm A1] connect $select
    [$mux findITerm A2] connect [copy_net $root [list $late 1]]
    [$mux findITerm B1] connect [dict get $inverted_selects $late]
    [$mux findITerm B2] connect [copy_net $root [list $late 0]]
    [$mux findITerm Y] connect $net
    lappend added_cells $mux
    reconnect $sink $net
}

# Scan chains: the element that carries a flop's scan output on towards the
# next flop. Walking back from the next scan input, buffers that drive nothing
# else belong to the chain and move with it; the walk ends at the flop.
proc scan_successor {flop} {
    set queue [list [[$flop findITerm QN] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    error "patch: no scan successor of [$flop getName]"
}
proc chain_element {sink} {
    set element $sink
    while 1 {
        set net [$element getNet]
        set driver [driver_inst $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} break
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads != 1} break
        set element [$driver findITerm A]
    }
    return $element
}

# Removed registers leave their chains, which close over the gap, and go.
foreach register [dict get $changes removed] {
    if {![dict exists $registers $register]} { error "patch: removed register $register is not in the database" }
    set inst [dict get $registers $register]
    set previous [[$inst findITerm SI] getNet]
    reconnect [chain_element [scan_successor $inst]] $previous
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            lappend sweep [driver_name [$iterm getNet]]
        }
    }
    touch [[$inst findITerm QN] getNet]
    note "removed register [$inst getName]"
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] "removed register"]
    dict unset registers $register
    odb::dbInst_destroy $inst
}

# Dead logic: cells that drive nothing any more, back from the old next-state
# nets, over and over. Clock tree cells, clock gates, tie cells, registers and
# macros stay.
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}
proc sweepable {inst} {
    global eco_spare_prefix
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE|TAPCELL|FILL|DECAP)} [$master getName]]} { return 0 }
    if {[string match ${eco_spare_prefix}* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}
set swept 0
while {[llength $sweep]} {
    set sweep [lassign $sweep name]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![sweepable $inst] || ![unloaded $inst]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        touch $net
        if {[$iterm isInputSignal]} { lappend sweep [driver_name $net] }
        if {[$iterm isOutputSignal]} { lappend outputs $net }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] "dead logic"]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    incr swept
}
note "patch: $swept cells of dead logic swept"

# Nets left with no pin at all go, and a net that is read but not driven is a
# fault of the patch.
set undriven {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {![llength $iterms] && ![llength $bterms]} {
        odb::dbNet_destroy $net
        continue
    }
    if {[llength $bterms] || [driver_inst $net] ne ""} continue
    if {[llength $undriven] < 10} {
        lappend undriven "[$net getName] (read by [join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }])"
    }
}
if {[llength $undriven]} { error "patch: nets read but not driven: [join $undriven {, }]" }

# Placement. Each new cell starts at the mean place of whatever it connects
# to, the new cells among themselves settling over a few rounds, so that a
# cone gathers between its registers. Nets of more than 24 pins, such as a
# register read all over the lane, do not pull.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set core [$block getCoreArea]
set new_cells {}
foreach inst $added_cells { dict set new_cells [$inst getName] $inst }
set position {}
foreach inst $added_cells {
    dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pins [concat [$net getITerms] [$net getBTerms]]
            if {[llength $pins] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_cells [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [centre $bterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $added_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# The spare cells came with the start database, placed at global placement
# and fixed on their grid; the new logic is legalised round them.
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match ${eco_spare_prefix}* [$inst getName]]} { incr spare_count }
}
note "patch: $spare_count spare cells in the start database, none added"

# Every cell of the start database keeps its site until the patch is done,
# and its master while the placer runs, so that only new cells move. Put
# down at their connections' mean, the cones pile up round their registers,
# and the router could not wire such a heap (4,303 violations left, all
# within 25 um of the lane's command unit, run e1). The placer spreads them
# over the free sites round it to a target density, weighting the nets by
# timing where the settings ask.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
if {[llength $added_cells]} {
    estimate_parasitics -placement
    set options [expr {$eco_timing_driven_place ? {-timing_driven -keep_resize_below_overflow 0} : {}}]
    global_placement -skip_initial_place -incremental -density $eco_place_density {*}$options
}
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose
foreach inst $held { $inst setDoNotTouch 0 }

# Edge of the new logic: where it reads a net of the start database, each new
# load is moved to a net of that net's buffer tree within reach, the one
# nearest the root, and the loads that share a net there share one buffer
# beside its driver. The old loads then see one pin more and no new wire;
# joined at the root by a long wire, the lane's reset tree had slowed its own
# paths by 9 ps (run e3), and the nearest net of that tree came 137 ps after
# its root (run e8). A register's own output is weak and is not taken where
# its tree has a buffer within reach (it cost a start-database path 11 ps in
# run e5).
proc tree_nets {root} {
    set nets [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} continue
            lappend nets $output [expr {$depth + 1}]
            lappend queue $output [expr {$depth + 1}]
        }
    }
    return $nets
}
set new_cells {}
foreach inst $added_cells { dict set new_cells [$inst getName] $inst }
set edge_loads {}
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [string match ${eco_net_prefix}* [$net getName]]} continue
        set driver [driver_inst $net]
        if {$driver ne "" && [dict exists $new_cells [$driver getName]]} continue
        dict lappend edge_loads [$net getName] $iterm
    }
}
set edge_taps {}
dict for {name loads} $edge_loads {
    set root [$block findNet $name]
    set root_driver [driver_inst $root]
    set weak_root [expr {$root_driver ne "" && [[$root_driver getMaster] isSequential]}]
    set choices {}
    foreach {net depth} [tree_nets $root] {
        set driver [driver_inst $net]
        if {$driver eq "" || ($depth == 0 && $weak_root)} continue
        lappend choices $net $depth $driver
    }
    foreach iterm $loads {
        set best ""
        foreach {net depth driver} $choices {
            set gap [distance $driver [$iterm getInst]]
            if {$gap > $eco_tap_reach * $dbu} continue
            if {$best eq "" || $depth < [lindex $best 1] || ($depth == [lindex $best 1] && $gap < [lindex $best 2])} {
                set best [list $net $depth $gap]
            }
        }
        set net [expr {$best eq "" ? $root : [lindex $best 0]}]
        dict lappend edge_taps [$net getName] $iterm
    }
}
set edge_buffers {}
dict for {name loads} $edge_taps {
    set net [$block findNet $name]
    if {[llength $loads] < 2} {
        foreach iterm $loads {
            if {[$iterm getNet] ne $net} { reconnect $iterm $net }
        }
        continue
    }
    set index [llength $edge_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $eco_edge_buffer] ${eco_cell_prefix}edge_$index]
    set output [odb::dbNet_create $block ${eco_net_prefix}edge_$index]
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm Y] $output
    foreach iterm $loads { reconnect $iterm $output }
    set driver [driver_inst $net]
    if {$driver eq ""} { set driver [$iterm getInst] }
    lassign [centre $driver] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend edge_buffers $buffer
    lappend added_cells $buffer
    dict set new_cells [$buffer getName] $buffer
}
note "patch: [dict size $edge_loads] nets of the start database read by the new logic, at [dict size $edge_taps] nets of their trees; [llength $edge_buffers] buffers beside the drivers where two loads or more share one"

# A new buffer on a net, driving a pin of each of a group of new flops from a
# net of its own, at the flops' mean place
proc buffer_flops {master name input output_name pin flops} {
    global block added_cells new_cells
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $output_name]
    reconnect [$buffer findITerm A] $input
    reconnect [$buffer findITerm Y] $output
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        reconnect [$flop findITerm $pin] $output
        lassign [centre $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {int($sum_x / [llength $flops])}] [expr {int($sum_y / [llength $flops])}]
    $buffer setPlacementStatus PLACED
    lappend added_cells $buffer
    dict set new_cells $name $buffer
    return $buffer
}

# Clock: each new flop joins the nearest leaf net of its clock that reaches
# registers through buffers alone and has room, as the tree was built. The
# root is the port or the clock gate that clocks it in the new netlist.
proc leaves_below {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[regexp {^BUF} $master]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$sinks} { lappend leaves $net $sinks }
    }
    return $leaves
}
set leaf_roots {}
set leaf_added {}
set homeless {}
foreach register [dict get $changes added] {
    set flop [dict get $registers $register]
    set clock [dict get [lindex [dict get $new_instances [dict get $new_registers $register]] 1] CLK]
    if {[dict exists $new_inputs $clock]} {
        set root [[$block findBTerm $clock] getNet]
    } else {
        set gate [lindex [dict get $new_drivers $clock] 0]
        if {![dict exists $instances $gate]} { error "patch: clock gate $gate of $register is not in the database" }
        set root [[[dict get $instances $gate] findITerm GCLK] getNet]
    }
    if {![dict exists $leaf_roots [$root getName]]} { dict set leaf_roots [$root getName] [leaves_below $root] }
    set best ""
    set nearest ""
    foreach {leaf sinks} [dict get $leaf_roots [$root getName]] {
        set driver [driver_inst $leaf]
        if {$driver eq ""} continue
        set gap [distance $driver $flop]
        if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $leaf $gap] }
        set added [expr {[dict exists $leaf_added [$leaf getName]] ? [dict get $leaf_added [$leaf getName]] : 0}]
        if {$added >= $eco_leaf_added_max || $sinks + $added >= $eco_leaf_sinks_max || $gap > $eco_leaf_reach * $dbu} continue
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap] }
    }
    if {$nearest eq ""} { error "patch: no leaf net below [$root getName] for $register" }
    if {$best eq ""} {
        lappend homeless $flop $root
        continue
    }
    reconnect [$flop findITerm CLK] [lindex $best 0]
    dict incr leaf_added [[lindex $best 0] getName]
}
note "patch: [dict size $leaf_added] leaf nets take [expr {[llength [dict get $changes added]] - [llength $homeless] / 2}] new flops"

# Where the leaves round a flop are full, the flops nearby share a new leaf
# buffer: a copy of the nearest leaf's buffer on that buffer's own input net,
# so that it sees the same arrival, placed among its flops.
set leaf_buffers {}
set parent_added {}
while {[llength $homeless]} {
    lassign $homeless first first_root
    set group {}
    set rest {}
    foreach {flop root} $homeless {
        if {$root eq $first_root && [llength $group] < $eco_leaf_buffer_sinks && [distance $flop $first] <= $eco_leaf_reach * $dbu} {
            lappend group $flop
        } else {
            lappend rest $flop $root
        }
    }
    set homeless $rest

    # The model is the nearest leaf whose input net takes no more than a few
    # new buffers: six on one net slowed its other leaves by 9 ps (run e5).
    set root $first_root
    set model ""
    foreach {leaf sinks} [dict get $leaf_roots [$root getName]] {
        set driver [driver_inst $leaf]
        if {$driver eq ""} continue
        set parent [[$driver findITerm A] getNet]
        if {[dict exists $parent_added [$parent getName]] && [dict get $parent_added [$parent getName]] >= $eco_parent_added_max} continue
        set gap [distance $driver $first]
        if {$model eq "" || $gap < [lindex $model 1]} { set model [list $leaf $gap] }
    }
    if {$model eq "" || [lindex $model 1] > $eco_leaf_reach * $dbu} {
        error "patch: no leaf within $eco_leaf_reach um of [$first getName] whose input net has room for a new leaf buffer"
    }
    set model [lindex $model 0]
    set model_buffer [driver_inst $model]
    dict incr parent_added [[[$model_buffer findITerm A] getNet] getName]
    set name "$eco_cell_prefix[llength $leaf_buffers]_clock_buffer"
    set buffer [buffer_flops [$model_buffer getMaster] $name [[$model_buffer findITerm A] getNet] \
        "$eco_net_prefix[llength $leaf_buffers]_clock" CLK $group]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend leaf_buffers $buffer
    note "patch: leaf buffer $name ([[$buffer getMaster] getName]) beside [$model_buffer getName], [llength $group] new flops"
}

# Scan: each new flop goes into the chain behind the nearest chained flop of
# its own leaf, whose clock it shares, or of the leaves beside it on the same
# buffer's input, and takes that flop's scan enable.
proc chained_flops {leaf} {
    set flops {}
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}
set enables {}
set enable_of {}
foreach register [dict get $changes added] {
    set flop [dict get $registers $register]
    set leaf [[$flop findITerm CLK] getNet]
    set candidates [lsearch -all -inline -not -exact [chained_flops $leaf] $flop]
    if {![llength $candidates]} {
        set parent [[[driver_inst $leaf] findITerm A] getNet]
        foreach iterm [$parent getITerms] {
            set sibling [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$sibling getMaster] getName]]} {
                lappend candidates {*}[chained_flops [[$sibling findITerm Y] getNet]]
            }
        }
    }
    set best ""
    foreach other $candidates {
        set gap [distance $other $flop]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $other $gap] }
    }
    if {$best eq ""} { error "patch: no chained flop on the leaf of $register or beside it" }
    set previous [lindex $best 0]
    set element [chain_element [scan_successor $previous]]
    # a new flop earlier in this loop has its enable noted, not yet joined
    if {[dict exists $enable_of [$previous getName]]} {
        set enable [dict get $enable_of [$previous getName]]
    } else {
        set enable [[[$previous findITerm SE] getNet] getName]
    }
    dict set enable_of [$flop getName] $enable
    dict lappend enables $enable $flop
    reconnect [$flop findITerm SI] [$element getNet]
    reconnect $element [[$flop findITerm QN] getNet]
}

# Scan enable: new flops that would join one enable net in numbers share a
# buffer on it, as the enable's tree was built for the loads it had.
set enable_buffers {}
dict for {name flops} $enables {
    set net [$block findNet $name]
    if {[llength $flops] < $eco_enable_group} {
        foreach flop $flops { reconnect [$flop findITerm SE] $net }
        continue
    }
    set index [llength $enable_buffers]
    lappend enable_buffers [buffer_flops [$db findMaster $eco_enable_buffer] ${eco_cell_prefix}scan_enable_$index \
        $net ${eco_net_prefix}scan_enable_$index SE $flops]
}
note "patch: [llength $enable_buffers] scan enable buffers for [dict size $enables] enable nets"

# the new edge, leaf and enable buffers take free sites, everything else held
set buffers [concat $edge_buffers $leaf_buffers $enable_buffers]
if {[llength $buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $eco_max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Taps: each new cell needs a tap within reach along both of its wells, in its
# own row or in the row that shares that well.
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($eco_tap_distance * $dbu)}]
proc tap_near {row_y x0 x1} {
    global taps reach
    if {![dict exists $taps $row_y]} { return 0 }
    foreach tap [dict get $taps $row_y] {
        lassign $tap t0 t1
        if {$t1 >= $x0 - $reach && $t0 <= $x1 + $reach} { return 1 }
    }
    return 0
}
set far {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [regexp {^(FILL|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set own [tap_near $y [$box xMin] [$box xMax]]
    set below [expr {$own || [tap_near [expr {$y - $row_height}] [$box xMin] [$box xMax]]}]
    set above [expr {$own || [tap_near [expr {$y + $row_height}] [$box xMin] [$box xMax]]}]
    if {!$below || !$above} { lappend far [$inst getName] }
}
if {[llength $far]} { error "patch: [llength $far] new cells lie over $eco_tap_distance um from a tap: [lrange $far 0 9]" }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Wires of the changed nets go; the global router gives them new guides.
set rerouted 0
dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
note "patch: [dict size $touched_nets] nets changed, $rerouted of them had wires"

# cells added and removed, for the run record and the frozen table; repair
# buffers count as added
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} continue
    if {[regexp {^(FILL|DECAP)} [[$inst getMaster] getName]]} continue
    puts $patch_report "added $name [[$inst getMaster] getName]"
    incr added
}
note "patch: $added cells added, [llength $removed_cells] removed"
foreach entry $removed_cells {
    lassign $entry name master reason
    puts $patch_report "removed $name $master ($reason)"
}
close $patch_report
set file [open $results/reports/patch_nets.txt w]
puts $file [join [dict keys $touched_nets] \n]
close $file

write_db $results/13_patch.odb
write_def $results/13_patch.def
