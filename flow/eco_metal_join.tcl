# Wires of the metal-only route put into the patched database
source flow/load.tcl
source flow/eco.settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set listed {}
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set name [string trim $name]
    if {$name ne ""} { dict set listed $name 1 }
}
close $file

# Each record holds a net's wire codes as the scratch route decoded them. A
# whole net gets a new wire, and a branch is appended to the net's own.
proc encode {net codes append} {
    global block tech
    set encoder [odb::dbWireEncoder]
    if {$append} {
        $encoder append [$net getWire]
    } else {
        $encoder begin [odb::dbWire_create $net]
    }
    set ids {}
    foreach code $codes {
        switch [lindex $code 0] {
            path - junction {
                if {[lindex $code 0] eq "path"} {
                    lassign $code - layer_name type rule_name
                } else {
                    lassign $code - junction type rule_name layer_name
                }
                set layer [$tech findLayer $layer_name]
                set rule {}
                if {$rule_name ne ""} {
                    set ndr [$block findNonDefaultRule $rule_name]
                    if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule $rule_name] }
                    set rule [list [$ndr getLayerRule $layer]]
                }
                if {[lindex $code 0] eq "path"} {
                    $encoder newPath $layer $type {*}$rule
                } else {
                    $encoder newPath [dict get $ids $junction] $type {*}$rule
                }
            }
            point {
                lassign $code - id x y extension
                # with three numbers the encoder takes the third for an extension
                if {$extension eq ""} {
                    dict set ids $id [$encoder addPoint $x $y]
                } else {
                    dict set ids $id [$encoder addPoint $x $y $extension 0]
                }
            }
            via {
                lassign $code - id name
                set via [$block findVia $name]
                if {$via eq "NULL"} { error "metal join: no via $name in the database" }
                dict set ids $id [$encoder addVia $via]
            }
            techvia {
                lassign $code - id name
                set via [$tech findVia $name]
                if {$via eq "NULL"} { error "metal join: no via $name in the technology" }
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $code 1 4]
            }
        }
    }
    $encoder end
}

set file [open $::env(ECO_WIRES)]
set records [split [string trim [read $file]] \n]
close $file
set done {}
foreach record $records {
    lassign $record kind name codes
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $listed $name]} { error "metal join: $name is not a listed net of the database" }
    if {$kind eq "whole"} {
        # a net that the route took whole again, for want of an anchor
        if {[$net getWire] ne "NULL"} {
            puts "metal join: $name is routed whole, its old wire goes"
            odb::dbWire_destroy [$net getWire]
        }
        encode $net $codes 0
    } else {
        if {[$net getWire] eq "NULL"} { error "metal join: $name has no wire to branch from" }
        encode $net $codes 1
    }
    dict set done $name $kind
}
foreach name [dict keys $listed] {
    if {![dict exists $done $name]} { error "metal join: the route left no wire for $name" }
}

# every net with pins to join has a wire
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { error "metal join: nets without a wire: [join [lrange $open_nets 0 19] {, }]" }

set branches [llength [lsearch -all [dict values $done] branch]]
puts "metal join: [dict size $done] nets, $branches of them branches on their own wires"

# A branch that stopped short of its net's wire would be an open that the
# router's rule check does not see, so the wiring is traced as well.
if {[info exists ::env(PNR_TOOL_ECO_SETTINGS)]} {
    source $::env(PNR_TOOL_ECO_SETTINGS)
}
if {[info commands wiring_faults] eq ""} { error "metal join: no trace of the wiring is defined for this tool" }
set faults [wiring_faults]
puts "metal join: wiring faults $faults"
if {$faults} { error "metal join: $faults faults of the wiring" }

drt::check_drc -output_file $results/reports/eco_metal_check.rpt
set violations [regexp -all -line {^violation type} [exec cat $results/reports/eco_metal_check.rpt]]
puts "metal join: router violations $violations"
if {$violations} { error "metal join: $violations router violations, see $results/reports/eco_metal_check.rpt" }

write_db $results/14_metal_route.odb
write_def $results/14_metal_route.def
