# Picture of an ECO layout with the added and the spare cells, and the nets
# that the ECO changed, in colour
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source flow/$level.settings.tcl
source flow/eco.settings.tcl

source flow/lefs.tcl
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# added and spare cells
# The new registers keep their names from the RTL, so they are taken from
# the patch report along with the ECO's own cells.
set added {}
set file [open $::env(PATCH_REPORT)]
foreach line [split [read $file] \n] {
    if {[regexp {^added (\S+) } $line -> name]} { dict set added $name 1 }
}
close $file
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $eco_cell_prefix* $name]} { dict set added $name 1 }
    if {[string match $eco_spare_prefix* $name]} { dict set spares $name 1 }
}
dict for {name -} $added {
    if {[$block findInst $name] eq "NULL"} { error "eco picture: $name of the patch report is not in $::env(IN_DEF)" }
}
set changed {}
if {[info exists ::env(NETS)]} {
    set file [open $::env(NETS)]
    foreach name [split [string trim [read $file]] \n] {
        if {[$block findNet $name] ne "NULL"} { lappend changed $name }
    }
    close $file
}
puts "eco picture: [dict size $added] cells added, [dict size $spares] spare cells, [llength $changed] nets changed"

# the die and a band above it for the key
set width 900
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pixel_size [expr {($die_x1 - $die_x0) / ($width - 20)}]
set area [list [expr {$die_x0 - 10 * $pixel_size}] [expr {$die_y0 - 10 * $pixel_size}] \
    [expr {$die_x1 + 10 * $pixel_size}] [expr {$die_y1 + 95 * $pixel_size}]]

# Highlight group 4 draws in red, group 2 in cyan and group 3 in magenta;
# the dots and the key repeat these colours.
set added_group 4
set added_colour red
set spare_group 2
set spare_colour cyan
set net_group 3
set net_colour magenta
set dot_size 10
set key_size 14

# Highlights, labels and display controls act only in the GUI, which runs
# the picture and returns. A cell of the top is a pixel or less at this
# width and its highlight is lost there, so every highlighted cell also gets
# a dot. The spare cells are drawn last to stay visible inside the ECO's.
set picture {
    foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
        gui::set_display_controls Layers/$layer visible false
    }
    gui::set_display_controls Layers/* color #404040
    foreach nets {Signal Clock Power Ground} {
        gui::set_display_controls Nets/$nets visible false
    }
    foreach physical {{Fill cell} Endcap Welltap} {
        gui::set_display_controls "Instances/Physical/$physical" visible false
    }
    gui::set_display_controls {Shape Types/Pins} visible true

    foreach name $changed {
        gui::highlight_net $name $net_group
    }

    foreach {names group colour} [list $added $added_group $added_colour $spares $spare_group $spare_colour] {
        dict for {name -} $names {
            gui::highlight_inst $name $group
            set box [[$block findInst $name] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            add_label -position [list $x $y] -color $colour -size $dot_size \u25cf
        }
    }

    # key
    set line [expr {25 * $pixel_size}]
    add_label -position [list $die_x0 [expr {$die_y1 + 2 * $line}]] -anchor {left center} -color $added_colour \
        -size $key_size "\u25cf [dict size $added] cells added by the ECO"
    add_label -position [list $die_x0 [expr {$die_y1 + $line}]] -anchor {left center} -color $spare_colour \
        -size $key_size "\u25cf [dict size $spares] spare cells"
    if {[llength $changed]} {
        add_label -position [list $die_x0 [expr {$die_y1 + 3 * $line}]] -anchor {left center} -color $net_colour \
            -size $key_size "\u2014 [llength $changed] nets changed by the ECO"
    }

    save_image -area $area -width $width [file normalize $::env(IMAGE)]
}
gui::show $picture false
