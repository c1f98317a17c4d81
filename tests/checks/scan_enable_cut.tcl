# deliberate test bug: one scan flop of the final partition has its SE tied low, so it breaks its chain in shift
set path build/flow/results/asap7/ec_line/base/6_final.odb
read_db $path
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
  expr { [string match "SDFH*" [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]]
set victim [$block findInst [lindex $flops [expr { [llength $flops] / 2 }]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set net [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $net
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $net
puts "SE of [$victim getName] tied low"
write_db $path
