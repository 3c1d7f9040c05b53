# A copy of a level's layout that misses the targets of check_targets.tcl, as its bad input
# Run in the layout tool with LEVEL, IN_DB and OUT_DB set: a third of the cells
# become SLVT, the lane's core grows by a quarter in height, and the top's last
# lane moves 6 um south.
set level $::env(LEVEL)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    if {[incr count] % 3} continue
    set slvt [$db findMaster ${stem}SL]
    if {$slvt eq "NULL"} continue
    $inst swapMaster $slvt
    incr swapped
}
puts "bad_targets: $swapped cells now SLVT"

if {$level eq "pve_lane"} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set grow [expr {[$core dy] / 4}]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $grow}]]
    $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $grow}]]
    puts "bad_targets: core [expr {$grow / double($dbu)}] um taller"
} else {
    set lane [$block findInst u_lane3]
    if {$lane eq "NULL"} { error "bad_targets: no u_lane3" }
    $lane setPlacementStatus PLACED
    lassign [$lane getLocation] x y
    $lane setLocation $x [expr {$y - 6 * $dbu}]
    puts "bad_targets: u_lane3 6 um south"
}

write_db $::env(OUT_DB)
