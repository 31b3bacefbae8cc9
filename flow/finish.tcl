source flow/settings.tcl

load_stage routed

# fill after routing: the fillers carry only the rails, which the router already treats as fixed, and each
# threshold flavour takes fillers of its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# a Verilog reader refuses a cell and a net of one name, which the clock tree stage gives its root and
# delay buffers, so such an instance takes a suffix
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    puts "renamed $name"
  }
}

save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
