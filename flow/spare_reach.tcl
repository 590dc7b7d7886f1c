set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare groups by name, at the mean of their cells' centres
set group_sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[dict exists $group_sums $group]} {
    lassign [dict get $group_sums $group] sum_x sum_y count
    dict set group_sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  } else {
    dict set group_sums $group [list $x $y 1]
  }
}
if {[dict size $group_sums] == 0} {
  error "no spare groups in the database"
}
set groups {}
set spare_cells 0
dict for {group sums} $group_sums {
  lassign $sums sum_x sum_y count
  lappend groups [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  incr spare_cells $count
}

# distance from each lane, builder and egress register to its nearest group
set spare_rule 20.0
set worst 0.0
set worst_register ""
set registers 0
set beyond 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {![regexp {\.u_lane\.|\.u_builder\.|^u_egress\.} [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach group $groups {
    lassign $group name group_x group_y
    set nearest [expr {min($nearest, abs($group_x - $x) + abs($group_y - $y))}]
  }
  set nearest [expr {$nearest / $dbu}]
  incr registers
  if {$nearest > $spare_rule} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}

set report [open $reports/spare_reach.txt w]
puts $report "spare groups            [llength $groups]"
puts $report "spare cells             $spare_cells"
puts $report "registers reached       $registers"
puts $report "worst distance um       [format %.2f $worst] ($worst_register)"
puts $report "beyond $spare_rule um          $beyond"
close $report
