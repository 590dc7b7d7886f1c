# cells within 1.5 um of the given cells in their row or in the rows beside
# them, and the signal nets of those cells
proc neighbour_nets {insts} {
  global dbu
  set block [ord::get_db_block]
  set bin_size [expr {5 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]" $inst
  }
  set reach_x [expr {round(1.5 * $dbu)}]
  set reach_y [expr {round(0.3 * $dbu)}]
  set cells [dict create]
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set bin_x [expr {$x0 / $bin_size - 1}]} {$bin_x <= $x1 / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y0 / $bin_size - 1}]} {$bin_y <= $y1 / $bin_size} {incr bin_y} {
        if {![dict exists $bins $bin_x,$bin_y]} continue
        foreach other [dict get $bins $bin_x,$bin_y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          dict set cells [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [list $cells $nets]
}
