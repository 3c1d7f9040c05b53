# Constraints of one mode, written flat against the final layout's clock tree
source flow/load.tcl
write_sdc -digits 4 $::env(OUT_SDC)
