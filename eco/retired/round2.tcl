source eco/session.tcl
source flow/eco_route.tcl

set means [clock_means]
puts "port budgets from [join [lmap clock {core_clk fab_clk} {get_full_name [lindex [at_mean_arrival $clock] end]}] {, }]"
puts "mean clock arrival [join $means {, }] ps"
set before [figures]
puts "before [join [lmap {key value} $before {string cat $key " " [expr {[string is integer $value] ? $value : [format %.2f $value]}]}] {, }]"

set round_bound [round_bound $before]

# the clock tree is frozen, so its nets and every cell with a pin on them stay as they are
set held_cells [hold_clock_cells $block 0]
puts "held: [llength $held_cells] cells with a pin on a clock net"

# the fill goes, and comes back after legalisation
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

# new and changed nets take placement estimates, and every other net keeps the extraction
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_parasitics
step_done edit_setup

# sizing and pin swaps on the failing paths, lvt first, with 5 ps of setup margin for the new wires
# Buffering is left out: on p13 its rebuffering stopped the round with RSZ-0074 (a global route that reached
# 3 of a net's 4 pins), and on p12 the round had inserted no buffer.
set setup_margin 5.0
functional
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_R
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -skip_gate_cloning
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_R
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap -skip_gate_cloning

# hold, with scan_en and scan_mode free, at a 3 ps margin for the spread between the estimates and sign-off
scan_free
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 3.0
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
functional
puts "after the edit, on estimates for the new nets"
report_worst_slack -max
report_worst_slack -min
step_done edit

# legalisation within 4 um across and 1 um up or down, under the round's 5 um
legalise_changed $cells_before -max_displacement {4 1}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
step_done placement

lassign [snapshot] cells_after nets_after
set summary [edit_summary $cells_before $cells_after]
touched_within 2 $summary $round_bound

# only the nets of the touched cells are routed again
set rerouted [nets_to_route $summary $nets_before $nets_after]
destroy_wires $rerouted
foreach name $rerouted {
  puts "rerouted $name"
}
puts "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file [file rootname $out_db]_congestion.rpt
step_done global_route
# the detailed route and the figures after it run in sessions of their own (eco/reroute.tcl, eco/after.tcl),
# since this session's timing data and the router's memory together pass the machine's
release_cells $held_cells
set output [open [file rootname $out_db]_before.txt w]
puts $output $before
close $output
write_db [file rootname $out_db]_grouted.odb
puts [format "round 2: %s written in %d s, for the detailed route" [file rootname $out_db]_grouted.odb \
  [expr {[clock seconds] - $block_start}]]
