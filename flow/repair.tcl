source flow/settings.tcl
source flow/corners.tcl
source flow/rvt.tcl

set ::clock_tree_built 1
read_corner_views
foreach corner {ss tt ff} {
  foreach lib [rvt_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/routed.odb
read_lef -library $rvt_lef
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]

# a Verilog or SPEF reader confuses a cell and a net of one name, which the clock tree stage gives its root
# and delay buffers, so such an instance takes a suffix
proc rename_clashing_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$::block findNet $name] ne "NULL"} {
      $inst rename ${name}_buffer
      puts "renamed $name"
    }
  }
}
rename_clashing_cells

# parasitics of the routed wires, one extraction for every corner as in sign-off. The extractor rewrites
# the wires that it reads and drops the router's patches (179,121 metal patches for via enclosure and the
# like on p09), so it runs in a session of its own on a copy of the database.
proc extract_routed {} {
  set copy $::flow_dir/repair_extract.odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$::flow_dir/repair.spef \
    openroad -no_splash -exit flow/extract.tcl > $::flow_dir/repair_extract.log 2>@1
  file delete $copy
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::flow_dir/repair.spef
  }
}
extract_routed

# the port budgets refer to the port registers' mean clock arrival, which the SDC fixes when it is read, so
# it is read again on the extracted parasitics as in sign-off (p09: 11 ps earlier than on the routed
# database's estimates, which hid a 6.7 ps hold miss at host_link_up_q_reg)
proc read_constraints {} {
  uplevel #0 {read_sdc $sdc_file}
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
read_constraints
puts "routed, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# cells, their places and the pins of each net, to find what the repair touched
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# a cell swapped to another threshold flavour keeps its footprint and pin shapes
proc flavour_free {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]
}

# wire estimates for the nets that the repair makes, which the extraction has not seen
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# slvt swaps first: the two flavours share every pin shape, so the routing stands as it is. RVT serves only
# the hold swaps below.
# repair_timing's own threshold swap stops with a segmentation fault in the global router's callback on this
# routed database (p11), so the lvt cells on the worst path of each failing endpoint are swapped here by
# replace_cell, pass by pass. Registers, latches and clock gates keep their flavour, because a clock pin's
# capacitance moves the mean clock arrival that the port budgets refer to, and so do cells on a clock net.
lappend dont_use_cells *_ASAP7_75t_R
set_dont_use $dont_use_cells
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set slvt_swaps 0
for {set pass 1} {$pass <= 10 && [sta::worst_slack -max] < 0} {incr pass} {
  # the paths are read out before any swap, since a swap invalidates them
  set faster {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_name [$inst cell]]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} $master] || ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL slvt]} continue
      if {[on_clock_net [sta::sta_to_db_inst $inst]]} continue
      dict set faster $name $slvt
    }
  }
  if {![dict size $faster]} break
  dict for {name slvt} $faster {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slvt] 0]
  }
  incr slvt_swaps [dict size $faster]
  puts [format "slvt pass %d: %d cells swapped, worst setup slack %.2f ps" $pass [dict size $faster] \
    [sta::worst_slack -max]]
}

# what the swaps leave goes to sizing and buffering with lvt first, then slvt; no margins, because any change
# here sends the database back through a detailed route whose first pass covers the whole die (40 GB at 4
# threads on p08). The incremental global route is opened only here: it takes the wires off every net of a
# cell that changes, a threshold swap included.
if {[sta::worst_slack -max] < 0} {
  global_route -start_incremental
  set_dont_use *_ASAP7_75t_SL
  repair_design
  repair_timing -setup -sequence sizeup,swap,buffer
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use_cells
  repair_timing -setup -sequence sizeup,swap,buffer

  # cells that the repair left alone are locked while the new and resized ones are legalised, so that only
  # those move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[flavour_free [lindex [dict get $cells_before $name] 0]] ne [flavour_free [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # every net whose pins changed or moved loses its wires and is routed again
  lassign [snapshot] cells_after nets_after
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend moved $name
      continue
    }
    set before [dict get $cells_before $name]
    if {$before eq $state} continue
    if {[lrange $before 1 end] eq [lrange $state 1 end] && [flavour_free [lindex $before 0]] eq [flavour_free [lindex $state 0]]} continue
    lappend moved $name
  }
  set rerouted [dict create]
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt

  if {[dict size $rerouted]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $flow_dir/repair_drc.rpt -droute_end_iter 40 -verbose 1
    extract_routed
    read_constraints
  }
}

# hold: a cell on each short path takes the next slower flavour (SLVT to LVT, LVT to RVT), which keeps every
# pin shape, so no wire changes. Hold buffers would send the database back through a detailed route, which
# on p09 rerouted the whole die. A swap stands where its endpoint gains and setup keeps its floor; the 3 ps
# margin covers the spread between this extraction and sign-off's.
proc slower_cell {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name _ASAP7_75t_L slower] || [regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_R slower]} {
    if {[[ord::get_db] findMaster $slower] ne "NULL" && [llength [get_lib_cells -quiet $slower]]} {
      return $slower
    }
  }
  return ""
}

set hold_margin 3.0
set setup_floor [expr {min([sta::worst_slack -max], 3.0)}]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set hold_swaps {}
set tried [dict create]
for {set round 1} {$round <= 8} {incr round} {
  # paths are read out before any swap, since a swap invalidates them
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set capture [get_full_name [get_cells -of_objects $endpoint]]
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ne $capture} {
        set drivers [linsert $drivers 0 $cell]
      }
    }
    lappend short [list [get_full_name $endpoint] $drivers]
  }

  # drivers along each data path, the one nearest the endpoint first
  set gained 0
  foreach entry $short {
    lassign $entry endpoint drivers
    foreach name $drivers {
      set slack [get_property [get_pins $endpoint] slack_min]
      if {$slack >= $hold_margin} break
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set cell [get_cells $name]
      set master_name [get_property [get_property $cell liberty_cell] name]
      set slower [slower_cell $master_name]
      if {$slower eq ""} continue
      replace_cell $cell $slower
      if {[get_property [get_pins $endpoint] slack_min] > $slack + 0.05
          && [sta::worst_slack -max] >= $setup_floor
          && [sta::max_slew_violation_count] <= $slew_violations
          && [sta::max_capacitance_violation_count] <= $capacitance_violations} {
        lappend hold_swaps [list $name $master_name $slower $endpoint]
        incr gained
      } else {
        replace_cell $cell $master_name
      }
    }
  }
  puts [format "hold round %d: %d endpoints under %.1f ps, %d swaps" $round [llength $short] $hold_margin $gained]
  if {!$gained} break
}
foreach swap $hold_swaps {
  puts "hold swap $swap"
}

# slew: the driver of a pin over its limit takes the faster flavour, which also keeps the wires
proc faster_cell {master_name} {
  if {[regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL faster]} {
    if {[[ord::get_db] findMaster $faster] ne "NULL" && [llength [get_lib_cells -quiet $faster]]} {
      return $faster
    }
  }
  return ""
}
set slew_report $flow_dir/repair_slew.rpt
report_check_types -max_slew -violators > $slew_report
set input [open $slew_report]
set over {}
foreach line [split [read $input] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    lappend over $pin
  }
}
close $input
puts "slew: [llength $over] pins over the limit"
set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
set slew_swaps {}
foreach pin $over {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set master_name [get_property [get_property $cell liberty_cell] name]
    set faster [faster_cell $master_name]
    if {$faster eq ""} continue
    set count [sta::max_slew_violation_count]
    replace_cell $cell $faster
    if {[sta::max_slew_violation_count] < $count && [sta::worst_slack -min] >= $hold_floor} {
      lappend slew_swaps [list [get_full_name $cell] $master_name $faster $pin]
    } else {
      replace_cell $cell $master_name
    }
  }
}
foreach swap $slew_swaps {
  puts "slew swap $swap"
}

# what the repair touched
lassign [snapshot] cells_after nets_after
set added 0
set changed 0
set swapped 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $state} {
    set before [dict get $cells_before $name]
    if {[lrange $before 1 end] eq [lrange $state 1 end] && [flavour_free [lindex $before 0]] eq [flavour_free [lindex $state 0]]} {
      incr swapped
    } else {
      incr changed
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
set unrouted {}
dict for {name pins} $nets_after {
  if {[llength $pins] > 1 && [[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts [format "repair: %d cells swapped to another flavour, %d added, %d resized or moved, %d removed, %d nets without wires" \
  $swapped $added $changed $removed [llength $unrouted]]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets lost their wires, for example [lrange $unrouted 0 4]"
}

puts "routed, after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

rename_clashing_cells
save_stage repaired
