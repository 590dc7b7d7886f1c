# a copy of a design with two of every five standard cells swapped to their SLVT twin
source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  incr index
  if {$index % 5 >= 2} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(CPS_OUT)
