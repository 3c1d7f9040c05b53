# Floorplan: outline, tracks, macros, halos and pins
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# outline from the synthesized area, macros included
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$area / $utilisation}]
if {[info exists core_height_kept]} {
    # the height is kept and the width takes the area, whole sites up
    set rows [expr {2 * int(round($core_height_kept / $row_height / 2))}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($core_area / $core_height / $site_width - 1e-6))}]
} else {
    set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
    set rows [expr {2 * int(ceil(sqrt($core_area * $aspect) / $row_height / 2))}]
    set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]

# a level built round hardened blocks takes its outline from them
if {[info procs level_outline] ne ""} {
    lassign [level_outline] width height
    set core_width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
    set core_height [expr {2 * ceil($height / $row_height / 2 - 1e-6) * $row_height}]
}
puts "outline: [format %.1f $area] um2 of cells and macros, derived core [format %.3f $core_width] x [format %.3f $core_height] um"
file mkdir $results/reports
set out [open $results/reports/floorplan_outline.txt w]
puts $out "synthesized_area_um2 [format %.3f $area]"
puts $out "derived_core_width_um [format %.3f $core_width]"
puts $out "derived_core_height_um [format %.3f $core_height]"

# The outline was fixed at RTL freeze. A netlist that would now derive a
# larger core is reported, and placed in the frozen one.
if {[info exists frozen_core]} {
    lassign $frozen_core frozen_width frozen_height
    if {$core_width > $frozen_width + 1e-6 || $core_height > $frozen_height + 1e-6} {
        puts "outline: the netlist would derive a larger core than the frozen $frozen_width x $frozen_height um"
    }
    set core_width $frozen_width
    set core_height $frozen_height
}
puts $out "core_width_um [format %.3f $core_width]"
puts $out "core_height_um [format %.3f $core_height]"
close $out
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um, utilisation [format %.4f [expr {$area / ($core_width * $core_height)}]]"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# positions on the site and row grid of the core
proc snap_x {x} {
    global core_x0 site_width
    expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}
}
proc snap_y {y} {
    global core_y0 row_height
    expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}

# A macro's pins on a horizontal layer must lie on that layer's tracks, or the
# router finds no way into them. This moves a macro's y (R0 or MY) down or up to
# the nearest place where they do.
proc track_y {master y direction} {
    global block dbu
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
                set offset [expr {([$box yMin] + [$box yMax]) / 2}]
                set want [expr {round($y * $dbu) + $offset}]
                set best ""
                foreach track [[$block findTrackGrid $layer] getGridY] {
                    if {($direction eq "down" && $track <= $want) || ($direction eq "up" && $track >= $want)} {
                        if {$best eq "" || abs($track - $want) < abs($best - $want)} { set best $track }
                    }
                }
                if {$best eq ""} { error "track_y: no [$layer getName] track $direction from $y um" }
                return [expr {($best - $offset) / double($dbu)}]
            }
        }
    }
    return $y
}

source flow/$level.macros.tcl

# halos as hard placement blockages
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo $macro_halo
    if {[dict exists $block_halos [[$inst getMaster] getName]]} {
        set halo [dict get $block_halos [[$inst getMaster] getName]]
    }
    if {$halo <= 0} continue
    set margin [expr {round($halo * $dbu)}]
    set x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $margin)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $margin)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

source flow/$level.pins.tcl

gate_constraint_matches $::env(SDC)
gate_macros

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
