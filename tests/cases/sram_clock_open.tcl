# a copy of a post-CTS database with the clock pin of one SRAM left open
source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    puts "clock pin of [$inst getName] left open"
    break
  }
}

write_db $::env(CPS_OUT)
