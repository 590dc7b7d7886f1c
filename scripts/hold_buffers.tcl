source scripts/read_design.tcl

set out $::env(CPS_OUT)
set database $::env(CPS_IN)

proc fail {message} {
  puts "hold_buffers: $message"
  exit 1
}

foreach variable {CPS_SPEF_TT CPS_SPEF_FF CPS_WORKLOAD_SAIF CPS_IDLE_SAIF} {
  if {![file readable $::env($variable)]} {
    fail "cannot read $::env($variable)"
  }
}

if {[catch {read_design $database} block] || $block eq "NULL"} {
  fail "cannot read $database ($block)"
}
set dbu [$block getDbUnitsPerMicron]

# typical corner for power, fast corner for hold
define_corners TT FF
foreach corner {TT FF} {
  foreach library $corner_liberty($corner) {
    read_liberty -corner $corner $library
  }
}

proc is_buffer {master_name} {
  global buffer_masters
  if {![info exists buffer_masters($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set buffer_masters($master_name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $buffer_masters($master_name)
}

# buffers by origin
# repair_timing -hold names every buffer it inserts hold<n>, and the flow also releases
# the kit's delay cells to it, so a delay cell counts as a hold buffer whatever its name.
set origins {
  hold {^hold[0-9]+$}
  {clock tree} {^(clkbuf|clkload|delaybuf|sram_clkbuf|sram_clktap)}
  {port buffers} {^(input|output)[0-9]+$}
  {repair_design} {^(place|wire|load_slew|split|rebuffer|max_length|fanout)[0-9]+$}
  {spare cells} {^spare_}
}
set physical [physical_masters]
set origin_count [dict create]
set hold_buffers {}
set misnamed {}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name in $physical} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  set name [$inst getName]
  set delay_cell [expr {$master_name in $hold_cells}]
  if {![is_buffer $master_name] && !$delay_cell && ![regexp {^hold[0-9]+$} $name]} continue
  set origin other
  foreach {origin_name pattern} $origins {
    if {[regexp $pattern $name]} {
      set origin $origin_name
      break
    }
  }
  if {$delay_cell} {
    set origin hold
  }
  dict incr origin_count "$origin $master_name"
  if {$origin ne "hold"} continue

  set output [$inst findITerm Y]
  if {![is_buffer $master_name] || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    lappend misnamed "$name ($master_name)"
    continue
  }
  lappend hold_buffers $inst
}
if {[llength $misnamed] > 0} {
  fail "cannot classify [llength $misnamed] cells named as hold buffers, which are not data-path buffers, such as [join [lrange $misnamed 0 2] {, }]"
}
if {[llength $hold_buffers] == 0} {
  fail "no hold buffer in $database"
}
dict for {key count} $origin_count {
  puts "hold_buffers: buffers $key $count"
}

set hold_names [dict create]
foreach inst $hold_buffers {
  set master [$inst getMaster]
  dict set hold_names [$inst getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set ::clock_tree_built 1
read_sdc $sdc_func
read_spef -corner TT $::env(CPS_SPEF_TT)
read_spef -corner FF $::env(CPS_SPEF_FF)

# clock branch of a register or macro, the gate whose tree clocks it or the free clock
proc clock_branch {inst} {
  global branch_of_net
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk wclk})} {
      set net [$iterm getNet]
      break
    }
  }
  set walked {}
  set branch unknown
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists branch_of_net($name)]} {
      set branch $branch_of_net($name)
      break
    }
    lappend walked $name
    if {[llength [$net getBTerms]] > 0} {
      set branch free
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      if {![regexp {g_domain\\?\[([0-9]+)\\?\]} [$driver getName] -> index]} {
        set index [$driver getName]
      }
      set branch "gate $index"
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master_name]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach name $walked {
    set branch_of_net($name) $branch
  }
  return $branch
}

proc sram_pin_group {pin_name} {
  switch -regexp -- $pin_name {
    {^(wd_in|wdata_in)} { return data }
    {^wmask_in} { return mask }
    {addr_in} { return address }
    {^(ce_in|we_in|ren_in|wen_in)} { return enable }
  }
  return other
}

# class of a hold path from its endpoint and startpoint
proc path_class {path_end} {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set start_port [$start_pin is_top_level_port]
  if {$start_port} {
    set start_branch port
  } else {
    set start_branch [clock_branch [sta::sta_to_db_inst [$start_pin instance]]]
  }
  if {[$end_pin is_top_level_port]} {
    return [list port "output port" $start_branch -]
  }
  set end_inst [sta::sta_to_db_inst [$end_pin instance]]
  set end_branch [clock_branch $end_inst]
  set port_name [$end_pin port_name]
  if {[[$end_inst getMaster] isBlock]} {
    return [list sram [sram_pin_group $port_name] $start_branch $end_branch]
  }
  if {$port_name eq "SI"} {
    if {$start_port} {
      return [list scan_rest "from scan_in" $start_branch $end_branch]
    }
    if {$start_branch eq "unknown" || $end_branch eq "unknown"} {
      return [list unknown "scan input with an unknown clock branch" $start_branch $end_branch]
    }
    if {$start_branch eq $end_branch} {
      return [list scan_rest "within a branch" $start_branch $end_branch]
    }
    return [list scan_cross [crossing_kind $start_branch $end_branch] $start_branch $end_branch]
  }
  if {$start_port} {
    return [list port "from [regsub {\[.*} [get_full_name $start_pin] {}]" $start_branch $end_branch]
  }
  if {[regexp {^ICG} [[$end_inst getMaster] getName]]} {
    return [list register "clock gate enable" $start_branch $end_branch]
  }
  if {$start_branch eq $end_branch} {
    return [list register "within a branch" $start_branch $end_branch]
  }
  return [list register [crossing_kind $start_branch $end_branch] $start_branch $end_branch]
}

proc crossing_kind {launch capture} {
  if {"free" in [list $launch $capture]} {
    return "between a gate and the free clock"
  }
  return "between two gates"
}

# worst hold path at FF to every endpoint
# A buffer belongs to the worst of the paths that run through it. Buffers on no
# endpoint's worst path are looked up one by one below. A path is read as soon as
# it is found, because the next search frees it.
proc path_record {path_end} {
  global hold_names
  set names {}
  set hold_delay 0.0
  set arrival 0.0
  foreach point [get_property $path_end points] {
    set previous $arrival
    set arrival [get_property $point arrival]
    if {[regexp {^(.*)/Y$} [get_full_name [get_property $point pin]] -> name] && [dict exists $hold_names $name]} {
      lappend names $name
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
  }
  set record [list [get_property $path_end slack] $names $hold_delay]
  if {[llength $names] > 0} {
    lappend record {*}[path_class $path_end] [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]
  }
  return $record
}

set started [clock seconds]
set path_ends [find_timing_paths -path_delay min -scenes FF -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
set endpoint_count [llength $path_ends]
if {$endpoint_count == 0} {
  fail "no hold path at FF in $database"
}
set served [dict create]
set scan_need [dict create]
foreach path_end $path_ends {
  set record [path_record $path_end]
  lassign $record slack names hold_delay
  foreach name $names {
    if {![dict exists $served $name] || [lindex [dict get $served $name] 0] > $slack} {
      dict set served $name $record
    }
  }

  # slack of each scan input with the cell delay of its hold buffers taken out
  set end_pin [get_property $path_end endpoint]
  if {![$end_pin is_top_level_port] && [$end_pin port_name] eq "SI"} {
    set flop [[sta::sta_to_db_pin $end_pin] getInst]
    dict set scan_need [$flop getName] [expr {$slack - $hold_delay}]
  }
}
unset path_ends
set looked_up 0
dict for {name area} $hold_names {
  if {[dict exists $served $name]} continue
  incr looked_up
  set through [find_timing_paths -path_delay min -scenes FF -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30]
  if {[llength $through] > 0} {
    dict set served $name [path_record [lindex $through 0]]
  }
}
puts "hold_buffers: $endpoint_count hold endpoints at FF, $looked_up buffers on no endpoint's worst path looked up alone, [expr {[clock seconds] - $started}] s"

set classes {sram scan_cross scan_rest port register}
array set class_label {
  sram "SRAM inputs"
  scan_cross "scan, across branches"
  scan_rest "scan, rest"
  port "ports"
  register "register to register"
}
set unclassified {}
set served_paths [dict create]
set details [dict create]
set endpoint_slack [dict create]
set worst_buffer [dict create]
set records [dict create]
dict for {name area} $hold_names {
  if {![dict exists $served $name]} {
    lappend unclassified "$name (no hold path)"
    continue
  }
  lassign [dict get $served $name] slack names hold_delay class detail start_branch end_branch endpoint startpoint
  if {$class eq "unknown"} {
    lappend unclassified "$name ($detail at $endpoint)"
    continue
  }
  dict lappend served_paths "$endpoint $startpoint" $name
  dict incr details "$class,$detail"
  dict set endpoint_slack $class $endpoint $slack
  if {![dict exists $worst_buffer $class] || [lindex [dict get $worst_buffer $class] 1] > $slack} {
    dict set worst_buffer $class [list $name $slack]
  }
  dict set records $name [list $class $endpoint $startpoint $start_branch $end_branch [format %.2f $slack]]
}
if {[llength $unclassified] > 0} {
  fail "cannot classify [llength $unclassified] hold buffers, such as [join [lrange $unclassified 0 2] {, }]"
}

# example paths, the worst hold path through the worst buffer of each class
file delete $out/examples.txt
foreach class $classes {
  if {![dict exists $worst_buffer $class]} continue
  lassign [dict get $worst_buffer $class] name slack
  set channel [open $out/examples.txt a]
  puts $channel "\n$class_label($class): $name"
  close $channel
  report_checks -path_delay min -scenes FF -through [get_pins $name/Y] -format full_clock_expanded -fields {slew cap} -digits 1 >> $out/examples.txt
}

# power at TT for the workload and the idle run
set scene [sta::find_scene TT]
foreach run {workload idle} {
  read_saif -scope idle_power_top/tb/dut $::env(CPS_[string toupper $run]_SAIF)
  report_activity_annotation > $out/$run.annotation.txt
  set channel [open $out/$run.annotation.txt]
  set annotation [read $channel]
  close $channel
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    fail "$run saif annotates no pin"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]
  if {$coverage < 95.0} {
    fail [format "%s saif gives the activity of %.1f%% of the pins, short of 95%%" $run $coverage]
  }
  lassign [lrange [sta::design_power $scene] 3 end] design_total - - - sequential - - - combinational - - - clock - - - macros - - - pads
  set cells_power($run) [expr {$design_total - $macros - $pads}]
  dict for {name area} $hold_names {
    set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    dict set records $name [linsert [dict get $records $name] end $power]
  }
  puts [format "hold_buffers: %-8s standard cells %.3f mW at TT, %.1f%% of pins annotated" $run [expr {1e3 * $cells_power($run)}] $coverage]
}

# table by class
set buffer_file [open $out/buffers.txt w]
puts $buffer_file "buffer class endpoint startpoint launch_branch capture_branch slack_ff_ps area_um2 workload_uw idle_uw"
foreach class $classes {
  set sum($class,count) 0
  set sum($class,area) 0.0
  set sum($class,workload) 0.0
  set sum($class,idle) 0.0
}
dict for {name record} $records {
  lassign $record class endpoint startpoint start_branch end_branch slack workload idle
  set area [dict get $hold_names $name]
  incr sum($class,count)
  set sum($class,area) [expr {$sum($class,area) + $area}]
  set sum($class,workload) [expr {$sum($class,workload) + $workload}]
  set sum($class,idle) [expr {$sum($class,idle) + $idle}]
  puts $buffer_file [format "%s %s %s %s {%s} {%s} %s %.4f %.4f %.4f" $name $class $endpoint $startpoint $start_branch $end_branch $slack \
    $area [expr {1e6 * $workload}] [expr {1e6 * $idle}]]
}
close $buffer_file

puts [format "hold_buffers: %d hold buffers among %d standard cells of %.1f um2" [dict size $hold_names] $cell_count $cell_area]
puts [format "hold_buffers: %-22s %6s %9s %6s %12s %6s %10s %6s" class count "area um2" "area%" "workload uW" "%" "idle uW" "%"]
set total(count) 0
set total(area) 0.0
set total(workload) 0.0
set total(idle) 0.0
foreach class [concat $classes all] {
  if {$class eq "all"} {
    set row [list all $total(count) $total(area) $total(workload) $total(idle)]
  } else {
    set row [list $class_label($class) $sum($class,count) $sum($class,area) $sum($class,workload) $sum($class,idle)]
    foreach key {count area workload idle} {
      set total($key) [expr {$total($key) + $sum($class,$key)}]
    }
  }
  lassign $row name count area workload idle
  puts [format "hold_buffers: %-22s %6d %9.1f %6.2f %12.1f %6.2f %10.1f %6.2f" $name $count $area [expr {100.0 * $area / $cell_area}] \
    [expr {1e6 * $workload}] [expr {100.0 * $workload / $cells_power(workload)}] [expr {1e6 * $idle}] [expr {100.0 * $idle / $cells_power(idle)}]]
}
foreach key [lsort [dict keys $details]] {
  lassign [split $key ,] class detail
  puts "hold_buffers: $class_label($class), $detail: [dict get $details $key] buffers"
}

# buffers that their worst path could lose and keep the routed repair margin, at the mean delay
# of the hold buffers on that path
set routed_margin 5.0
set surplus [dict create]
dict for {path path_buffers} $served_paths {
  lassign [dict get $served [lindex $path_buffers 0]] slack names hold_delay class
  set spare [expr {$hold_delay > 0 ? int(floor(($slack - $routed_margin) * [llength $names] / $hold_delay)) : 0}]
  dict incr surplus $class [expr {max(0, min([llength $path_buffers], $spare))}]
}
foreach class $classes {
  if {[dict exists $surplus $class]} {
    puts [format "hold_buffers: surplus %-22s %5d buffers whose worst path keeps %.0f ps of FF slack without them" \
      $class_label($class) [dict get $surplus $class] $routed_margin]
  }
}

# worst hold slack at FF of the endpoints of each class
foreach class $classes {
  if {![dict exists $endpoint_slack $class]} continue
  set slacks [lsort -real [dict values [dict get $endpoint_slack $class]]]
  set bins [dict create "< 5" 0 "5 to 10" 0 "10 to 20" 0 "20 to 50" 0 ">= 50" 0]
  foreach slack $slacks {
    if {$slack < 5} {
      dict incr bins "< 5"
    } elseif {$slack < 10} {
      dict incr bins "5 to 10"
    } elseif {$slack < 20} {
      dict incr bins "10 to 20"
    } elseif {$slack < 50} {
      dict incr bins "20 to 50"
    } else {
      dict incr bins ">= 50"
    }
  }
  set count [llength $slacks]
  puts [format "hold_buffers: slack %-22s %5d endpoints, worst %.1f ps, median %.1f ps, by ps: %s" $class_label($class) $count \
    [lindex $slacks 0] [lindex $slacks [expr {$count / 2}]] [join [lmap {bin number} $bins {string cat "$bin: $number"}] ", "]]
}

# scan chains
# Each hop from one scan flop to the next is walked through its buffers, and
# the hold buffers on it are counted against the clock branches of both ends.
proc chain_sinks {net holds} {
  global hold_names
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst $holds]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[chain_sinks [$output getNet] [expr {$holds + [dict exists $hold_names [$inst getName]]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $holds]
    }
  }
  return $sinks
}

set chain_file [open $out/chains.txt w]
puts $chain_file "chain flops branches crossings fewest_crossings returns crossing_buffers other_buffers"
set hop_file [open $out/hops.txt w]
puts $hop_file "chain position flop launch_branch capture_branch slack_without_hold_buffers_ps hold_buffers"
set pairs [dict create]
set need_bins [dict create]
foreach key {crossing same} {
  set hops($key) 0
  set hops($key,buffered) 0
  set hops($key,buffers) 0
}
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set branches {}
  set previous ""
  set previous_branch port
  set flops 0
  set crossings 0
  set returns 0
  set left {}
  set buffers(crossing) 0
  set buffers(same) 0
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net 0]
    if {[llength $sinks] != 1} {
      fail "chain $chain has [llength $sinks] scan inputs after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
    }
    lassign [lindex $sinks 0] kind flop holds
    if {$kind eq "port"} {
      if {$holds > 0} {
        puts $hop_file "$chain [expr {$flops + 1}] $flop {$previous_branch} port - $holds"
      }
      break
    }
    incr flops
    set branch [clock_branch $flop]
    if {$branch ni $branches} {
      lappend branches $branch
    }
    set need -
    if {$previous ne ""} {
      set key [expr {$branch eq $previous_branch ? "same" : "crossing"}]
      if {$key eq "crossing"} {
        incr crossings
        if {$branch in $left} {
          incr returns
        }
        lappend left $previous_branch
        dict incr pairs "$previous_branch > $branch"
        dict incr pairs "$previous_branch > $branch,buffers" $holds
      }
      incr hops($key)
      incr buffers($key) $holds
      incr hops($key,buffers) $holds
      if {$holds > 0} {
        incr hops($key,buffered)
      }
      if {[dict exists $scan_need [$flop getName]]} {
        set need [dict get $scan_need [$flop getName]]
        set bin [expr {$need < -10 ? "below -10" : $need < 0 ? "-10 to 0" : $need < 14 ? "0 to 14" : "14 or more"}]
        dict incr need_bins "$key,$bin,hops"
        dict incr need_bins "$key,$bin,buffers" $holds
        set need [format %.1f $need]
      }
    }
    if {$holds > 0 || $previous eq "" || $branch ne $previous_branch} {
      puts $hop_file "$chain $flops [$flop getName] {$previous_branch} {$branch} $need $holds"
    }
    set previous $flop
    set previous_branch $branch
    set net [[$flop findITerm QN] getNet]
  }
  set fewest [expr {[llength $branches] - 1}]
  puts $chain_file "$chain $flops [llength $branches] $crossings $fewest $returns $buffers(crossing) $buffers(same)"
  puts [format "hold_buffers: chain %d %5d flops, %2d branches, %4d crossings where %2d would serve, %4d returns to a branch left before, hold buffers %4d on crossings and %4d on other hops" \
    $chain $flops [llength $branches] $crossings $fewest $returns $buffers(crossing) $buffers(same)]
  incr chain
}
close $hop_file
if {$chain == 0} {
  fail "no scan chain in $database"
}
foreach key {crossing same} {
  set mean [expr {$hops($key) > 0 ? double($hops($key,buffers)) / $hops($key) : 0.0}]
  puts [format "hold_buffers: %-8s hops %6d, %5d with hold buffers, %5d hold buffers, %.2f a hop" $key $hops($key) $hops($key,buffered) $hops($key,buffers) $mean]
  foreach bin {"below -10" "-10 to 0" "0 to 14" "14 or more"} {
    if {![dict exists $need_bins "$key,$bin,hops"]} continue
    set count [dict get $need_bins "$key,$bin,hops"]
    set buffers_in_bin [dict get $need_bins "$key,$bin,buffers"]
    puts [format "hold_buffers: %-8s hops with FF slack %-10s ps without their hold buffers %6d, %5d hold buffers, %.2f a hop" $key $bin $count $buffers_in_bin [expr {double($buffers_in_bin) / $count}]]
  }
}
puts $chain_file "\nlaunch branch > capture branch, crossing hops, hold buffers"
foreach key [lsort [dict keys $pairs]] {
  if {[string match *,buffers $key]} continue
  puts $chain_file "$key, [dict get $pairs $key], [dict get $pairs "$key,buffers"]"
}
close $chain_file
