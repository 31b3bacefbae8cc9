source flow/settings.tcl

# FINISH_WITHOUT_SPARES fills the eco stage's database instead, which gives release 1.0's base: the start of
# the base's frozen check
set from spares
set to final
if {[info exists ::env(FINISH_WITHOUT_SPARES)]} {
  set from eco
  set to base_without_spares
}
load_stage $from

# fill after routing: the fillers carry only the rails, which the router already treats as fixed, and each
# threshold flavour takes fillers of its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

save_stage $to
if {$to eq "final"} {
  write_def $flow_dir/final.def
  write_verilog $flow_dir/final.v
}
