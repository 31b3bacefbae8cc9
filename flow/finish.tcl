source flow/settings.tcl

load_stage routed

# fill after routing: the fillers carry only the rails, which the router already treats as fixed
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
