# Congestion of a placed database: the first pass of global routing alone, with
# no rip-up rounds, and its overflowing gcell edges counted per 20 um tile.
# Nothing is saved.
source flow/load.tcl
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report $results/reports/congestion_first_pass.rpt
file delete -force $report
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $report -verbose

# overflow per tile, one row per tile row from north to south
set tile 20.0
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $tile))}]
set rows [expr {int(ceil([$die yMax] / double($dbu) / $tile))}]
array set overflow {}
set edges 0
if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {(?:overflow|congestion):(\d+)} $line -> short]} {
            set amount $short
        } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
            set key "[expr {int($x / $tile)}],[expr {int($y / $tile)}]"
            if {![info exists overflow($key)]} {
                set overflow($key) 0
            }
            incr overflow($key) $amount
            incr edges
        }
    }
    close $channel
}
puts "congestion map: overflowing gcell edges $edges, tracks short per ${tile} um tile (x from west, rows from north)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f |" [expr {$row * $tile}]]
    for {set column 0} {$column < $columns} {incr column} {
        set amount [expr {[info exists overflow($column,$row)] ? $overflow($column,$row) : 0}]
        append line [format "%4s" [expr {$amount ? $amount : "."}]]
    }
    puts $line
}
