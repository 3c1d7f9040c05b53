# Routed cells of a level by class, against the synthesized netlist
source flow/load.tcl
set block [ord::get_db_block]

# masters of the synthesized cells, by instance name
proc read_masters {path} {
    set masters {}
    set netlist [open $path]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[^\s(]+)\s*\($} $line -> master name]} {
            dict set masters [string trimleft $name \\] $master
        }
    }
    close $netlist
    return $masters
}
set synthesized [read_masters $::env(NETLIST)]

# After a functional ECO the new netlist's registers are synthesized cells
# too, and what the patch added is named by its prefixes.
set eco [info exists ::env(ECO_NETLIST)]
if {$eco} {
    source flow/eco.settings.tcl
    dict for {name master} [read_masters $::env(ECO_NETLIST)] {
        if {![dict exists $synthesized $name] && [regexp {^(DFF|SDF)} $master]} { dict set synthesized $name $master }
    }
}

# The layout tools name the cells that they add by what added them, and the
# spare cells of the global placement stage take the prefix spare_.
set added_by {
    clkbuf*         {clock tree}
    clkload*        {clock tree}
    *clock_buffer   {clock tree}
    hold*           {hold buffers}
    rebuffer*       {setup and slew repair buffers}
    split*          {setup and slew repair buffers}
    wire*           {setup and slew repair buffers}
    max_length*     {setup and slew repair buffers}
    max_cap*        {setup and slew repair buffers}
    load_slew*      {setup and slew repair buffers}
    fanout*         {setup and slew repair buffers}
    input*          {port buffers}
    output*         {port buffers}
    remap*          {logic rebuilt by timing repair}
    clone*          {logic cloned by timing repair}
}
if {$eco} {
    set added_by [concat [list \
        *clock_buffer            {clock tree} \
        ${eco_cell_prefix}edge_* {ECO buffers at the new logic's edge} \
        ${eco_cell_prefix}scan_enable_* {ECO buffers at the new logic's edge} \
        ${eco_cell_prefix}*      {logic copied by the ECO}] $added_by]
}
set classes {
    {logic}
    {logic copied by the ECO}
    {ECO buffers at the new logic's edge}
    {spare cells}
    {flip-flops and latches}
    {clock gates}
    {clock tree}
    {port buffers}
    {setup and slew repair buffers}
    {logic rebuilt by timing repair}
    {logic cloned by timing repair}
    {hold buffers}
    {tie cells}
    {antenna diodes}
    {other added cells}
    {well taps}
    {end caps}
    {fillers and decaps}
}
foreach class $classes {
    set count($class) 0
}
set resized 0
set scan_swapped 0
set unknown {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name]} {
        set class {spare cells}
    } elseif {[string match TAPCELL* $master]} {
        set class [expr {[string match PHY_EDGE_ROW* $name] ? "end caps" : "well taps"}]
    } elseif {[regexp {^(FILLER|DECAP)} $master]} {
        set class {fillers and decaps}
    } elseif {[regexp {^TIE(HI|LO)} $master]} {
        set class {tie cells}
    } elseif {[regexp -nocase {ANTENNA|DIODE} $master]} {
        set class {antenna diodes}
    } elseif {[dict exists $synthesized $name]} {
        set was [dict get $synthesized $name]
        if {[regexp {^ICG} $master]} {
            set class {clock gates}
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            set class {flip-flops and latches}
        } else {
            set class {logic}
        }
        if {[regexp {^DFF} $was] && [regexp {^SDF} $master]} {
            incr scan_swapped
        } elseif {$was ne $master} {
            incr resized
        }
    } else {
        set class {other added cells}
        foreach {pattern named} $added_by {
            if {[string match $pattern $name]} {
                set class $named
                break
            }
        }
        if {$class eq {other added cells} && [llength $unknown] < 10} {
            lappend unknown "$name ($master)"
        }
    }
    incr count($class)
}

set standard 0
set spares_apart 0
puts [format "%-34s %8s" class cells]
foreach class $classes {
    puts [format "%-34s %8d" $class $count($class)]
    if {$class ni {{well taps} {end caps} {fillers and decaps}}} {
        incr standard $count($class)
        if {$class ne {spare cells}} { incr spares_apart $count($class) }
    }
}
puts [format "%-34s %8d" "standard cells (no taps or fill)" $standard]
puts [format "%-34s %8d" "of them spares apart" $spares_apart]
puts [format "%-34s %8d" "synthesized cells" [dict size $synthesized]]
puts [format "%-34s %8d" "of them resized or swapped in Vt" $resized]
puts [format "%-34s %8d" "of them swapped to scan flops" $scan_swapped]
if {[llength $unknown]} {
    puts "other added cells, first names: [join $unknown {, }]"
}

# What the hold buffers pad: the end of each chain of them
proc hold_ends {inst} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set next [$sink getInst]
            if {[string match hold* [$next getName]]} {
                lappend ends {*}[hold_ends $next]
            } elseif {[[$next getMaster] isBlock]} {
                lappend ends macro
            } elseif {[[$sink getMTerm] getName] eq "SI"} {
                lappend ends scan
            } else {
                lappend ends other
            }
        }
    }
    return $ends
}
set padded {macro 0 scan 0 other 0}
set chains 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    # count each chain once, from its first buffer
    set driven_by_hold 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} { set driven_by_hold 1 }
        }
    }
    if {$driven_by_hold} continue
    incr chains
    foreach end [lsort -unique [hold_ends $inst]] {
        dict incr padded $end
    }
}
puts "hold buffer chains $chains, ending at: SRAM or lane inputs [dict get $padded macro], scan inputs [dict get $padded scan], other inputs [dict get $padded other]"
