source flow/settings.tcl
source flow/corners.tcl
source flow/rvt.tcl

# one corner per session, because a model written with several corners loaded takes the slow clock to
# output into the fast view
set corner $::env(VIEW_CORNER)
foreach lib [concat [corner_libs $corner] [rvt_libs $corner]] {
  read_liberty $lib
}
read_db $flow_dir/final.odb

# parasitics
if {[info exists ::env(VIEWS_PLACEMENT_PARASITICS)] && $::env(VIEWS_PLACEMENT_PARASITICS)} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $flow_dir/views/$design.spef
}

# func constraints without the input drivers
# set_driving_cell can't be undone in a session, and its delay and slew would be built into every input
# check of the model, so the command is dropped from a run-time copy of the SDC
set input [open $sdc_file]
set lines [split [read $input] \n]
close $input
set model_sdc $flow_dir/views_model_$corner.sdc
set output [open $model_sdc w]
puts -nonewline $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $output
# each revision has its own core_clk period
set ::core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_sdc $model_sdc

write_sdc -no_timestamp $flow_dir/views_model_${corner}_applied.sdc
set input [open $flow_dir/views_model_${corner}_applied.sdc]
set applied [read $input]
close $input
if {[string first set_driving_cell $applied] >= 0} {
  puts "views_model_${corner}_applied.sdc still sets an input driver"
  puts "views: $corner model constraints FAIL"
  exit 1
}

write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/views/${design}_$corner.lib
puts "views: $corner model constraints PASS"
