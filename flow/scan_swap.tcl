set block [ord::get_db_block]
set db [ord::get_db]

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

# reset synchronizer
# Its seven flops stay plain and out of the chains. rst_n must reach the first
# two, the synchronizing stages, through buffers and inverters alone, and the
# stages that hold reset behind them are found by the module's name.
set synchronizer [dict create]
foreach inst [$block getInsts] {
  if {[is_flop [[$inst getMaster] getName]] && [string match *reset_sync* [$inst getName]]} {
    dict set synchronizer [$inst getName] 1
  }
}
if {[dict size $synchronizer] != 7} {
  error "cps_reset_sync has [dict size $synchronizer] flops, not seven: [dict keys $synchronizer]"
}

set traced [dict create]
set nets [list [[$block findBTerm rst_n] getNet]]
for {set stage 0} {$stage < 2 && [llength $nets] > 0} {incr stage} {
  set next {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_repeater $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[is_flop $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        dict set traced [$inst getName] 1
        set output [$inst findITerm QN]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
if {[dict size $traced] != 2} {
  error "rst_n passes [dict size $traced] flops in its first two register stages, not the two synchronizing flops: [dict keys $traced]"
}
foreach name [dict keys $traced] {
  if {![dict exists $synchronizer $name]} {
    error "$name on the path of rst_n is not a flop of cps_reset_sync"
  }
}

# swap each flop for its scan twin
# SDFH equals DFFHQN with SE low. SE goes to scan_en now and SI to the
# flop's own QN until the chains are stitched, so the function is unchanged
# whatever scan_en does.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_sequential $master_name]} continue
  if {[dict exists $synchronizer [$inst getName]]} continue
  if {[string match SDFH* $master_name]} continue
  if {![regexp {^(\w+)_(ASAP7_75t_\w+)$} $master_name -> base suffix] || ![dict exists $scan_flop_map $base]} {
    lappend plain "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $base]_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
if {[llength $plain] > 0} {
  error "sequential cells without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to SDFH, [dict size $synchronizer] synchronizer flops kept plain"
