source flow/settings.tcl

# the committed SDC sources the sign-off helpers and measures the port budgets on the clock tree as it is
# read, and write_sdc keeps the result as plain numbers and reference pins, so the hand-off file stands
# alone beside the netlist and SPEF
set mode $::env(VIEW_MODE)
read_views
read_db $flow_dir/final.odb

# parasitics
if {[info exists ::env(VIEWS_PLACEMENT_PARASITICS)] && $::env(VIEWS_PLACEMENT_PARASITICS)} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $flow_dir/views/$design.spef
}

# each revision has its own core_clk period
set ::core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $flow_dir/views/${design}_$mode.sdc
