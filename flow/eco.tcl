source flow/settings.tcl
source flow/corners.tcl
source flow/rvt.tcl
source flow/eco_route.tcl
set block_start [clock seconds]

# OpenRCX rewrites the wires of the session that runs it and drops the router's patches, so the extraction
# runs in a session of its own
proc extract_in_own_session {database spef} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef /usr/bin/time -f "extraction peak memory %M kB" \
    openroad -no_splash -exit flow/extract.tcl > [file rootname $spef]_extract.log 2>@1
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

# the SDC is read again on each new set of parasitics, because the port budgets take the port registers'
# mean clock arrival when it is read
proc read_constraints {} {
  uplevel #0 {read_sdc $sdc_file}
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc corner_slacks {} {
  set slacks [dict create]
  foreach corner {ss tt ff} {
    foreach {delay kind} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "no $kind path at $corner"
      }
      dict set slacks $corner $kind [format %.2f [get_property [lindex $paths 0] slack]]
    }
    puts [format "%s: setup %s ps, hold %s ps" $corner [dict get $slacks $corner setup] [dict get $slacks $corner hold]]
  }
  return $slacks
}

# the SDC takes the core clock from here, so the later timing rounds can tighten it
set ::core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1

# views and database
read_corner_views
foreach corner {ss tt ff} {
  foreach lib [rvt_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/repaired.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $rvt_lef
}
set block [ord::get_db_block]
step_done load

# parasitics before the edit
extract_in_own_session $flow_dir/repaired.odb $flow_dir/eco_before.spef
read_constraints
step_done extraction

puts "repaired, before the eco"
set slacks_before [corner_slacks]
report_tns
report_check_types -max_slew -max_capacitance -violators
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

# unbuffered scan_in ports
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lappend unbuffered $bterm
}

set hold_worst [sta::worst_slack -min]
set setup_worst [sta::worst_slack -max]
puts [format "to repair: %d unbuffered scan_in ports, hold %.2f ps, setup %.2f ps, %d slew and %d capacitance violations" \
  [llength $unbuffered] $hold_worst $setup_worst $slew_violations $capacitance_violations]
if {![llength $unbuffered] && $hold_worst >= 0 && $setup_worst >= 0 && !$slew_violations && !$capacitance_violations} {
  # the copy keeps its source's date, which would leave it older than the stage hash and rerun the stage
  file copy -force $flow_dir/repaired.odb $flow_dir/eco.odb
  file mtime $flow_dir/eco.odb [clock seconds]
  puts "nothing to repair, eco.odb is an unchanged copy of repaired.odb"
  exit 0
}

lassign [snapshot] cells_before nets_before

global_route -start_incremental

# scan_in port buffers
# Databases routed before the clock tree stage buffered the scan_in ports can lack them. The buffer is made
# in the database as in that stage, since the resizer finds no net of an input port by name.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm $unbuffered {
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  set box [$bterm getBBox]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  set net [odb::dbNet_create $block scan_in_net_$chain]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set x [expr {min(max([$box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_in_buffer_$chain added at [$bterm getName]"
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# slew, capacitance and setup, lvt first
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_R
if {$slew_violations || $capacitance_violations} {
  set_dont_use *_ASAP7_75t_SL
  repair_design
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use_cells
}
if {[sta::worst_slack -max] < 0} {
  set_dont_use *_ASAP7_75t_SL
  repair_timing -setup -sequence sizeup,swap
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use_cells
  repair_timing -setup -sequence sizeup,swap
}
set setup_floor [expr {min([sta::worst_slack -max], 0.0)}]

# hold
# The 3 ps margin covers the spread between this extraction and sign-off's.
set hold_margin 3.0
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin

# endpoints left by the resizer (RSZ-0064)
set eco_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend endpoints $endpoint
    }
  }
  set inserted 0
  foreach endpoint $endpoints {
    if {[get_property $endpoint slack_max] < 30.0} {
      puts "hold endpoint [get_full_name $endpoint] left: too little setup slack for a delay cell"
      continue
    }
    incr eco_buffers
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $endpoint \
      -buffer_name eco_hold_buffer_$eco_buffers -net_name eco_hold_net_$eco_buffers
    incr inserted
    puts "eco_hold_buffer_$eco_buffers at [get_full_name $endpoint]"
  }
  if {!$inserted} break
}
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
puts "after the edit, on estimates for the new nets"
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack -max] < $setup_floor} {
  error [format "setup %.2f ps after the edit, below %.2f ps" [sta::worst_slack -max] $setup_floor]
}
step_done edit

# legalise new and resized cells only
legalise_changed $cells_before
global_connect
step_done placement

# edit summary
lassign [snapshot] cells_after nets_after
set summary [edit_summary $cells_before $cells_after]
puts [format "eco: %d cells added, %d resized, %d moved, %d rewired, %d removed" \
  [llength [dict get $summary added]] [llength [dict get $summary resized]] [llength [dict get $summary moved]] \
  [llength [dict get $summary rewired]] [llength [dict get $summary removed]]]

set rerouted [nets_to_route $summary $nets_before $nets_after]
destroy_wires $rerouted
foreach name $rerouted {
  puts "rerouted $name"
}
puts "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/congestion_eco.rpt
step_done global_route

set routed [route_held $flow_dir/eco]
step_done detailed_route
puts [format "%d nets routed again for the edit, with every other net held" [llength $routed]]

# parasitics after the route, from a copy of the routed database
write_db $flow_dir/eco_extract.odb
extract_in_own_session $flow_dir/eco_extract.odb $flow_dir/eco.spef
file delete $flow_dir/eco_extract.odb
read_constraints
step_done extraction_after

# slack before and after
puts "routed, after the eco"
set slacks_after [corner_slacks]
report_tns
report_check_types -max_slew -max_capacitance -violators
puts "corner  setup before  setup after  hold before  hold after"
foreach corner {ss tt ff} {
  puts [format "%-6s  %12s  %11s  %11s  %10s" $corner [dict get $slacks_before $corner setup] \
    [dict get $slacks_after $corner setup] [dict get $slacks_before $corner hold] [dict get $slacks_after $corner hold]]
}
foreach corner {ss tt ff} {
  set before [dict get $slacks_before $corner setup]
  set after [dict get $slacks_after $corner setup]
  if {$after < min($before, 0.0)} {
    error [format "setup at %s fell from %.2f to %.2f ps" $corner $before $after]
  }
}

save_stage eco
puts [format "eco stage: %d s in all" [expr {[clock seconds] - $block_start}]]
step_done save
