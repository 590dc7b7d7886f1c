set block [ord::get_db_block]
set db [ord::get_db]

# spare group of each lane
# The gates and their tie cell are dont_touch with every input tied low. The
# flops stay free, since a dont_touch flop stops the tree builder. They take
# the lane's own gated clock, so that they are clocked and timed.
set spare_gates {
  NAND2x1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R
  AO21x1_ASAP7_75t_R
  OA21x2_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R
  INVx2_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R
}
set spare_flops {
  DFFHQNx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

# lane cells by path, with their clock
set lanes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {\[(\d+)\]\.u_lane\.} [string map {\\ {}} [$inst getName]] -> lane]} continue
  set box [$inst getBBox]
  dict lappend lanes $lane [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict incr lane_clocks($lane) [[$clock getNet] getName]
  }
}
set table_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr table_count
  }
}
if {[dict size $lanes] != $table_count / 2} {
  error "found [dict size $lanes] lanes for $table_count table macros"
}

set report [open $reports/spare_cells.txt w]
puts $report "lane x y cells clock"
dict for {lane points} $lanes {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $lane_clocks($lane)] 0]
  set clock [$block findNet $clock_name]

  set prefix spare_lane${lane}
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm $tie_pin] connect $low
  set cells [list $tie]

  set index 0
  foreach name $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_gate$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr index
  }
  # supplies are joined first, since global_connect leaves dont_touch cells alone
  global_connect
  foreach cell $cells {
    $cell setDoNotTouch 1
  }

  set index 0
  foreach name $spare_flops {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_flop$index]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock
    lappend cells $inst
    incr index
  }

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts $report "$lane [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] [llength $cells] $clock_name"
}
close $report
