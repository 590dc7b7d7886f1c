yosys -import
package require json

set out_dir $::env(CPS_OUT)
set reports $::env(CPS_REPORTS)
file mkdir $out_dir $reports

# sources of a version, by the frozen design's file list, in the folder that holds its rtl/
proc design_files {root} {
  set channel [open design.json]
  set design [json::json2dict [read $channel]]
  close $channel
  return [lmap path [dict get $design files] {file join $root $path}]
}

# names in a selection, through a file, since select -list only prints them
proc listed {args} {
  global reports
  tee -o $reports/selection.txt select -list {*}$args
  set channel [open $reports/selection.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lmap name $names {lindex [split $name /] end}]
}

# changed registers: module, register, instance pattern in the flat database
set channel [open $::env(CPS_REGISTERS)]
set changes {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 3} {
    error "changed register line needs module, register and instance pattern: $line"
  }
  lappend changes $line
}
close $channel
if {![llength $changes]} {
  error "no changed register in $::env(CPS_REGISTERS)"
}

set summary [open $reports/cones.txt w]
foreach change $changes {
  lassign $change module register instances

  # both versions of the module side by side
  # The miter gives them shared inputs, so opt_merge joins the logic that is
  # the same in both, and the cone that only the new version has is left.
  design -reset
  yosys read_slang --top $module --ignore-assertions {*}[design_files $::env(CPS_BEFORE)]
  yosys rename $module module_before
  yosys read_slang --top $module --ignore-assertions {*}[design_files $::env(CPS_AFTER)]
  yosys rename $module module_after
  chformal -remove
  yosys proc
  opt_clean
  miter -equiv -flatten -ignore_gold_x module_before module_after miter
  hierarchy -top miter
  opt -full
  opt_clean -purge

  # next state of the register in each version, and the cells that only the new one uses
  set before_flop "c:*gold.\$driver\$$register"
  set after_flop "c:*gate.\$driver\$$register"
  if {[llength [listed $before_flop]] != 1 || [llength [listed $after_flop]] != 1} {
    error "register $register of $module is not one flop in both versions"
  }
  select -set before_d $before_flop %x:+\[D\] $before_flop %d
  select -set after_d $after_flop %x:+\[D\] $after_flop %d
  select -set before_cone @before_d %ci*:-\$dff
  select -set after_cone @after_d %ci*:-\$dff
  select -set new_cells @after_cone @before_cone %d c:* %i
  set before_d [listed @before_d]
  set after_d [listed @after_d]
  set new_cells [listed @new_cells]
  if {[llength $before_d] != 1 || [llength $after_d] != 1} {
    error "the next state of $register is not one wire in both versions"
  }
  if {![llength $new_cells]} {
    error "the next state of $register is the same in both versions"
  }

  # the new cone as a module of its own, with the old next state as input
  # old_d and the new one as output new_d
  yosys cd miter
  yosys rename [lindex $before_d 0] old_d
  yosys rename [lindex $after_d 0] new_d
  yosys cd ..
  submod -name cone @new_cells
  hierarchy -top cone
  techmap
  opt -fast
  opt_clean -purge
  set inputs [listed cone/i:*]
  set outputs [listed cone/o:*]
  if {$outputs ne "new_d" || "old_d" ni $inputs} {
    error "the new cone of $register has inputs $inputs and outputs $outputs"
  }

  # every other input must be a register of the module, which the database
  # has under the same name
  foreach name $inputs {
    if {$name eq "old_d"} continue
    if {![regexp {^\\?gate\.(.+)$} $name]} {
      error "input $name of the new cone of $register is not a signal of $module"
    }
  }
  write_blif -top cone $out_dir/$register.blif
  puts $summary "$module $register $instances cells [llength $new_cells] inputs [llength $inputs]"
}
close $summary
