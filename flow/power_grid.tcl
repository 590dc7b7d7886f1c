set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

read_db $::env(CPS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitch from the drop budget
# The worst cell sits midway between two M9 straps on a rail fed from both
# ends, so the drop is j*r*P^2/8 along the rail plus j*P*R through the via
# stack, with j the current per um of rail and P the strap pitch. A third of
# the 14 mV is held back for the uncertainty of the power estimate, and the
# current density is doubled for placement locally twice as dense as average.
set supply 0.7
set drop_budget [expr {0.02 * $supply * 2.0 / 3.0}]
set cell_power 0.040
set current_peaking 2.0
set rail_width 0.018
set rail_pitch 0.54

# M1 and M2 in parallel at the sign-off sheet resistances, and a four-column
# stack with its single V5 cut
set rail_ohms [expr {1.0 / ($rail_width / 1.268 + $rail_width / 0.832)}]
set stack_ohms 30.0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set rail_current [expr {$cell_power / $supply * $rail_pitch / $row_area * $current_peaking}]
set a [expr {$rail_current * $rail_ohms / 8.0}]
set b [expr {$rail_current * $stack_ohms}]
set max_pitch [expr {(-$b + sqrt($b * $b + 4.0 * $a * $drop_budget)) / (2.0 * $a)}]

# M9 pairs
# Every SRAM gets a pair over its middle, every row segment a pair inside
# it, and further pairs split any span wider than the derived pitch.
set strap_width 1.6
set strap_spacing 1.2
set pair_width [expr {2.0 * $strap_width + $strap_spacing}]
set pair_clearance [expr {$pair_width / 2.0 + 0.3}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set segments [lsort -unique [lsort -real -index 0 $segments]]
foreach segment [lsort -command {apply {{a b} {expr {([lindex $a 1] - [lindex $a 0]) > ([lindex $b 1] - [lindex $b 0]) ? 1 : -1}}}} $segments] {
  lassign $segment x0 x1
  set covered 0
  foreach centre $centres {
    if {$centre >= $x0 + $pair_clearance && $centre <= $x1 - $pair_clearance} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  if {$x1 - $x0 < 2.0 * $pair_clearance} {
    error "row segment from $x0 to $x1 um is too narrow for a strap pair"
  }
  lappend centres [expr {($x0 + $x1) / 2.0}]
}

# A rail is fed only by the pairs that stand inside its row segment, and from
# one side only at each end of the segment, at the core edge or at a macro. So
# within every segment the outer pairs stand within half a pitch of its ends
# and no two pairs are more than a pitch apart. Run r2 had a segment end 14.7 um
# from its one pair, and its drop reached 2.9% there.
set centres [lsort -real -unique $centres]
foreach segment $segments {
  lassign $segment x0 x1
  set low [expr {$x0 + $pair_clearance}]
  set high [expr {$x1 - $pair_clearance}]
  set inside {}
  foreach centre $centres {
    if {$centre >= $low && $centre <= $high} {
      lappend inside $centre
    }
  }
  set previous [expr {$x0 - $max_pitch / 2.0}]
  foreach centre [concat $inside [expr {$x1 + $max_pitch / 2.0}]] {
    set gap [expr {$centre - $previous}]
    if {$gap > $max_pitch} {
      set count [expr {int(ceil($gap / $max_pitch))}]
      for {set step 1} {$step < $count} {incr step} {
        set added [expr {min(max($previous + $step * $gap / $count, $low), $high)}]
        set clear 1
        foreach centre $centres {
          if {abs($centre - $added) < $pair_width + $strap_spacing} {
            set clear 0
          }
        }
        if {$clear} {
          lappend centres $added
        }
      }
    }
    set previous $centre
  }
  set centres [lsort -real -unique $centres]
}

# core grid
# M8 straps run between two rails, so they never cover a rail and block its
# via stack, and join every M9 pair across the die and over each SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set core_width [expr {$core_right - $core_left}]
foreach centre $centres {
  set offset [expr {$centre - $core_left - ($strap_width + $strap_spacing) / 2.0}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $core_width -offset $offset -number_of_straps 1 -starts_with POWER
}
set joint_width 0.1
set joint_pitch [expr {6 * $rail_pitch}]
add_pdn_stripe -grid core -layer M8 -width $joint_width -spacing [expr {$joint_pitch / 2.0 - $joint_width}] \
  -pitch $joint_pitch -offset [expr {$rail_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# V6 and V8 arrays break the spacing rules at the default pitch. Four columns
# keep each stack narrow, so that vertical signals on M3, M5 and M7 can still
# pass under the strap.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps land on the horizontal M4 supply pins and stack up to the M8
# straps that cross the body.
set macro_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_names [$master getName]] < 0} {
    lappend macro_names [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells $macro_names -orient {R0 MY} \
  -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.784 -pitch 2.0 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

pdngen

# connectivity
# check_power_grid stops the script on a floating shape or instance
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

set report [open $reports/power_grid.txt w]
puts $report "drop budget mV          [format %.2f [expr {$drop_budget * 1e3}]]"
puts $report "cell power mW           [format %.1f [expr {$cell_power * 1e3}]]"
puts $report "row area um2            [format %.1f $row_area]"
puts $report "rail ohm/um             [format %.2f $rail_ohms]"
puts $report "rail current uA/um      [format %.3f [expr {$rail_current * 1e6}]]"
puts $report "max M9 pitch um         [format %.2f $max_pitch]"
puts $report "M9 pairs                [llength $centres]"
puts $report "pair centres um         [lmap centre $centres {format %.2f $centre}]"
close $report

write_db $::env(CPS_OUT)
