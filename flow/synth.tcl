source flow/settings.tcl
yosys -import
package require json

set netlist $::env(CPS_OUT)
set reports $::env(CPS_REPORTS)
file mkdir $reports [file dirname $netlist]

# design files
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set sources [dict get $design files]

# cells and macros as black boxes
set libraries [list {*}$synth_logic_liberty $synth_flop_liberty {*}$macro_liberty]
foreach library $libraries {
  read_liberty -lib $library
}

# elaborate
yosys read_slang --top $top --ignore-assertions {*}$sources
hierarchy -check -top $top
chformal -remove
delete t:\$print

# register names
# the wire that each register drives is marked, so that its flops are later named after that
# register and not after another name of the same net, which lets equivalence match them by name
yosys setattr -set register_output 1 t:*dff* %x:+\[Q\] t:*dff* %d

# coarse
synth -top $top -flatten -run :fine
opt_clean -purge

# fine
# yosys's own abc pass is skipped, so that the liberty mapping below sees the whole of the logic,
# and adders get a kogge-stone carry tree in place of the kit's full adder cells
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# flop names
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_liberty {*}$dont_use_args
opt
setundef -zero

# logic
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load"
close $channel
set liberty_args {}
foreach library $synth_logic_liberty {
  lappend liberty_args -liberty $library
}
abc -D $abc_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# ties
# every constant pin gets a tie cell of its own, placed beside it, because one shared tie
# net would cross the die and break the slew limit
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}[list $synth_driver A Y]

# reports
set stat_args {}
foreach library $libraries {
  lappend stat_args -liberty $library
}
tee -o $reports/check.txt check -mapped
tee -o $reports/stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
