# Spare cells for metal-only ECOs, in clusters on a grid over the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cluster mix: name, master, count and the level that its inputs are tied to.
# Each gate is tied where it leaks least at TT (NAND-type low, NOR-type high,
# by the stack effect). ASAP7 has no MUX2 in any flavour, so the mux is an
# AO22 with one of the cluster's inverters on its select. The flop's clock is
# tied low with its other inputs, so that it needs no clock tree; an ECO that
# uses it connects the clock from a leaf net of the tree.
set spare_mix {
    inv   INVx2_ASAP7_75t_R    2 high
    buf   BUFx2_ASAP7_75t_R    1 low
    nand2 NAND2x1_ASAP7_75t_R  2 low
    nor2  NOR2x1_ASAP7_75t_R   2 high
    aoi21 AOI21x1_ASAP7_75t_R  1 high
    oai21 OAI21x1_ASAP7_75t_R  1 low
    ao22  AO22x1_ASAP7_75t_R   1 high
    xor2  XOR2x1_ASAP7_75t_R   1 high
    flop  SDFHx1_ASAP7_75t_R   1 low
}
set spare_ties {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}

# farthest that legalisation may take a spare from its grid point, in um
set spare_reach 6.0

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: $name is not in the libraries" }
    return $master
}

proc spare_covered {boxes x y} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# grid centred on the core
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set grid_columns [expr {int(ceil([$core dx] / double($pitch)))}]
set grid_rows [expr {int(ceil([$core dy] / double($pitch)))}]
set grid_x [expr {[$core xMin] + ([$core dx] - ($grid_columns - 1) * $pitch) / 2}]
set grid_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]

# Macros and every placement blockage (halos, the top's channels) take no
# cluster, nor does a point off the rows.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keepouts [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
set row_boxes [lmap row [$block getRows] {$row getBBox}]

# The placed cells hold their places while the spares are legalised. They
# still overlap after global placement, and the placement repair legalises
# them round the spares.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# one cluster a free grid point, every cell dropped on the point
set clusters {}
set spares {}
set skipped {}
for {set column 0} {$column < $grid_columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set x [expr {$grid_x + $column * $pitch}]
        set y [expr {$grid_y + $row * $pitch}]
        if {[spare_covered $keepouts $x $y] || ![spare_covered $row_boxes $x $y]} {
            lappend skipped "$column,$row"
            continue
        }
        set prefix spare_${column}_$row
        lappend clusters $prefix $x $y
        set tie_nets {}
        dict for {tie master_name} $spare_ties {
            set net [odb::dbNet_create $block ${prefix}_$tie]
            set inst [odb::dbInst_create $block [spare_master $master_name] ${prefix}_tie$tie]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            dict set tie_nets $tie $net
            lappend spares $inst $x $y
        }
        foreach {name master_name count tie} $spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [spare_master $master_name] ${prefix}_${name}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $tie] }
                }
                lappend spares $inst $x $y
            }
        }
    }
}
foreach {inst x y} $spares {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Spares stay on their grid when later legalisation places new logic round
# them. Flops get no dont_touch, which would stop the clock tree builder.
set farthest 0
foreach {inst x y} $spares {
    lassign [$inst getLocation] spare_x spare_y
    set farthest [expr {max($farthest, abs($spare_x - $x) + abs($spare_y - $y))}]
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# cluster list for ECO work
file mkdir $results/reports
set report [open $results/reports/spares.rpt w]
puts $report "spare clusters of $level on a grid of $spare_pitch um"
puts $report [format "%-16s %10s %10s" cluster x_um y_um]
foreach {prefix x y} $clusters {
    puts $report [format "%-16s %10.3f %10.3f" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

puts "spares: [expr {[llength $clusters] / 3}] clusters, [expr {[llength $spares] / 3}] cells; grid points under macros, blockages or off the rows: [join $skipped { }]"
puts "spares: farthest [format %.2f [expr {$farthest / double($dbu)}]] um from its grid point"
if {$farthest > $spare_reach * $dbu} {
    error "spares: a spare lies [format %.2f [expr {$farthest / double($dbu)}]] um from its grid point, beyond $spare_reach um"
}
