# a copy of a design whose eg_tlast comes from a flop with no reset that feeds itself,
# so it stays unknown after reset in a four-state simulation
source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]
set db [ord::get_db]

set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] unreset_last]
set loop [odb::dbNet_create $block unreset_last_qn]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
[$flop findITerm D] connect $loop
[$flop findITerm QN] connect $loop

set port [$block findBTerm eg_tlast]
$port disconnect
$port connect $loop

write_db $::env(CPS_OUT)
