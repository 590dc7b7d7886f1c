read_db $::env(CPS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines $rule
  puts [join $lines \n]
  puts ""
}

# signal pins by edge
set edges {west {} east {} south {} north {}}
set shapes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    error "port [$bterm getName] is not on the die edge"
  }
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit ""
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend edges $edge [list $bus $bit $along $layer $direction]
  dict set shapes [format "%.3f x %.3f" [microns [$box getDX]] [microns [$box getDY]]] 1
}

# A bus is split where its step along the edge grows past four times its
# smallest step, so the two halves of the ingress beat show as two rows.
foreach edge {west east south north} {
  set buses [dict create]
  foreach pin [lsort -integer -index 2 [dict get $edges $edge]] {
    dict lappend buses [lindex $pin 0] $pin
  }
  set runs {}
  dict for {bus pins} $buses {
    set steps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
      lappend steps [expr {[lindex $pins $index 2] - [lindex $pins [expr {$index - 1}] 2]}]
    }
    set smallest [expr {[llength $steps] ? [tcl::mathfunc::min {*}$steps] : 0}]
    set run [list [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] step $steps {
      if {$step > 4 * $smallest} {
        lappend runs $run
        set run {}
      }
      lappend run $pin
    }
    lappend runs $run
  }

  set rows {}
  foreach run [lsort -command {apply {{a b} {expr {[lindex $a 0 2] - [lindex $b 0 2]}}}} $runs] {
    lassign [lindex $run 0] bus first_bit from layer direction
    lassign [lindex $run end] last_bus last_bit to
    if {$first_bit eq ""} {
      set pins $bus
    } elseif {[llength $run] == 1} {
      set pins "$bus\[$first_bit\]"
    } else {
      set pins "$bus\[$first_bit:$last_bit\]"
    }
    set steps {}
    for {set index 1} {$index < [llength $run]} {incr index} {
      lappend steps [expr {[lindex $run $index 2] - [lindex $run [expr {$index - 1}] 2]}]
    }
    if {[llength $steps] == 0} {
      set pitch ""
    } elseif {[tcl::mathfunc::max {*}$steps] == [tcl::mathfunc::min {*}$steps]} {
      set pitch [format %.3f [microns [lindex $steps 0]]]
    } else {
      set pitch "[format %.3f [microns [tcl::mathfunc::min {*}$steps]]] to [format %.3f [microns [tcl::mathfunc::max {*}$steps]]]"
    }
    set span [format %.3f [microns $from]]
    if {[llength $run] > 1} {
      append span " to [format %.3f [microns $to]]"
    }
    lappend rows [list $pins [llength $run] $direction $layer $span $pitch]
  }
  puts "$edge edge"
  puts ""
  table {Pins Count Direction Layer {Centre (um)} {Pitch (um)}} $rows
}
puts "signal pin shapes (um): [join [dict keys $shapes] {, }]"
puts ""

# supply straps
set straps {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
}
set straps [lsort -integer -index 1 $straps]
set rows {}
set pair 0
set previous ""
for {set index 0} {$index < [llength $straps]} {incr index 2} {
  lassign [lindex $straps $index] first_net first_low first_high bottom top layer
  lassign [lindex $straps [expr {$index + 1}]] second_net second_low second_high
  if {$first_net eq $second_net} {
    error "straps at [microns $first_low] and [microns $second_low] um are both $first_net"
  }
  set centre [expr {($first_low + $second_high) / 2.0}]
  set gap ""
  if {$previous ne ""} {
    set gap [format %.2f [microns [expr {$centre - $previous}]]]
  }
  lappend rows [list $pair $layer \
    "$first_net [format %.3f [microns $first_low]] to [format %.3f [microns $first_high]]" \
    "$second_net [format %.3f [microns $second_low]] to [format %.3f [microns $second_high]]" \
    [format %.2f [microns $centre]] $gap]
  set previous $centre
  incr pair
}
puts "supply straps"
puts ""
table {Pair Layer {West strap, x (um)} {East strap, x (um)} {Centre (um)} {From previous (um)}} $rows

set bottoms [lsort -integer -unique [lmap strap $straps {lindex $strap 3}]]
set tops [lsort -integer -unique [lmap strap $straps {lindex $strap 4}]]
set widths [lsort -integer -unique [lmap strap $straps {expr {[lindex $strap 2] - [lindex $strap 1]}}]]
puts "strap width (um): [join [lmap width $widths {format %.3f [microns $width]}] {, }]"
puts "strap ends, y (um): [format %.3f [microns [lindex $bottoms 0]]] to [format %.3f [microns [lindex $bottoms end]]] at the south,\
  [format %.3f [microns [lindex $tops 0]]] to [format %.3f [microns [lindex $tops end]]] at the north"
