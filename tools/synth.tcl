# Synthesis of one level
lassign $argv top file_list sdc out_dir
set black_boxes [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner, standard cells first, macros last
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan flops and clock gates come in later by hand.
# Registers and clock gates stay out of SLVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_*
    SDF* ICG*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}

# registers as the RTL names them, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A second run keeps the unit modules as groups of cells, for the counts per
# unit. Its netlist serves only the count: SDC names inside kept modules take
# '/' there, while the flow's flat netlist names them with '.'.
set counting [expr {[info exists ::env(SYNTH_COUNTS)] && $::env(SYNTH_COUNTS)}]
if {$counting} {
    set_keep_hierarchy -all -across
}

set files {}
set list_in [open $file_list]
foreach line [split [read $list_in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $list_in

set rtl_options [list -top $top]
foreach box $black_boxes {
    lappend rtl_options -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl {*}$rtl_options {*}$files

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
if {$counting} {
    synthesize -effort $::env(SYNTH_EFFORT)
} else {
    file delete -force $out_dir/stages
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
}

if {$counting} {
    write_netlist $out_dir/synth_hier.v
} else {
    report_results > $out_dir/results.rpt
    report_cell_usage > $out_dir/cell_usage.rpt
    report_checks -path_count 20 > $out_dir/checks.rpt
    report_estimate > $out_dir/estimate.rpt
    write_netlist $out_dir/synth.v
}
