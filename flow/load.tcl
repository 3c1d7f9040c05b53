# Technology, libraries, design and constraints for one stage
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source flow/$level.settings.tcl

source flow/lefs.tcl

# Timing corners: the slow one alone unless the stage names others. With one
# corner the libraries are read without a corner name, so that a view written
# from the session holds that corner alone.
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$options [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
        }
    }
    # the SRAMs have a typical view only, read for every corner and derated in the SDC
    foreach macro $macros {
        read_liberty {*}$options $lib_dir/$macro.lib
    }
    foreach block $hard_blocks {
        read_liberty {*}$options $results/../$block/views/${block}_$corner.lib
    }
}

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}

# After the tree the SDC counts port budgets from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
# Long nets are estimated on the layers that the router gives them, where a
# level's settings name these.
if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
}
# The platform gives M8 and M9 no resistance, which stops extraction and drop
# analysis on a mesh there; the values are those of the extraction rules.
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# options of hold repair that the tool's settings may add
set hold_repair_options {}
if {[info exists ::env(PNR_TOOL_SETTINGS)]} {
    source $::env(PNR_TOOL_SETTINGS)
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
