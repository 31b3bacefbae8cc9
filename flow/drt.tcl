source flow/settings.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners grouted

set_routing_layers -signal M2-M7 -clock M4-M7
# bounds the run time, since p06 spent up to 12 minutes a pass on its last dozen markers
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 40 -drc_report_iter_step 8 -verbose 1

save_stage routed
