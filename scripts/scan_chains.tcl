source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]
set out $::env(CPS_OUT)

proc is_scan_flop {master_name} {
  return [regexp {^SDF} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# scan inputs and scan_out ports that a net reaches through repeaters, each with its parity
proc chain_sinks {net parity} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_scan_flop $master_name]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst $parity]
      }
    } elseif {[is_repeater $master_name]} {
      set next_parity [expr {$parity ^ [is_inverter $master_name]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] $next_parity]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend sinks [list port $index $parity]
    }
  }
  return $sinks
}

# walk each chain from scan_in to scan_out
set failures {}
set lengths {}
set on_chain [dict create]
set table [open $out/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} {
    lappend failures "scan_in\[$chain\] is not connected"
    continue
  }
  set length 0
  set parity 0
  set last "scan_in\[$chain\]"
  while 1 {
    set sinks [chain_sinks $net $parity]
    if {[llength $sinks] == 0} {
      lappend failures "chain $chain ends at $last after $length flops, short of scan_out\[$chain\]"
      set length -1
      break
    }
    if {[llength $sinks] > 1} {
      lappend failures "chain $chain forks at $last after $length flops, into [llength $sinks] scan inputs or ports"
      set length -1
      break
    }
    lassign [lindex $sinks 0] kind object parity
    if {$kind eq "port"} {
      if {$object != $chain} {
        lappend failures "chain $chain ends at scan_out\[$object\]"
        set length -1
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend failures "chain $chain: $name is reached twice"
      set length -1
      break
    }
    dict set on_chain $name $chain
    incr length
    set parity [expr {$parity ^ 1}]
    set last $name
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend failures "chain $chain: QN of $name is not connected"
      set length -1
      break
    }
  }
  if {$length > 0} {
    lappend lengths $length
    puts $table "$chain $length $parity"
    puts [format "scan_shift_sim: chain %d  %5d flops  %s" $chain $length [expr {$parity ? "inverting" : "non-inverting"}]]
  }
}
close $table

# flops left out of every chain
set scan_flops 0
set plain_flops 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_scan_flop $master_name]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend left_out [$inst getName]
    }
  } elseif {[regexp {^DFF} $master_name]} {
    incr plain_flops
  }
}
puts "scan_shift_sim: $scan_flops scan flops, [dict size $on_chain] on the chains, $plain_flops plain flops"
if {[llength $left_out] > 0} {
  lappend failures "[llength $left_out] scan flops on no chain, such as [join [lrange $left_out 0 2] {, }]"
}

# balance, as the longest chain over the shortest
if {[llength $lengths] == $scan_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts [format "scan_shift_sim: chains of %d to %d flops, the longest %.2f%% over the shortest (limit 5%%)" $shortest $longest $spread]
  if {$spread > 5.0} {
    lappend failures [format "chains are not balanced within 5%%: %.2f%%" $spread]
  }
}

foreach failure $failures {
  puts "scan_shift_sim: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}

write_verilog -remove_cells [physical_masters] $out/netlist.v
