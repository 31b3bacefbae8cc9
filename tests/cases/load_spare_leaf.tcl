source flow/settings.tcl
source flow/spare_plan.tcl

# a bad input for the spare check: the leaf of one spare flop also drives a clock inverter whose output drives
# a net, so that leaf feeds more than registers and the tree builder's dummy loads
read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

set flop [$block findInst ${spare_prefix}$::env(SPARE_CLUSTER)_flop_0]
if {$flop eq "NULL"} {
  error "no spare flop ${spare_prefix}$::env(SPARE_CLUSTER)_flop_0 in $::env(SPARE_CASE_IN)"
}
set leaf [[$flop findITerm CLK] getNet]
set load [odb::dbInst_create $block [[ord::get_db] findMaster CKINVDCx5p33_ASAP7_75t_L] spare_case_leaf_load]
set output [odb::dbNet_create $block spare_case_leaf_load_out]
[$load findITerm A] connect $leaf
[$load findITerm Y] connect $output
$load setLocation {*}[$flop getLocation]
$load setPlacementStatus PLACED
puts "[$leaf getName] also drives [$load getName]"

write_db $::env(SPARE_CASE_OUT)
