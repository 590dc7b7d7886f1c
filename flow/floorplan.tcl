set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

# netlist
foreach lef $all_lefs {
  read_lef $lef
}
read_verilog $::env(CPS_IN)
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/scan_swap.tcl

# measured area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# outline
# The die is exactly twice as wide as tall and the core sits 2.16 um inside it
# (eight rows, forty sites). Its height is rounded up to whole rows, so the
# starting utilization comes out at or just under the target.
set target_utilization 0.54
set row_height 0.27
set site_width 0.054
set track_pitch 0.048
set track_offset 0.012
set margin 2.16

# The outline was fixed at RTL freeze from the frozen netlist's 8,691.7 um2 of
# cells and 10,393.2 um2 of macros, and no longer follows the netlist, so that
# an ECO keeps it.
set frozen_cell_area 8691.7
set frozen_macro_area 10393.2
set core_target [expr {($frozen_cell_area + $frozen_macro_area) / $target_utilization}]

# (2H - 2m)(H - 2m) = core area, solved for the die height H
set die_height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_target))) / 4.0}]
set core_rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {2.0 * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_script

# macros by master and path
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The first index in a table's path is its RU, the second its parity.
set tables [dict create]
foreach inst [find_macros fakeram_256x64 {builder}] {
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp {\[(\d+)\].*\[([01])\]} $path -> ru parity]} {
    error "table macro $path names no RU and parity"
  }
  dict set tables $ru [lindex {even odd} $parity] $inst
}
set beam_map [find_macros fakeram_256x128 {beam}]
set fifo_low [find_macros fakeregfile_128x64 {low}]
set fifo_high [find_macros fakeregfile_128x64 {high}]
set macro_total [llength [find_macros fakeram_256x64 .]]
incr macro_total [llength [find_macros fakeram_256x128 .]]
incr macro_total [llength [find_macros fakeregfile_128x64 .]]
set lanes [dict size $tables]
set columns [expr {$lanes / 2}]
if {$lanes < 6 || $lanes > 8 || $lanes % 2 != 0 || [llength $beam_map] != 1 || [llength $fifo_low] != 1 || [llength $fifo_high] != 1 || $macro_total != 2 * $lanes + 3} {
  error "expected two table macros for each of 6 or 8 RUs, one beam map and two FIFO macros, found $macro_total macros"
}
dict for {ru pair} $tables {
  if {[dict size $pair] != 2} {
    error "RU $ru has [dict size $pair] table macros"
  }
}

# Every signal pin of these macros lies on the master's west edge, so R0
# faces the pins west and MY faces them east.
proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size [dict get $tables 0 even]] table_width table_height
lassign [master_size $beam_map] beam_width beam_height
lassign [master_size $fifo_low] fifo_width fifo_height
set pin_halo 5.0
set edge_halo 2.0

# x budget of the core, west to east
set input_strip 10.0
set column_gap 2.0
set east_region 20.0
set fifo_x $input_strip
set beam_x [expr {$fifo_x + $fifo_width + $pin_halo + $edge_halo}]
set west_region [expr {$beam_x + $beam_width + $pin_halo + $edge_halo}]
set channel [expr {($core_width - $west_region - $east_region - 2.0 * $columns * $table_width - ($columns - 1) * $column_gap) / $columns}]
if {$channel < 15.0} {
  error "slice channels of [format %.2f $channel] um are under 15 um: the outline is too small"
}
set column_pitch [expr {2.0 * $table_width + $channel + $column_gap}]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Macros go on the site grid in x, and in y on the M4 track grid, where their
# pins then lie on tracks.
proc place_macro_at {inst x y orient} {
  global margin dbu pin_halo edge_halo site_width track_pitch
  $inst setOrient $orient
  set x [expr {[snap $x $site_width] + $margin}]
  set y [snap [expr {$y + $margin}] $track_pitch]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  # halo in master coordinates, where the pin edge is the west edge
  odb::dbBox_create $inst [expr {round(-$pin_halo * $dbu)}] [expr {round(-$edge_halo * $dbu)}] \
    [expr {round($edge_halo * $dbu)}] [expr {round($edge_halo * $dbu)}]
}

# west region: FIFO pair stacked at mid height, beam map beside it
set middle [expr {$core_height / 2.0}]
place_macro_at $fifo_low $fifo_x [expr {$middle - $edge_halo - $fifo_height}] MY
place_macro_at $fifo_high $fifo_x [expr {$middle + $edge_halo}] MY
place_macro_at $beam_map $beam_x [expr {$middle - $beam_height / 2.0}] MY

# slices: RU c north and RU c + lanes/2 south in column c
for {set column 0} {$column < $columns} {incr column} {
  set even_x [expr {$west_region + $column * $column_pitch}]
  set odd_x [expr {$even_x + $table_width + $channel}]
  foreach ru [list $column [expr {$column + $columns}]] y [list [expr {$core_height - $table_height}] 0.0] {
    place_macro_at [dict get $tables $ru even] $even_x $y MY
    place_macro_at [dict get $tables $ru odd] $odd_x $y R0
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# The halos have done their work once the rows are cut. pdngen reads them
# unmirrored on MY macros, so they are taken off again.
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    odb::dbBox_destroy $halo
  }
}

# Global placement may fill only half of each channel's rows. The rest is
# left for the SRAM hold buffers and the later ECO.
set channel_density 50
for {set column 0} {$column < $columns} {incr column} {
  set x0 [expr {$margin + $west_region + $column * $column_pitch + $table_width}]
  set x1 [expr {$x0 + $channel}]
  foreach y0 [list [expr {$margin + $core_height - $table_height}] $margin] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y0 + $table_height) * $dbu)}]]
    $blockage setMaxDensity $channel_density
  }
}

# every row segment needs a tap
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach x [dict get $taps [$box yMin]] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    error "row [$row getName] has no tap cell"
  }
}

# pins
# West and east pins are on M4, north and south pins on M5, each on a track
# and spread in order over its share of the edge.
proc place_edge_pins {names edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical track_pitch track_offset
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set track [expr {[snap [expr {$along - $track_offset}] $track_pitch] + $track_offset}]
    switch $edge {
      west {
        set location [list 0.1 $track]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location $location -pin_size {0.2 0.024} -force_to_die_boundary
      }
      east {
        set location [list [expr {$die_width - 0.1}] $track]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location $location -pin_size {0.2 0.024} -force_to_die_boundary
      }
      south {
        set location [list $track 0.1]
        place_pin -pin_name $name -layer $pin_layer_vertical -location $location -pin_size {0.024 0.2} -force_to_die_boundary
      }
      north {
        set location [list $track [expr {$die_height - 0.1}]]
        place_pin -pin_name $name -layer $pin_layer_vertical -location $location -pin_size {0.024 0.2} -force_to_die_boundary
      }
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ingress: low half of the beat below mid height, high half above, controls between
set west_pins [concat [bus in_tdata 128] [bus in_tkeep 16] in_tlast in_tvalid in_tready]
place_edge_pins [lrange $west_pins 0 63] west [expr {$die_height * 0.1}] [expr {$die_height * 0.45}]
place_edge_pins [lrange $west_pins 128 end] west [expr {$die_height * 0.45}] [expr {$die_height * 0.55}]
place_edge_pins [lrange $west_pins 64 127] west [expr {$die_height * 0.55}] [expr {$die_height * 0.9}]

# egress across the middle of the east edge
set east_pins [concat [bus eg_tdata 128] [bus eg_tkeep 16] eg_tlast [bus eg_tdest 4] eg_tvalid eg_tready]
place_edge_pins $east_pins east [expr {$die_height * 0.1}] [expr {$die_height * 0.9}]

# clock, reset and tick at the middle of the south edge, beside the timer
set centre [expr {$die_width / 2.0}]
place_edge_pins [concat [bus sym_num 16] sym_tick] south [expr {$centre - 14.0}] [expr {$centre - 1.0}]
place_edge_pins {clk} south [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins {rst_n} south [expr {$centre + 1.0}] [expr {$centre + 2.0}]

# scan ports over the strip of their chain, enable in the middle
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [expr {$margin + ($chain + 0.5) * $core_width / $scan_chains}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$strip - 2.0}] [expr {$strip + 2.0}]
}
place_edge_pins {scan_en} north [expr {$centre + 3.0}] [expr {$centre + 4.0}]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}

# report
set report [open $reports/floorplan.txt w]
puts $report "standard cells      [format %9d $cell_count]"
puts $report "cell area um2       [format %9.1f $cell_area]"
puts $report "macro area um2      [format %9.1f $macro_area]"
puts $report "target utilization  [format %9.3f $target_utilization]"
puts $report "die um              [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "core um             [format %.3f $core_width] x [format %.3f $core_height]"
puts $report "core area um2       [format %9.1f [expr {$core_width * $core_height}]]"
puts $report "utilization         [format %9.4f $utilization]"
puts $report "channel um          [format %9.3f $channel]"
puts $report "column pitch um     [format %9.3f $column_pitch]"
puts $report ""
puts $report "macro x y orient (um, lower left)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat [find_macros fakeram_256x64 .] [find_macros fakeram_256x128 .] [find_macros fakeregfile_128x64 .]]] {
  set box [$inst getBBox]
  puts $report "[string map {\\ {}} [$inst getName]] [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] [$inst getOrient]"
}
close $report

write_db $::env(CPS_OUT)
