# Picture of a stage's layout, from its DEF: macros, halos, placed cells and
# pins, with the wiring and the supply mesh above M4 hidden
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source flow/$level.settings.tcl

source flow/lefs.tcl
read_def $::env(IN_DEF)

set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach nets {Signal Clock Power Ground} {
    lappend options -display_option [list Nets/$nets false]
}
lappend options -display_option {{Shape Types/Pins} true}
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options [file normalize $::env(IMAGE)]
