# Detailed route of a round's edit, in a session of its own
# The round's session holds three corners' timing and parasitics, and writes its globally routed database
# and exits. This session loads that database alone and routes the nets that have no wires, with every
# other net held (route_held in flow/eco_route.tcl).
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

# a round whose edits are threshold swaps alone leaves every net wired, since the flavours of a cell share
# one footprint and pins, and then nothing is routed and the database is written as it is
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  set routed [route_held [file rootname $out_db]]
  step_done detailed_route
  puts [format "%d nets routed with every other net held" [llength $routed]]
} else {
  puts "every net has its wires: nothing to route"
}
write_db $out_db
puts [format "reroute: %s written in %d s" $out_db [expr {[clock seconds] - $start}]]
