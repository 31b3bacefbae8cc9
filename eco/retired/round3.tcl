source eco/session.tcl
source flow/eco_route.tcl

set means [clock_means]
proc reference_pins {} {
  functional
  lmap clock {core_clk fab_clk} {get_full_name [lindex [at_mean_arrival $clock] end]}
}
set references [reference_pins]
puts "port budgets from [join $references {, }]"
puts "mean clock arrival [join $means {, }] ps"
set before [figures]
puts "before [join [lmap {key value} $before {string cat $key " " [expr {[string is integer $value] ? $value : [format %.2f $value]}]}] {, }]"

set round_bound [round_bound $before]

# Registers may take a faster flavour in this round. The capture flop left failing after round 2 is RVT, and
# its 43.8 ps setup time at SS is the largest term left on its path. A register's clock pin changes its leaf's
# load by about 0.01 fF, so the port budgets' reference registers and the mean clock arrival are checked at
# the end. Cells that drive a clock net (tree buffers and clock gates) stay as they are.
proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# setup is judged against a margin, since sign-off's extraction and port budgets read a few tenths of a
# picosecond away from the round's
set setup_margin 3.0
proc shortfall {} {
  set sum 0.0
  foreach {name record} [core_endpoints $::setup_margin 0 ss] {
    set sum [expr {$sum + [lindex $record 0] - $::setup_margin}]
  }
  return $sum
}

# hold at each corner, with scan_en and scan_mode free, may not end below the lower of 2 ps and its value
# before the round
set hold_floor {}
foreach corner {ss tt ff} {
  dict set hold_floor $corner [expr {min(2.0, [dict get $before scan_hold_$corner])}]
}
proc hold_kept {} {
  scan_free
  foreach corner {ss tt ff} {
    if {[sta::worst_slack -min -scene $corner] < [dict get $::hold_floor $corner] - 0.001} {
      return 0
    }
  }
  return 1
}
proc electrical_kept {} {
  expr {[sta::max_slew_violation_count] <= [dict get $::before slew]
        && [sta::max_capacitance_violation_count] <= [dict get $::before capacitance]}
}

# one swap at a time, worst endpoint first; a swap stays only where it lowers the setup shortfall against the
# margin without breaking an electrical limit. Hold is mended afterwards with delay cells, because the faster
# capture flop also launches its scan chain neighbour's SI path, which it takes below zero at FF.
lassign [snapshot] cells_before nets_before
set kept {}
set tried {}
set rejected {}
for {set pass 1} {$pass <= 3} {incr pass} {
  functional
  set short [core_endpoints $setup_margin 1 ss]
  if {![llength $short]} break
  set candidates {}
  foreach {name record} $short {
    lassign $record slack start launch end_unit role pin cells
    foreach cell $cells {
      lassign $cell inst_name cell_name cell_unit inst
      if {[dict exists $tried $inst_name] || [drives_clock $inst]} continue
      if {[faster_cell $cell_name] eq ""} continue
      dict set tried $inst_name 1
      lappend candidates [list $inst_name $slack $inst]
    }
  }
  if {![llength $candidates]} break
  set count_before [dict size $kept]
  foreach candidate $candidates {
    lassign $candidate name slack inst
    if {[dict size $kept] >= $round_bound} break
    functional
    set original [get_name [$inst cell]]
    set faster [faster_cell $original]
    set worst_before [sta::worst_slack -max -scene ss]
    set shortfall_before [shortfall]
    replace_cell $inst $faster
    set shortfall_after [shortfall]
    set reason ""
    if {$shortfall_after <= $shortfall_before + 0.01} {
      set reason [format "shortfall %.2f to %.2f ps" $shortfall_before $shortfall_after]
    } elseif {[sta::worst_slack -max -scene ss] < $worst_before - 0.001} {
      set reason [format "worst setup %.2f to %.2f ps" $worst_before [sta::worst_slack -max -scene ss]]
    } elseif {![electrical_kept]} {
      set reason "slew or capacitance"
    }
    if {$reason eq ""} {
      dict set kept $name [list $original [get_name $faster] [format %.2f [expr {$shortfall_after - $shortfall_before}]]]
      puts [format "swap %s %s to %s, shortfall %.2f to %.2f ps" $name $original [get_name $faster] $shortfall_before $shortfall_after]
    } else {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      lappend rejected [list $name $original [get_name $faster] $reason]
      puts "no swap $name $original to [get_name $faster] ($reason)"
    }
  }
  functional
  puts [format "pass %d: %d endpoints under %.1f ps, %d candidates, %d kept, %d s" $pass [expr {[llength $short] / 2}] \
    $setup_margin [llength $candidates] [expr {[dict size $kept] - $count_before}] [expr {[clock seconds] - $block_start}]]
}

# the port budgets stay as they were
set references_after [reference_pins]
if {$references_after ne $references} {
  error "the port budgets' reference registers moved from [join $references {, }] to [join $references_after {, }]"
}
set means_after [clock_means]
foreach entry $means entry_after $means_after {
  lassign $entry clock corner mean
  lassign $entry_after clock_after corner_after mean_after
  if {abs($mean_after - $mean) > 0.01} {
    error "the mean $clock arrival at $corner moved from $mean to $mean_after ps"
  }
}
puts "mean clock arrival after [join $means_after {, }] ps"

dict for {name swap} $kept {
  puts "swapped $name [join $swap { }]"
}
set counts {}
dict for {name swap} $kept {
  dict incr counts [flavour [lindex $swap 0]]_to_[flavour [lindex $swap 1]]
}
puts "cells_swapped [dict size $kept] ([join [lmap {kind count} $counts {string cat "$kind $count"}] {, }]), tried and left [llength $rejected]"
step_done swaps

# The clock tree is frozen, so its buffers and clock gates are held. Registers are not, because the hold
# repair puts its delay cell on a register's output net (RSZ-3009 where the register is held), and it may
# use no cell but the HB delay cells, so no register is resized.
set held_cells [hold_clock_cells $block 1]

# Swaps keep their footprints and wires, so the incremental global route starts after them, and only the
# nets that the hold repair adds or rewires are routed again.
remove_fillers
lassign [snapshot] cells_swapped nets_swapped
global_route -start_incremental
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_parasitics

# hold with HB cells, with scan_en and scan_mode free
scan_free
set_dont_use *
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 2.0
unset_dont_use *
set_dont_use $dont_use_cells
if {![hold_kept]} {
  error "hold after the repair: [join [lmap corner {ss tt ff} {format "%s %.2f ps" $corner [sta::worst_slack -min -scene $corner]}] {, }]"
}
functional
puts "after the edit, on estimates for the new nets"
report_worst_slack -max
report_worst_slack -min
step_done hold

legalise_changed $cells_swapped -max_displacement {4 1}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
step_done placement

lassign [snapshot] cells_after nets_after
set summary [edit_summary $cells_before $cells_after]
touched_within 3 $summary $round_bound

# Only the nets of new and resized cells, and nets whose pins changed, are routed again. A swap keeps its
# wires, and a rewired register's other nets, its clock leaf among them, keep theirs.
set route_summary [dict replace $summary resized [lmap entry [dict get $summary resized] {
  lassign $entry name original final
  if {[flavour_free $original] eq [flavour_free $final]} continue
  set entry
}]]
set rerouted [nets_to_route [dict replace $route_summary rewired {}] $nets_swapped $nets_after]
destroy_wires $rerouted
foreach name $rerouted {
  puts "rerouted $name"
}
puts "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file [file rootname $out_db]_congestion.rpt
step_done global_route

# detailed route and the figures after it in sessions of their own (eco/reroute.tcl, eco/after.tcl)
release_cells $held_cells
set output [open [file rootname $out_db]_before.txt w]
puts $output $before
close $output
write_db [file rootname $out_db]_grouted.odb
puts [format "round 3: %s written in %d s, for the detailed route" [file rootname $out_db]_grouted.odb \
  [expr {[clock seconds] - $block_start}]]
