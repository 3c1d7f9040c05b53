# GDS of a level from its final database: the platform's layer map, cells kept
# as instances of their library layouts. SRAM macros and hardened blocks have no
# layout here; a block's own GDS is merged in afterwards.
source flow/load.tcl
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
write_gds -tech $platform/KLayout/asap7.lyt -cells $gds_files \
    -allow_empty [join [concat {fakeram.*} $hard_blocks] |] $::env(OUT_GDS)
