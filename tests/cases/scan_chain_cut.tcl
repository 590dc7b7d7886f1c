# a copy of a stitched design with one scan input left open mid-chain
source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]

set stitched {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne [[$inst findITerm QN] getNet]} {
    lappend stitched [$inst getName]
  }
}
set victim [lindex [lsort $stitched] [expr {[llength $stitched] / 2}]]
[[$block findInst $victim] findITerm SI] disconnect
puts "scan input of $victim left open"

write_db $::env(CPS_OUT)
