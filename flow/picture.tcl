# Picture of a stage's layout, from its DEF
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
read_def $::env(IN_DEF)

save_image -resolution 0.1 [file normalize $::env(IMAGE)]
