# Detailed route of a round's edit, in a session of its own
# The round's session holds three corners' timing and parasitics (about 8 GB), and the router needs about
# 43 GB on this die, which together pass the machine's 47 GB: the round writes its globally routed database
# and exits, and this session loads the database alone and routes the nets that have no wires.
# ECO_IN is the round's globally routed database, ECO_OUT the routed database.
source flow/settings.tcl
source flow/eco_route.tcl

set in_db $::env(ECO_IN)
set out_db $::env(ECO_OUT)
if {![file readable $in_db]} {
  error "cannot read $in_db"
}
set start [clock seconds]
read_db $in_db
set block [ord::get_db_block]
set ::block $block
step_done load

set access_nets [route_again [file rootname $out_db]]
step_done detailed_route
puts [format "%d more nets routed again for pin access" [llength $access_nets]]
foreach name $access_nets {
  puts "rerouted for pin access $name"
}
write_db $out_db
puts [format "reroute: %s written in %d s" $out_db [expr {[clock seconds] - $start}]]
