source flow/settings.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners cts
unset_case_analysis [get_ports {scan_en scan_mode}]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry the cell pins, and detailed routing spent most of p06's 3.6 hours on them at a flat 0.25
# (M2 32%, M3 44% used, M4 to M6 16 to 22%), so the global routes are pushed up from them
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

pin_access
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# the port budgets refer to the mean clock arrival at the port registers, which the SDC fixes when it is
# read, so it is read again on the global-route parasitics
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en scan_mode}]
report_worst_slack -max
report_tns
report_worst_slack -min

# the placement estimate was optimistic on the long select and bus nets, so setup is repaired again
# on the global routes, then hold that the sizing moved
# the margins cover what detailed routing added in p08: 69 pins up to 7% over the slew limit, and setup
# 9 ps worse than at global route
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence unbuffer,sizeup,swap,buffer,clone
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

global_connect
save_stage grouted
