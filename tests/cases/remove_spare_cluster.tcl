source flow/settings.tcl
source flow/spare_plan.tcl

# a cluster as column_row, or a glob such as * for every cluster
set clusters $::env(SPARE_CLUSTERS)
read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

set members {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}${clusters}_* [$inst getName]]} {
    lappend members $inst
  }
}
set tie_nets {}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}${clusters}_tie_low [$net getName]]} {
    lappend tie_nets $net
  }
}
if {![llength $members] || ![llength $tie_nets]} {
  error "no spares or no tie net of cluster $clusters in $::env(SPARE_CASE_IN)"
}
foreach inst $members {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
puts "removed [llength $members] spares and [llength $tie_nets] tie nets, clusters $clusters"

write_db $::env(SPARE_CASE_OUT)
