set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports
set final_dir [file dirname $::env(CPS_OUT)]
set stem [file rootname $::env(CPS_OUT)]

foreach lib $corner_liberty($setup_corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)

set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script

# final checks
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}

# reach of the spare groups
source $flow_dir/spare_reach.tcl

# database, def and netlist
# These are written before extraction, which drops the router's patches.
# The kit has no metal fill rules, so no fill is added.
write_db $::env(CPS_OUT)
write_def $stem.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $stem.v

# parasitics
# The kit has one set of extraction rules, so every corner's spef is the
# same extraction under that corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner {SS TT FF} {
  write_spef ${stem}_$corner.spef
  if {![file exists ${stem}_$corner.spef]} {
    error "extraction gave no parasitics for ${stem}_$corner.spef"
  }
}

# timing
# Each corner is timed in a session of its own, as the sign-off command does.
# With several corners loaded, the port budgets take one reference register
# for all of them, and port paths read up to 2 ps off (run r4 record).
set rows [list "corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps"]
foreach corner {SS TT FF} {
  set log $reports/timing_$corner.log
  if {[catch {exec env CPS_CORNER=$corner CPS_IN=$::env(CPS_OUT) openroad -no_splash -exit -threads $threads $flow_dir/final_timing.tcl >& $log}]} {
    error "timing at $corner failed, see $log"
  }
  set row [open $reports/timing_$corner.txt]
  lappend rows [string trimright [read $row]]
  close $row
}
set report [open $reports/final.txt w]
puts $report [join $rows \n]
close $report
report_design_area

# gds
# The layer map reads its lefs relative to the def, so the technology file is
# written beside it. The fakeram and fakeregfile macros have no layout.
set klayout_tech $final_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $klayout_tech \
  --lef-files {*}$all_lefs --reference-dir $final_dir
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {[catch {exec klayout -zz -rd design_name=$top_module -rd in_def=$stem.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$stem.gds \
  -rd tech_file=$klayout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $reports/gds.log}]} {
  error "gds streaming failed, see $reports/gds.log"
}

# KLayout only warns when a lef, a cell or a via is missing, and still writes
# the gds, so any warning stops the stage except the empty macros and the def
# unit, whose 1 nm is read exactly into the kit's 0.25 nm grid.
set log [open $reports/gds.log]
set warnings {}
foreach line [split [read $log] \n] {
  if {[regexp -nocase {warning|error} $line]
      && ![string match {*LEF Cell 'fake*' ignored. Matches GDS_ALLOW_EMPTY.} $line]
      && ![string match {Warning: DEF UNITS does not match reader DBU*} $line]} {
    lappend warnings $line
  }
}
close $log
if {[llength $warnings]} {
  error "[llength $warnings] warnings from gds streaming, see $reports/gds.log: [lindex $warnings 0]"
}

# picture
# M1 and M2 carry the rails and M8 and M9 the grid, which would cover the
# whole die, so only the signal layers from M3 to M7 are drawn.
set picture_script $reports/picture.py
set script [open $picture_script w]
puts $script {import pya

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
colours = {"30/0": 0x30c040, "40/0": 0xe03030, "50/0": 0xe0c020, "60/0": 0xc040c0, "70/0": 0x30c0c0}
for source, colour in colours.items():
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 400)}
close $script
if {[catch {exec klayout -zz -rd gds=$stem.gds -rd picture=$stem.png -r $picture_script >& $reports/picture.log}]} {
  error "picture failed, see $reports/picture.log"
}

# placement picture
source $flow_dir/placement_picture.tcl
