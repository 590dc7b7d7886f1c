# a copy of a design in which one clock gate's test enable is tied low, so its flops
# stop shifting while the chains still trace
source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
set gate [$block findInst [lindex [lsort $gates] 0]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] test_enable_tie]
set low [odb::dbNet_create $block test_enable_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "test enable of [$gate getName] tied low"

write_db $::env(CPS_OUT)
