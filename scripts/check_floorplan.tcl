source [file join [file dirname [info script]] .. flow settings.tcl]

set placed_path $::env(CPS_IN)
set floorplan_path [file join [file dirname [file dirname $placed_path]] floorplan cps.odb]
set reports $::env(CPS_REPORTS)
file mkdir $reports

read_db $placed_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
set lines {}
proc judge {name passed text} {
  global failures lines
  if {!$passed} {
    incr failures
  }
  lappend lines "[expr {$passed ? "pass" : "FAIL"}] $name: $text"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# utilization at the floorplan
# Taps are left out, as when the floorplan was sized from the netlist.
set target_utilization 0.54
if {![file exists $floorplan_path]} {
  judge utilization 0 "no floorplan database at $floorplan_path"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  set used 0.0
  foreach inst [$floorplan getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      set used [expr {$used + [area_of [$inst getMaster]]}]
    }
  }
  set core [$floorplan getCoreArea]
  set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
  judge utilization [expr {$utilization <= $target_utilization + 0.001 && $utilization >= $target_utilization - 0.02}] \
    "[format %.2f [expr {100 * $utilization}]]% of the core at the floorplan, target 54%"
}

# outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge aspect [expr {abs($aspect - 2.0) < 0.005}] "die [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um, [format %.4f $aspect]:1"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
set tables 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr tables
  }
}
judge macros [expr {$tables >= 12 && [llength $macros] == $tables + 3 && [llength $wrong] == 0}] \
  "[llength $macros] macros for [expr {$tables / 2}] lanes, all fixed in R0 or MY[expr {[llength $wrong] ? ", not: [lrange $wrong 0 3]" : ""}]"

# keep-outs
# The pin edge of each macro is its west edge in R0 and its east edge in MY.
set pin_halo 5.0
set edge_halo 2.0
set slack 0.02
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0" ? $pin_halo : $edge_halo}]
  set east [expr {[$inst getOrient] eq "MY" ? $pin_halo : $edge_halo}]
  set x0 [expr {[microns [$box xMin]] - $west + $slack}]
  set x1 [expr {[microns [$box xMax]] + $east - $slack}]
  set y0 [expr {[microns [$box yMin]] - $edge_halo + $slack}]
  set y1 [expr {[microns [$box yMax]] + $edge_halo - $slack}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMin]] < $x1 && [microns [$row_box xMax]] > $x0 && [microns [$row_box yMin]] < $y1 && [microns [$row_box yMax]] > $y0} {
      lappend intruders "row [$row getName] by [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] && [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
      lappend intruders "[$inst getName] on [$macro getName]"
    }
  }
}
judge keep-outs [expr {[llength $intruders] == 0}] \
  "no row within 5 um of a pin edge or 2 um of another macro edge[expr {[llength $intruders] ? ", but: [lrange $intruders 0 3]" : ""}]"

# pin sides and layers
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  switch -regexp $name {
    {^in_} { set side west }
    {^eg_} { set side east }
    {^(sym_|clk$|rst_n$)} { set side south }
    {^scan_} { set side north }
    default { set side none }
  }
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        lappend found [list west $layer]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend found [list east $layer]
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend found [list south $layer]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend found [list north $layer]
      } else {
        lappend found [list inside $layer]
      }
    }
  }
  set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {[llength $found] != 1 || [lindex $found 0] ne [list $side $layer]} {
    lappend misplaced "$name at $found, not $side on $layer"
  }
}
judge pins [expr {[llength $misplaced] == 0}] \
  "in_* west, eg_* east, sym_* clk rst_n south, scan_* north[expr {[llength $misplaced] ? ", but: [lrange $misplaced 0 3]" : ""}]"

# routing layers
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set layers_right [expr {[level $signal_layer_top] <= [level M7] && [level $clock_layer_top] <= [level M7] && $power_layers eq {M8 M9}}]
set supply_pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
set stray_stripes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in $power_layers} continue
      set over_macro 0
      foreach macro $macros {
        set box [$macro getBBox]
        set reach [expr {round(0.1 * $dbu)}]
        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
          set over_macro 1
          break
        }
      }
      if {!$over_macro} {
        incr stray_stripes
      }
    }
  }
}
judge layers [expr {$layers_right && $supply_pins eq {M9} && $stray_stripes == 0}] \
  "signals $signal_layer_bottom to $signal_layer_top, clock $clock_layer_bottom to $clock_layer_top, straps on $power_layers and over SRAMs, supply pins on $supply_pins, $stray_stripes straps elsewhere"

# scan chains
# Each chain is traced back from its scan_out, through any buffer or inverter
# that repair put on it, from SI to the QN that drives it, up to its scan_in.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return [list cell [$inst getName]]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none ""]
}

set lengths {}
set chain_errors {}
set in_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [source_of $net] kind source
    if {$kind ne "flop" || [dict exists $in_chain [$source getName]]} {
      break
    }
    dict set in_chain [$source getName] $chain
    incr length
    set net [[$source findITerm SI] getNet]
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    lappend chain_errors "chain $chain starts at $kind $source"
  }
  lappend lengths $length
}
set unchained 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && ![dict exists $in_chain [$inst getName]]} {
    incr unchained
  }
  if {[string match *reset_sync* [$inst getName]] && [dict exists $in_chain [$inst getName]]} {
    incr synchronizers
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
judge chains [expr {[llength $chain_errors] == 0 && $unchained == 0 && $synchronizers == 0 && $spread <= 0.05}] \
  "$scan_chains chains of $shortest to $longest flops ([format %.2f [expr {100 * $spread}]]% apart), $unchained scan flops outside, $synchronizers synchronizer flops inside[expr {[llength $chain_errors] ? ", [lrange $chain_errors 0 3]" : ""}]"

set report [open $reports/check_floorplan.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
puts $report "[expr {[llength $lines] - $failures}] passed, $failures failed"
close $report
puts "[expr {[llength $lines] - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
