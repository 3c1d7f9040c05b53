# Scan flops in place of plain ones: DFFHQN becomes SDFH of the same strength and Vt.
# SDFH has QN only, like DFFHQN, so the function stays and chains invert at every
# stage. Synchroniser stages keep their plain flops and join no chain.
source flow/load.tcl
set block [ord::get_db_block]

set enable_term [$block findBTerm scan_en]
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_term connect $enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> strength vt]} continue
    if {[regexp {\.stage[12]\M} $name]} {
        incr kept
        continue
    }
    set master [[ord::get_db] findMaster SDFHx${strength}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan swap: $swapped flops now SDFH, $kept synchroniser stages left plain"

write_db $results/2_scan_swap.odb
write_def $results/2_scan_swap.def
