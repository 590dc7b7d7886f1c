set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

# resynthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(CPS_NETLIST)
link_design $top_module
set block [ord::get_db_block]

# changed registers
# Names are compared without the escapes that the netlist puts before brackets.
set channel [open $::env(CPS_REGISTERS)]
set patterns {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend patterns $line
  }
}
close $channel

proc plain {name} {
  string map {\\ {}} $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  foreach pattern $patterns {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend registers $inst
      break
    }
  }
}
foreach pattern $patterns {
  set matched 0
  foreach inst $registers {
    if {[string match $pattern [plain [$inst getName]]]} {
      incr matched
    }
  }
  if {$matched == 0} {
    error "no register of the netlist matches $pattern"
  }
}

# fan-in cones
# Each register's D net is followed back through combinational cells to
# register outputs, macro outputs and ports. A cell takes the lane of the first
# register whose cone reaches it.
set cells [dict create]
set sources [dict create]
set ends {}
foreach register $registers {
  set lane -
  regexp {g_slice\[(\d+)\]} [plain [$register getName]] -> lane
  set d_net [[$register findITerm D] getNet]
  if {$d_net eq "NULL"} {
    error "[plain [$register getName]] has no D net"
  }
  lappend ends [list [plain [$register getName]] [$d_net getName]]
  set work [list $d_net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $sources [$net getName]]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
        error "net [$net getName] in the cone of [plain [$register getName]] has no driver"
      }
      dict set sources [$net getName] [list port [[lindex $ports 0] getName]]
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set sources [$net getName] [list register [plain [$inst getName]] [[$driver getMTerm] getName]]
      continue
    }
    if {[dict exists $cells [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      if {[$iterm isInputSignal]} {
        lappend work [$iterm getNet]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $lane $pins]
  }
}

# cone file, read by the patch stage
set channel [open $::env(CPS_OUT) w]
foreach end $ends {
  puts $channel [list end {*}$end]
}
dict for {net source} $sources {
  puts $channel [list source $net {*}$source]
}
dict for {name cell} $cells {
  puts $channel [list cell $name {*}$cell]
}
close $channel

set report [open $reports/cone_sizes.txt w]
puts $report "registers  [llength $registers]"
puts $report "cells      [dict size $cells]"
puts $report "sources    [dict size $sources]"
set masters [dict create]
dict for {name cell} $cells {
  dict incr masters [lindex $cell 0]
}
puts $report ""
puts $report "cells by master"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $report [format "%-28s %d" $master $count]
}
close $report
