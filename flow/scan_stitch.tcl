set block [ord::get_db_block]

# Every chain shares the one clk root, and in shift the clock gates pass every
# edge (their SE is scan_en). A hop between two clock branches gets little or
# no common-path credit, so it costs hold buffers (about 1.5 a hop against 0.1
# inside a branch, run r4 record). Each chain therefore takes the flops of its
# strip branch by branch. No lockup latches are inserted.

# slices of a list sorted on one coordinate, equal in count to within one
proc split_even {items parts} {
  set count [llength $items]
  set slices {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend slices [lrange $items $first $last]
  }
  return $slices
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

# chain order
# Chain i takes the i-th strip of the die from the west, with as many flops
# as every other strip. Inside it the flops of each clock branch form one run,
# which snakes down and up an even number of columns of about 250 flops.
set chains {}
foreach strip [split_even [lsort -integer -index 1 $flops] $scan_chains] {
  set branches [dict create]
  foreach flop $strip {
    dict lappend branches [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
  }
  set order {}
  foreach branch [lsort [dict keys $branches]] {
    set members [dict get $branches $branch]
    set columns [expr {2 * max(1, ([llength $members] + 250) / 500)}]
    set column 0
    foreach part [split_even [lsort -integer -index 1 $members] $columns] {
      if {$column % 2 == 0} {
        set part [lsort -integer -decreasing -index 2 $part]
      } else {
        set part [lsort -integer -index 2 $part]
      }
      foreach flop $part {
        lappend order [lindex $flop 0]
      }
      incr column
    }
  }
  lappend chains $order
}

# stitch
set report [open $reports/scan_chains.txt w]
puts $report "chain flops branches crossings first last"
set chain 0
foreach order $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains [dict create]
  set crossings 0
  set previous ""
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
    set branch [[[$flop findITerm CLK] getNet] getName]
    dict set domains $branch 1
    if {$previous ne "" && $branch ne $previous} {
      incr crossings
    }
    set previous $branch
  }

  # The port leaves the tie-off that held it low in the netlist. After
  # remove_buffers that can be a tie net shared with other constant pins.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$port getName]} {
      # a net left with the port's name would merge with the port in the written netlist
      $old rename scan_tie_$chain
    }
  }

  puts $report "$chain [llength $order] [dict size $domains] $crossings [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr chain
}
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
