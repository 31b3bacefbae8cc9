# Design-rule check of the held route's new wires, in a session of its own
# The scratch session of flow/held_route.tcl holds every other net as special wiring, and the router checks
# neither corner spacing nor end-of-line rules from a special wire's corners and line ends against its new
# wires: the markers that the routing check then finds lie between a routed net and a held one. This
# session reads the spliced database, where every net is a regular net again, and runs the router's own
# checker over the boxes that route_held in flow/eco_route.tcl gives, so that those markers are found before
# the stage ends. The guides go first, as in a check of a routed database, and every routing layer is checked.
# HELD_CHECK_DB is the spliced database, HELD_CHECK_BOXES a file of boxes in database units, one a line,
# and HELD_CHECK_REPORT the prefix of the reports, one a box.
set_thread_count $::env(FLOW_THREADS)
set input [open $::env(HELD_CHECK_BOXES)]
set boxes [split [string trim [read $input]] \n]
close $input
if {![llength $boxes]} {
  error "no box to check in $::env(HELD_CHECK_BOXES)"
}
read_db $::env(HELD_CHECK_DB)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set index 0
foreach box $boxes {
  if {[llength $box] != 4} {
    error "box '$box' in $::env(HELD_CHECK_BOXES) is not four coordinates"
  }
  drt::check_drc -box $box -output_file $::env(HELD_CHECK_REPORT)_$index.rpt -marker_name held_check_$index
  puts "box $index markers [[$block findMarkerCategory held_check_$index] getMarkerCount]"
  incr index
}
puts "held check done"
