source flow/settings.tcl

set corner $::env(CPS_CORNER)
foreach lib $corner_liberty($corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $::env(CPS_SPEF)

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# writers of a clock pin's inputs through logic, the regfile split by side as in the tree stage
proc macro_inputs {iterm} {
  set inst [$iterm getInst]
  set clocks 0
  foreach other [$inst getITerms] {
    if {[[$other getMTerm] getSigType] eq "CLOCK"} {
      incr clocks
    }
  }
  set side [string index [[$iterm getMTerm] getName] 0]
  set inputs {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getSigType] ne "SIGNAL" || [$input getNet] eq "NULL"} continue
    if {$clocks > 1 && [string index [[$input getMTerm] getName] 0] ne $side} continue
    lappend inputs $input
  }
  return $inputs
}

proc writers {inputs} {
  set work [lmap input $inputs {$input getNet}]
  set seen [dict create]
  set found {}
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[dict exists $seen [$cell getName]]} continue
      dict set seen [$cell getName] 1
      if {[is_flop [[$cell getMaster] getName]]} {
        lappend found $cell
      } elseif {![[$cell getMaster] isBlock]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

set out [open $::env(CPS_OUT) w]
puts $out "corner $corner"
puts $out [format "%-58s %8s %8s %7s %9s %9s %8s %8s %8s" pin late early writers mean_late min_early offset hold setup]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set clock_pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set inputs [macro_inputs $iterm]
    set lates {}
    set earlies {}
    foreach writer [writers $inputs] {
      set pin [get_pins "[$writer getName]/CLK"]
      lappend lates [get_property $pin arrival_max_rise]
      lappend earlies [get_property $pin arrival_min_rise]
    }
    set count [llength $lates]
    if {$count == 0} {
      error "no writers found for [$inst getName]"
    }
    set mean_late [expr {[tcl::mathop::+ {*}$lates] / $count}]
    set hold Inf
    set setup Inf
    foreach input $inputs {
      set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    puts $out [format "%-58s %8.1f %8.1f %7d %9.1f %9.1f %8.1f %8.1f %8.1f" [string map {\\ {}} [get_full_name $clock_pin]] \
      $late $early $count $mean_late [tcl::mathfunc::min {*}$earlies] [expr {$mean_late - $late}] $hold $setup]
  }
}
close $out
