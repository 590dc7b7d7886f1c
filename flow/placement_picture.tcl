set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units and their highlight groups
# The gui has eight highlight groups with fixed colours, and the legend names
# the same colours.
set unit_groups {
  lanes                     0 green      {lane}
  builders                  1 yellow     {builder}
  egress                    2 cyan       {egress}
  {ingress, parser, config} 3 magenta    {ingress parser config}
  {beam map}                7 blue       {beam_map}
  {timer, clock control}    5 dark_green {symbol_timer clock_control reset_sync}
  {spare cells}             4 red        {spare}
}
foreach {title group colour modules} $unit_groups {
  foreach module $modules {
    set module_group($module) $group
  }
}

# cells named by hierarchy
set unit_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  set group {}
  if {[string match spare_* $name]} {
    set group $module_group(spare)
  } elseif {[regexp {^g_slice\[\d+\]\.u_(\w+)\.} $path -> module] || [regexp {^u_(\w+)\.} $path -> module]} {
    if {[info exists module_group($module)]} {
      set group $module_group($module)
    }
  }
  dict set unit_of $name $group
}

# cells named by number
# Yosys names most gates by number only, so such a gate takes the unit that
# most of its neighbours on signal nets belong to. Nets of more than 40 pins
# (reset, scan enable) are left out, because they would join every unit.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $unit_of $name]} {
      lappend members $name
    }
  }
  if {[llength $members] < 2 || [llength $members] > 40} {
    continue
  }
  foreach name $members {
    lappend neighbours($name) {*}$members
  }
}
for {set round 0} {$round < 50} {incr round} {
  set changes {}
  dict for {name group} $unit_of {
    if {$group ne "" || ![info exists neighbours($name)]} {
      continue
    }
    set votes {}
    foreach other $neighbours($name) {
      set vote [dict get $unit_of $other]
      if {$vote ne ""} {
        dict incr votes $vote
      }
    }
    set best {}
    set most 0
    foreach vote [lsort [dict keys $votes]] {
      if {[dict get $votes $vote] > $most} {
        set best $vote
        set most [dict get $votes $vote]
      }
    }
    if {$best ne ""} {
      lappend changes $name $best
    }
  }
  if {![llength $changes]} {
    break
  }
  foreach {name group} $changes {
    dict set unit_of $name $group
  }
}
array unset neighbours

# picture area
# The legend takes a strip under the die, and the area is widened to keep the
# picture at twice its height.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set legend_height 10.0
set margin 1.0
set area_height [expr {$die_height + $legend_height + 2 * $margin}]
set area_width [expr {2 * $area_height}]
set area_left [expr {($die_width - $area_width) / 2}]
set picture_area [list $area_left [expr {-$legend_height - $margin}] \
  [expr {$area_left + $area_width}] [expr {$die_height + $margin}]]

# macro names
# Table T of slice S is named table S.T, and any other macro after the
# innermost wrapper that is not a generate block or the memory itself.
proc macro_label {name} {
  set path [string map {\\ {}} $name]
  if {[regexp {g_slice\[(\d+)\]\..*g_table\[(\d+)\]} $path -> slice table]} {
    return "table $slice.$table"
  }
  set levels [lsearch -all -inline -not -regexp [split $path .] {^(g_.*|u_ram|u_macro)$}]
  return [string map {_ { }} [regsub {^u_} [lindex $levels end] {}]]
}

set labels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend labels $x $y center white 13 [macro_label [$inst getName]]
  }
}

# legend
# The gui gives no text metrics, so entries are spaced by an estimate of each
# title's width in pixels.
set picture_width 1600
set pixels_per_micron [expr {$picture_width / $area_width}]
set x [expr {$area_left + 40.0 / $pixels_per_micron}]
set y [expr {-$legend_height / 2}]
foreach {title group colour modules} [list {*}$unit_groups {other cells} {} #808080 {}] {
  lappend labels $x $y {left center} $colour 16 \u25a0
  set x [expr {$x + 24.0 / $pixels_per_micron}]
  lappend labels $x $y {left center} white 14 $title
  set x [expr {$x + (10.0 * [string length $title] + 40.0) / $pixels_per_micron}]
}

# render
# The highlight groups exist only in the gui, so the picture is drawn in an
# offscreen gui session. Every error is caught inside it, because an error
# there leaves the gui waiting for input.
set placement_picture [file normalize ${stem}_placement.png]
file delete -force $placement_picture
set picture_status 1
set picture_message "the gui did not run"
set ::env(QT_QPA_PLATFORM) offscreen
set show_status [catch {
  gui::show {
    set ::picture_status [catch {
      dict for {name group} $::unit_of {
        if {$group ne ""} {
          gui::highlight_inst $name $group
        }
      }
      foreach {x y anchor colour size text} $::labels {
        add_label -position [list $x $y] -anchor $anchor -color $colour -size $size $text
      }
      save_image -area $::picture_area -width $::picture_width \
        -display_option {Layers/* false} \
        -display_option {Nets/* false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Instances/Names false} \
        $::placement_picture
    } ::picture_message]
    gui::hide
  } true
} show_message]
if {$show_status} {
  error "placement picture failed: $show_message"
}
if {$picture_status} {
  error "placement picture failed: $picture_message"
}
if {![file exists $placement_picture]} {
  error "placement picture $placement_picture was not written"
}
