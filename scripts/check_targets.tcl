# Targets of the specification that sign-off does not judge, read from a level's layout
# Run in the layout tool with LEVEL, IN_DB and REPORT set. Utilisation applies to the
# lane, channels to the top, the SLVT share to both.
set level $::env(LEVEL)
set database $::env(IN_DB)
set report_file $::env(REPORT)

set target_utilisation_pct 56.0
set channel_limit_um 12.0
set slvt_limit_pct 28.0
set partition_masters {pve_lane}
set partition_count 4

set lines {}
set misses 0
proc line {text} {
    global lines
    lappend lines $text
    puts $text
}
proc miss {text} {
    global misses
    line "MISS: $text"
    incr misses
}

if {![file exists $database]} {
    puts "check_targets: no database $database"
    exit 1
}
if {[catch {
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in $database" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    if {$core_area <= 0} { error "the core of $database has no area" }
    line "targets of $level, read from $database"

    # cells by kind: fill and decap count nowhere, taps and end caps only in the utilisation
    set logic_cells 0
    set slvt_cells 0
    set taps 0
    set fill 0
    set area_cells 0.0
    set area_taps 0.0
    set area_macros 0.0
    set partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
        if {[$master isBlock]} {
            if {$name in $partition_masters} { lappend partitions $inst }
            set area_macros [expr {$area_macros + $area}]
        } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
            incr fill
        } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} || [string match TAPCELL* $name]} {
            incr taps
            set area_taps [expr {$area_taps + $area}]
        } elseif {[string match CORE* $type]} {
            incr logic_cells
            set area_cells [expr {$area_cells + $area}]
            if {[string match *_SL $name]} { incr slvt_cells }
        } else {
            error "cell [$inst getName] of $name has the class $type, which this check does not sort"
        }
    }
    line [format "core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
    line [format "cells %d (%.1f um2), taps and end caps %d (%.1f um2), macros and partitions %.1f um2, fill and decap %d" \
        $logic_cells $area_cells $taps $area_taps $area_macros $fill]

    # utilisation: cells, taps and macros over the core, held high for die cost
    set utilisation_pct [expr {100.0 * ($area_cells + $area_taps + $area_macros) / $core_area}]
    if {$level eq "pve_lane"} {
        if {$utilisation_pct < $target_utilisation_pct} {
            miss [format "utilisation %.1f%%, target %.0f%%" $utilisation_pct $target_utilisation_pct]
        } else {
            line [format "utilisation %.1f%%, target %.0f%%: met" $utilisation_pct $target_utilisation_pct]
        }
    } else {
        line [format "utilisation %.1f%% (no target at this level)" $utilisation_pct]
    }

    # SLVT share of the level's own cells
    if {!$logic_cells} { error "no standard cell in $database" }
    set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
    if {$slvt_pct > $slvt_limit_pct} {
        miss [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt_cells $logic_cells $slvt_pct $slvt_limit_pct]
    } else {
        line [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%: met" $slvt_cells $logic_cells $slvt_pct $slvt_limit_pct]
    }

    # channels: the gap from each partition to the nearest one beside it
    if {$level eq "pve_top"} {
        if {[llength $partitions] != $partition_count} {
            error "[llength $partitions] partitions in $database, the plan has $partition_count"
        }
        set widest 0.0
        foreach inst $partitions {
            set box [$inst getBBox]
            set nearest ""
            foreach other $partitions {
                if {$other eq $inst} continue
                set neighbour [$other getBBox]
                set overlap_x [expr {min([$box xMax], [$neighbour xMax]) - max([$box xMin], [$neighbour xMin])}]
                set overlap_y [expr {min([$box yMax], [$neighbour yMax]) - max([$box yMin], [$neighbour yMin])}]
                if {$overlap_x > 0 && $overlap_y > 0} { error "[$inst getName] and [$other getName] overlap" }
                if {$overlap_x > 0} {
                    set gap [expr {max([$neighbour yMin] - [$box yMax], [$box yMin] - [$neighbour yMax]) / double($dbu)}]
                } elseif {$overlap_y > 0} {
                    set gap [expr {max([$neighbour xMin] - [$box xMax], [$box xMin] - [$neighbour xMax]) / double($dbu)}]
                } else {
                    continue
                }
                if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
            }
            if {$nearest eq ""} { error "[$inst getName] has no partition beside it" }
            line [format "channel beside %s: %.2f um" [$inst getName] $nearest]
            set widest [expr {max($widest, $nearest)}]
        }
        # and from each partition east to the top column, which begins at the
        # nearest macro halo level with it
        foreach inst $partitions {
            set box [$inst getBBox]
            set nearest ""
            foreach blockage [$block getBlockages] {
                set owner [$blockage getInstance]
                if {$owner eq "NULL" || [[$owner getMaster] getName] in $partition_masters} continue
                set area [$blockage getBBox]
                if {[$area xMin] < [$box xMax] || [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
                set gap [expr {([$area xMin] - [$box xMax]) / double($dbu)}]
                if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
            }
            if {$nearest eq ""} { error "no macro of the top column lies east of [$inst getName]" }
            line [format "channel from %s to the top column: %.2f um" [$inst getName] $nearest]
            set widest [expr {max($widest, $nearest)}]
        }
        if {$widest > $channel_limit_um} {
            miss [format "widest channel %.2f um, limit %.0f um" $widest $channel_limit_um]
        } else {
            line [format "widest channel %.2f um, limit %.0f um: met" $widest $channel_limit_um]
        }
    }
} message]} {
    puts "check_targets: $message"
    exit 1
}

line [expr {$misses ? "check_targets: FAIL, $misses targets missed" : "check_targets: PASS"}]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
exit [expr {$misses ? 1 : 0}]
