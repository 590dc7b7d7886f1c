# a copy of a design in which every clock gate's test enable is tied high, so no
# gated clock stops when the block is idle
source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] test_enable_tie]
set high [odb::dbNet_create $block test_enable_high]
[$tie findITerm H] connect $high
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $high
    lappend gates $inst
  }
}

# the tie sits on the first gate, which is close enough for parasitics
set first [lindex $gates 0]
if {[$first isPlaced]} {
  $tie setLocation {*}[$first getLocation]
  $tie setPlacementStatus PLACED
}
puts "test enable of [llength $gates] clock gates tied high"

write_db $::env(CPS_OUT)
