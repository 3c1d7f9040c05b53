# Hand-off views of a level at one corner, from its final database
source flow/load.tcl
set corner [lindex $corners 0]
set out $::env(OUT_DIR)
file mkdir $out

# Functional mode as the SDC holds it, without port drivers: the design that
# places the level drives the pins itself. One corner a session, or the view
# would take the slow corner's clock to output.
read_spef $results/11_finish_$corner.spef
set lib $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib

# The model's area is that of its cells. The design that places the level
# counts the outline, so the cell's area is set to the die's.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [format %.3f [expr {[$die dx] * double([$die dy]) / $units / $units}]]
set file [open $lib]
set text [read $file]
close $file
if {![regsub {(\n *area : )[0-9.]+;} $text "\\1$die_area;" text]} {
    error "views: no area in $lib"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

# netlist and abstract, once
if {$corner eq "slow"} {
    # taps and fillers have no Liberty view and no pins
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![$master isBlock] && [get_lib_cells -quiet */$name] eq ""} {
                lappend physical_only $name
            }
        }
    }
    puts "netlist: [llength $physical_only] masters without a Liberty view left out"
    write_verilog -remove_cells $physical_only $out/$level.v

    set ::env(OUT_LEF) $out/$level.lef
    source flow/abstract_lef.tcl
}
