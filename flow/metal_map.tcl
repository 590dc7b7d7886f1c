set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
set cones_dir $::env(CPS_CONES)
file mkdir $reports

foreach lib $corner_liberty($setup_corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc d_slack {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      return [get_property $pin slack_max]
    }
  }
  error "[$inst getName] has no D pin"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a glob of the flat database, such as g_slice[*].u_lane, as a regular expression
proc glob_regexp {pattern} {
  set escaped [regsub -all {[][\\.$^+?(){}|]} $pattern {\\&}]
  return [string map {* {[^.]*}} $escaped]
}

# the database before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z_]+$} [plain [$inst getName]] -> register]} {
    dict set flops $register $inst
  }
}

# spare gates
# A spare is free while its output drives nothing, and its group's tie cells
# hold its inputs. Each master's function comes from its Liberty view.
set spare_gates [dict create]
set spare_function [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_gate\d+$} [$inst getName] -> group]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] ne "NULL"} continue
  set master [[$inst getMaster] getName]
  dict set spare_gates [$inst getName] [list $master $group [centre $inst]]
  if {![dict exists $spare_function $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set inputs {}
    foreach port [get_lib_pins -of_objects $cell] {
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        lappend inputs [get_name $port]
      } elseif {$direction eq "output"} {
        set output_pin [get_name $port]
        set function [$port function]
      }
    }
    dict set spare_function $master [list $output_pin $inputs $function]
  }
}

# gate configurations
# Each spare master serves as it is and with some inputs held by its group's
# tie cells, such as an AO21 with A2 held high as an OR of A1 and B. A
# configuration is kept when its function depends on every free input.
proc truth_table {function inputs values} {
  set expression [string map {* && + || ! !} $function]
  foreach input $inputs value $values {
    set expression [regsub -all "\\m${input}\\M" $expression $value]
  }
  expr $expression ? 1 : 0
}

# rows of a function with its inputs taken in another order: input i of the
# new order is input [lindex $order i] of the old one
proc reorder {rows order} {
  set result {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set old_row 0
    set index 0
    foreach old_index $order {
      set old_row [expr {$old_row | ((($row >> $index) & 1) << $old_index)}]
      incr index
    }
    lappend result [lindex $rows $old_row]
  }
  return $result
}

proc orders {count} {
  if {$count == 0} {
    return {{}}
  }
  set result {}
  foreach order [orders [expr {$count - 1}]] {
    for {set place 0} {$place < $count} {incr place} {
      lappend result [linsert $order $place [expr {$count - 1}]]
    }
  }
  return $result
}

# the function's rows under the input order that gives the smallest text, so
# that functions equal up to the order of their inputs share a key
proc function_key {rows count} {
  set key ""
  foreach order [orders $count] {
    set candidate [join [reorder $rows $order] ""]
    if {$key eq "" || $candidate < $key} {
      set key $candidate
    }
  }
  return $count:$key
}

proc configurations {inputs function} {
  set found {}
  set seen [dict create]
  set count [llength $inputs]
  for {set held 0} {$held < 3 ** $count} {incr held} {
    # each input is free, held low or held high
    set ties {}
    set free {}
    set code $held
    foreach input $inputs {
      switch [expr {$code % 3}] {
        0 {lappend free $input}
        1 {lappend ties $input 0}
        2 {lappend ties $input 1}
      }
      set code [expr {$code / 3}]
    }
    if {![llength $free]} continue
    set rows {}
    for {set row 0} {$row < 2 ** [llength $free]} {incr row} {
      set values [dict create {*}$ties]
      set index 0
      foreach input $free {
        dict set values $input [expr {($row >> $index) & 1}]
        incr index
      }
      lappend rows [truth_table $function [dict keys $values] [dict values $values]]
    }
    set depends 1
    set index 0
    foreach input $free {
      set differs 0
      for {set row 0} {$row < [llength $rows]} {incr row} {
        if {[lindex $rows $row] != [lindex $rows [expr {$row ^ (1 << $index)}]]} {
          set differs 1
        }
      }
      set depends [expr {$depends && $differs}]
      incr index
    }
    if {!$depends} continue
    set key [function_key $rows [llength $free]]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set terms {}
    for {set row 0} {$row < [llength $rows]} {incr row} {
      if {![lindex $rows $row]} continue
      set index 0
      set literals {}
      foreach input $free {
        lappend literals [expr {($row >> $index) & 1 ? $input : "!$input"}]
        incr index
      }
      lappend terms [join $literals *]
    }
    lappend found [list $free $ties [join $terms +] $rows $key]
  }
  return $found
}

set master_configurations [dict create]
dict for {master function} $spare_function {
  lassign $function output_pin inputs expression
  foreach configuration [configurations $inputs $expression] {
    dict lappend master_configurations $master [list $master $output_pin {*}$configuration]
  }
}

# wiring of a mapped gate on a spare of the given master, or nothing when no
# configuration of the master has the gate's function
proc spare_wiring {master key rows free pins output_net} {
  global master_configurations
  foreach configuration [dict get $master_configurations $master] {
    lassign $configuration - spare_output spare_free spare_ties - spare_rows spare_key
    if {$spare_key ne $key} continue
    foreach order [orders [llength $free]] {
      if {[reorder $spare_rows $order] ne $rows} continue
      # input i of the gate goes to spare input [lindex $order i]
      set spare_pins [list [list $spare_output $output_net]]
      set index 0
      foreach input $free {
        lappend spare_pins [list [lindex $spare_free [lindex $order $index]] [lindex [lsearch -inline -index 0 $pins $input] 1]]
        incr index
      }
      return [list $spare_pins $spare_ties]
    }
  }
  return {}
}

# lanes and their cones
set reach [expr {20 * $dbu}]
set changes {}
set channel [open $cones_dir/cones.txt]
foreach line [split [string trim [read $channel]] \n] {
  lappend changes [lrange $line 0 2]
}
close $channel

# setup of every flop's D pin on the placement estimate, before the change
estimate_parasitics -placement
set slack_before [dict create]
dict for {name inst} $flops {
  if {[regexp {\.u_lane\.} $name]} {
    dict set slack_before $name [d_slack $inst]
  }
}

set used [dict create]
set dirty [dict create]
set changed_registers {}
set cone_places [dict create]
set used_rows {}
set lane_rows {}
foreach change $changes {
  lassign $change module register instances
  set blif_channel [open $cones_dir/$register.blif]
  set blif [read $blif_channel]
  close $blif_channel

  # cone inputs: old_d and registers of the module, named gate.SIGNAL
  set cone_inputs {}
  foreach line [split $blif \n] {
    if {[regexp {^\.inputs (.*)$} $line -> names]} {
      set cone_inputs $names
    }
  }
  set used_inputs [dict create]
  foreach line [split $blif \n] {
    if {[regexp {^\.names (.*)$} $line -> names]} {
      foreach name [lrange $names 0 end-1] {
        if {$name in $cone_inputs} {
          dict set used_inputs $name 1
        }
      }
    }
  }

  set lane_pattern "^([glob_regexp $instances])\\.[glob_regexp $register]\$"
  set lanes {}
  dict for {name inst} $flops {
    if {[regexp $lane_pattern $name -> lane]} {
      lappend lanes $lane
    }
  }
  if {![llength $lanes]} {
    error "no instance of $instances.$register in the database"
  }

  # the node that drives new_d
  # It joins the old next state to the new logic and stays as the cones stage
  # wrote it, so that any master with its function can serve it. ABC maps the
  # rest of the cone, whose outputs are the node's other inputs.
  set join_inputs {}
  set join_cover {}
  set in_join 0
  foreach line [split [string trim $blif] \n] {
    if {[regexp {^\.} $line]} {
      set in_join 0
    }
    if {[regexp {^\.names (.*) new_d$} $line -> names]} {
      set join_inputs [regexp -all -inline {\S+} $names]
      set in_join 1
    } elseif {$in_join} {
      lappend join_cover $line
    }
  }
  if {![llength $join_inputs]} {
    error "the cone of $register has no single node that drives new_d"
  }
  set join_free {}
  set join_pins {}
  set index 0
  foreach name $join_inputs {
    lappend join_free J$index
    lappend join_pins [list J$index $name]
    incr index
  }
  lappend join_pins [list Y new_d]
  set join_rows {}
  for {set row 0} {$row < 2 ** [llength $join_inputs]} {incr row} {
    set on 0
    set off 0
    foreach cube $join_cover {
      lassign $cube literals value
      set match 1
      for {set index 0} {$index < [string length $literals]} {incr index} {
        set literal [string index $literals $index]
        if {$literal ne "-" && $literal != (($row >> $index) & 1)} {
          set match 0
        }
      }
      if {$match && $value} {
        set on 1
      } elseif {$match} {
        set off 1
      }
    }
    lappend join_rows [expr {[lindex $join_cover 0 1] ? $on : !$off}]
  }
  set join_key [function_key $join_rows [llength $join_free]]

  # registers of each lane's cone
  foreach lane $lanes {
    set places [list [centre [dict get $flops $lane.$register]]]
    foreach name [dict keys $used_inputs] {
      if {$name eq "old_d"} continue
      regexp {^gate\.(.*)$} $name -> signal
      if {![dict exists $flops $lane.$signal]} {
        error "cone input $signal of $lane is not a flop of the database"
      }
      lappend places [centre [dict get $flops $lane.$signal]]
    }
    dict set cone_places $lane $places
  }

  # join spares, lane by lane, the lane whose nearest candidate lies farthest
  # first
  # The old path had only 89 to 129 ps of setup slack in the ECO design and
  # gains this gate, so it takes the spare nearest the register, whose x1
  # drive then has a short wire. In run m1 lane 5's join stood 40 um away,
  # because lane 4 had taken the nearer one, and the estimate read -85 ps.
  set join_candidates [dict create]
  foreach lane $lanes {
    set register_place [centre [dict get $flops $lane.$register]]
    set candidates {}
    dict for {name spare} $spare_gates {
      if {[dict exists $used $name]} continue
      lassign $spare master group place
      set nearest [tcl::mathfunc::min {*}[lmap cone_place [dict get $cone_places $lane] {distance $place $cone_place}]]
      if {$nearest > $reach} continue
      if {![llength [spare_wiring $master $join_key $join_rows $join_free $join_pins new_d]]} continue
      lappend candidates [list $name [distance $place $register_place] $nearest]
    }
    if {![llength $candidates]} {
      error "no spare in reach of $lane has the function of its join node"
    }
    dict set join_candidates $lane [lsort -real -index 1 $candidates]
  }
  set join_spare [dict create]
  foreach lane [lsort -command {apply {{a b} {
    upvar join_candidates candidates
    expr {[lindex [dict get $candidates $b] 0 1] < [lindex [dict get $candidates $a] 0 1] ? -1 : 1}
  }}} $lanes] {
    foreach candidate [dict get $join_candidates $lane] {
      lassign $candidate name - nearest
      if {[dict exists $used $name]} continue
      set master [lindex [dict get $spare_gates $name] 0]
      dict set used $name [list $lane join {*}[spare_wiring $master $join_key $join_rows $join_free $join_pins new_d] $nearest]
      dict set join_spare $lane $name
      break
    }
    if {![dict exists $join_spare $lane]} {
      error "the spares that can join the cone of $lane were all taken"
    }
  }

  foreach lane [lsort -dictionary $lanes] {
    set register_inst [dict get $flops $lane.$register]
    lappend changed_registers $lane.$register
    set old_d [[$register_inst findITerm D] getNet]
    set cone_place_list [dict get $cone_places $lane]

    # database nets of the cone inputs
    # A flop with QN alone gives its register inverted, so the cone gets an
    # inverter on that input, which the mapping then absorbs.
    set input_nets [dict create old_d $old_d]
    set inverted {}
    foreach name [dict keys $used_inputs] {
      if {$name eq "old_d"} continue
      regexp {^gate\.(.*)$} $name -> signal
      if {![dict exists $flops $lane.$signal]} {
        error "cone input $signal of $lane is not a flop of the database"
      }
      set flop [dict get $flops $lane.$signal]
      set iterm [$flop findITerm Q]
      set net_name $name
      if {$iterm eq "NULL"} {
        set iterm [$flop findITerm QN]
        lappend inverted $name
        set net_name $name.n
      }
      if {[$iterm getNet] eq "NULL"} {
        error "output of $lane.$signal drives no net"
      }
      dict set input_nets $net_name [$iterm getNet]
    }

    # free spares within 20 um of a register of the cone
    set in_reach [dict create]
    dict for {name spare} $spare_gates {
      if {[dict exists $used $name]} continue
      lassign $spare master group place
      set nearest [tcl::mathfunc::min {*}[lmap cone_place $cone_place_list {distance $place $cone_place}]]
      if {$nearest <= $reach} {
        dict set in_reach $name $nearest
      }
    }
    set available [dict create]
    dict for {name nearest} $in_reach {
      dict incr available [lindex [dict get $spare_gates $name] 0]
    }

    # cone with its inverted inputs, less the join node
    set lane_dir $reports/[regsub -all {[^A-Za-z0-9_]} $lane _]
    file mkdir $lane_dir
    set lines {}
    set in_join 0
    foreach line [split [string trim $blif] \n] {
      if {$line eq ".end"} continue
      if {[regexp {^\.} $line]} {
        set in_join 0
      }
      if {[regexp {^\.names .* new_d$} $line]} {
        set in_join 1
      }
      if {$in_join} continue
      if {[regexp {^\.inputs } $line]} {
        set names [lmap name [regexp -all -inline {\S+} $line] {expr {$name in $inverted ? "$name.n" : $name}}]
        set line [join $names " "]
      }
      if {[regexp {^\.outputs } $line]} {
        set line ".outputs [join [lmap name $join_inputs {expr {$name eq "old_d" ? [continue] : $name}}] { }]"
      }
      lappend lines $line
    }
    foreach name $inverted {
      lappend lines ".names $name.n $name" "0 1"
    }
    lappend lines .end
    set channel [open $lane_dir/cone.blif w]
    puts $channel [join $lines \n]
    close $channel

    # mapping onto the spares in reach
    # ABC maps for the fewest levels, then the fewest gates, with every
    # configuration of a master in reach. Each gate then takes the nearest free spare of any master that
    # has its function, up to the order of the inputs. A function that runs
    # out of spares costs more in the next round, so that ABC builds the cone
    # from other functions.
    set penalty [dict create]
    for {set round 0} {$round < 8} {incr round} {
      set genlib [open $lane_dir/spares.genlib w]
      puts $genlib "GATE zero 0 O=CONST0;"
      puts $genlib "GATE one 0 O=CONST1;"
      set gate_configurations [dict create]
      set keys [dict create]
      foreach master [lsort [dict keys $available]] {
        foreach configuration [dict get $master_configurations $master] {
          lassign $configuration - output_pin free ties expression rows key
          if {[dict exists $keys $key]} continue
          dict set keys $key 1
          set area [expr {1 + ([dict exists $penalty $key] ? [dict get $penalty $key] : 0)}]
          set gate_name function[dict size $gate_configurations]
          puts $genlib "GATE $gate_name $area $output_pin=$expression; PIN * UNKNOWN 1 999 1 0 1 0"
          dict set gate_configurations $gate_name $configuration
        }
      }
      close $genlib
      set abc_log $lane_dir/abc_$round.log
      if {[catch {exec yosys-abc -c "read_genlib $lane_dir/spares.genlib; read_blif $lane_dir/cone.blif; strash; dch; map; write_blif $lane_dir/mapped.blif" >& $abc_log}]} {
        error "mapping of $lane failed, see $abc_log"
      }

      set gates {}
      set channel [open $lane_dir/mapped.blif]
      foreach line [split [read $channel] \n] {
        if {[regexp {^\.gate (\S+) (.*)$} $line -> gate pins]} {
          if {$gate eq "zero" || $gate eq "one"} {
            error "the cone of $lane maps to a constant"
          }
          lappend gates [list $gate [lmap pin $pins {split $pin =}]]
        } elseif {[regexp {^\.(names|subckt|latch)} $line]} {
          error "mapped cone of $lane holds a line that is not a gate: $line"
        }
      }
      close $channel

      # spares, from the cone inputs towards the register
      set net_places [dict create]
      foreach name [dict keys $input_nets] {
        if {$name eq "old_d"} {
          foreach iterm [$old_d getITerms] {
            if {[$iterm isOutputSignal]} {
              dict lappend net_places old_d [centre [$iterm getInst]]
            }
          }
        } else {
          regexp {^gate\.(.*)$} [regsub {\.n$} $name {}] -> signal
          dict lappend net_places $name [centre [dict get $flops $lane.$signal]]
        }
      }
      set join_name [dict get $join_spare $lane]
      set taken [dict create $join_name [dict get $used $join_name]]
      set pending $gates
      set short ""
      while {[llength $pending] && $short eq ""} {
        set next {}
        set progress 0
        foreach gate $pending {
          lassign $gate gate_name pins
          lassign [dict get $gate_configurations $gate_name] - output_pin free - - rows key
          set output_net [lindex [lsearch -inline -index 0 $pins $output_pin] 1]
          set places {}
          foreach pin $pins {
            lassign $pin pin_name net_name
            if {$pin_name eq $output_pin} continue
            if {![dict exists $net_places $net_name]} {
              set places ""
              break
            }
            lappend places {*}[dict get $net_places $net_name]
          }
          if {$places eq ""} {
            lappend next $gate
            continue
          }
          set target [list [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}] \
            [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]]
          set best ""
          foreach name [lsort [dict keys $in_reach]] {
            if {[dict exists $taken $name]} continue
            lassign [dict get $spare_gates $name] master group place
            if {$best ne "" && [distance $place $target] >= $best_distance} continue
            set wiring [spare_wiring $master $key $rows $free $pins $output_net]
            if {[llength $wiring]} {
              set best $name
              set best_distance [distance $place $target]
              set best_wiring $wiring
            }
          }
          if {$best eq ""} {
            set short $key
            break
          }
          dict set taken $best [list $lane $gate_name {*}$best_wiring [dict get $in_reach $best]]
          dict set net_places $output_net [list [lindex [dict get $spare_gates $best] 2]]
          set progress 1
        }
        if {$short eq "" && !$progress} {
          error "the mapped cone of $lane has a gate whose inputs are never driven"
        }
        set pending $next
      }
      if {$short eq ""} break
      dict incr penalty $short 4
    }
    if {$short ne ""} {
      error "the spares in reach of $lane lack a gate of function $short for its cone, see $lane_dir"
    }
    set needed [dict create]
    dict for {name spare} $taken {
      dict incr needed [lindex [dict get $spare_gates $name] 0]
    }
    set used [dict merge $used $taken]
    set assigned [dict keys $taken]

    # rewiring
    # The new nets take the lane's name, and the register's D pin moves to
    # the cone output, while the old next state stays on its driver.
    set lane_nets [dict create]
    dict for {name net} $input_nets {
      dict set lane_nets $name $net
    }
    set new_d [odb::dbNet_create $block metal_eco_[regsub -all {[^A-Za-z0-9_]} $lane _]_new_d]
    dict set lane_nets new_d $new_d
    foreach name $assigned {
      lassign [dict get $used $name] - gate_name pins ties
      lassign [dict get $spare_gates $name] master group
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set dirty [[$iterm getNet] getName] 1
          $iterm disconnect
        }
      }
      foreach pin $pins {
        lassign $pin pin_name net_name
        if {![dict exists $lane_nets $net_name]} {
          set net [odb::dbNet_create $block metal_eco_[regsub -all {[^A-Za-z0-9_]} $lane _]_[dict size $lane_nets]]
          dict set lane_nets $net_name $net
        }
        [$inst findITerm $pin_name] connect [dict get $lane_nets $net_name]
      }
      foreach {pin_name value} $ties {
        set tie_net [$block findNet spare_${group}_[expr {$value ? "high" : "low"}]]
        if {$tie_net eq "NULL"} {
          error "spare group $group has no tie net for value $value"
        }
        [$inst findITerm $pin_name] connect $tie_net
        dict set dirty [$tie_net getName] 1
      }
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set dirty [[$iterm getNet] getName] 1
        }
      }
    }
    set d [$register_inst findITerm D]
    $d disconnect
    $d connect $new_d
    dict set dirty [$old_d getName] 1
    dict set dirty [$new_d getName] 1

    # lane report
    set distances [lmap name $assigned {expr {double([lindex [dict get $used $name] 4]) / $dbu}}]
    set reach_list {}
    foreach master [lsort [dict keys $available]] {
      lappend reach_list "[regsub {_ASAP7_75t_\w+$} $master {}] [dict get $available $master]"
    }
    set needed_list {}
    foreach master [lsort [dict keys $needed]] {
      lappend needed_list "[regsub {_ASAP7_75t_\w+$} $master {}] [dict get $needed $master]"
    }
    lappend lane_rows [list $lane $register [dict size $in_reach] [join $reach_list {, }] [llength $assigned] [join $needed_list {, }] \
      [format %.2f [tcl::mathfunc::max {*}$distances]]]
    foreach name $assigned {
      lassign [dict get $used $name] - gate_name pins ties
      lassign [dict get $spare_gates $name] master group
      set tie_text [join [lmap {pin value} $ties {string cat $pin=$value}] " "]
      set output_net [lindex [lsearch -inline -index 0 $pins [lindex [dict get $spare_function $master] 0]] 1]
      lappend used_rows [format "%-22s %-20s %-22s %5s %11.2f  %-16s %s" $lane $name [regsub {_ASAP7_75t_\w+$} $master {}] $group \
        [expr {double([lindex [dict get $used $name] 4]) / $dbu}] [expr {$output_net eq "new_d" ? "new_d" : "cone"}] $tie_text]
    }
  }
}

# setup of the changed registers on the placement estimate
# The estimate read 77 to 146 ps at clip_live in the ECO design, where
# sign-off read 89 to 129, so 25 ps on the estimate keeps the 5 ps target.
set setup_margin 25.0
estimate_parasitics -placement
set timing_rows {}
set short_registers {}
foreach name $changed_registers {
  set before [expr {[dict exists $slack_before $name] ? [format %.1f [dict get $slack_before $name]] : "-"}]
  set after [d_slack [dict get $flops $name]]
  lappend timing_rows [format "%-32s %10s %10.1f" $name $before $after]
  if {$after < $setup_margin} {
    lappend short_registers $name
  }
}

# nothing placed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the metal ECO changed cells: [lrange $changed 0 9]"
}

# nets that gained or lost a pin
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
    dict set dirty $name 1
  }
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $reports/dirty_nets.txt w]
puts $channel [join [lsort [dict keys $dirty]] \n]
close $channel

# report
set distances [lmap name [dict keys $used] {expr {double([lindex [dict get $used $name] 4]) / $dbu}}]
set report [open $reports/map.txt w]
puts $report "spare gates used        [dict size $used]"
puts $report [format "distance to the cone    %.2f um worst, %.2f um mean" [tcl::mathfunc::max {*}$distances] \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
set by_type [dict create]
set by_group [dict create]
dict for {name spare} $used {
  lassign [dict get $spare_gates $name] master group
  dict incr by_type [regsub {_ASAP7_75t_\w+$} $master {}]
  dict incr by_group $group
}
puts $report "used by type            [join [lmap {type count} [lsort -stride 2 $by_type] {string cat "$type $count"}] {, }]"
puts $report "used by group           [join [lmap {group count} [lsort -stride 2 -integer $by_group] {string cat "$group $count"}] {, }]"
puts $report "nets to route again     [dict size $dirty]"
puts $report ""
puts $report "lane                   register  spares in reach  gates  worst um  in reach by type / needed by type"
foreach row $lane_rows {
  lassign $row lane register reach_count reach_list gate_count needed_list worst
  puts $report [format "%-22s %-9s %15d %6d %9s  %s / %s" $lane $register $reach_count $gate_count $worst $reach_list $needed_list]
}
puts $report ""
puts $report "lane                   spare                master                 group  distance um  output           held inputs"
puts $report [join $used_rows \n]
puts $report ""
puts $report "setup at SS, placement estimate, ps"
puts $report "register                           before      after"
puts $report [join $timing_rows \n]
close $report

if {[llength $short_registers]} {
  write_db $reports/map_failed.odb
  error "setup below $setup_margin ps on the estimate at [join $short_registers {, }], see $reports/map.txt"
}

write_db $::env(CPS_OUT)
