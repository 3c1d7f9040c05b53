# Technology, libraries, design and constraints for one stage
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source flow/$level.settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach block $hard_blocks {
    read_lef $results/../$block/views/$block.lef
}

# slow corner
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
foreach block $hard_blocks {
    read_liberty $results/../$block/views/${block}_slow.lib
}

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}

read_sdc $::env(SDC)
source $platform/setRC.tcl

if {[info exists ::env(PNR_TOOL_SETTINGS)]} {
    source $::env(PNR_TOOL_SETTINGS)
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
