source flow/settings.tcl
source flow/spare_plan.tcl
source flow/corners.tcl
source flow/rvt.tcl
source flow/eco_route.tcl
source eco/paths.tcl

# timing session
# The stage times the database before and after in sessions of their own, started by time_database below,
# so that its own session holds no timing data while the held route runs beside it. The figures are in the
# functional setting, as sign-off times it, and the clock arrivals are taken midway between early and late,
# as the SDC's port budgets take them.
if {[info exists ::env(SPARES_TIMING_DB)]} {
  set ::core_period $::env(CORE_PERIOD)
  set ::clock_tree_built 1
  read_corner_views
  foreach corner {ss tt ff} {
    foreach lib [rvt_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(SPARES_TIMING_DB)
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $rvt_lef
  }
  set block [ord::get_db_block]

  # the SPEF is read again after the SDC, because the SDC's arrival query leaves each net's reduced model
  # behind for the later set_load
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(SPARES_TIMING_SPEF)
  }
  read_sdc $sdc_file
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(SPARES_TIMING_SPEF)
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # port registers, as the clock tree stage takes them
  set port_registers [dict create]
  foreach port [get_ports {host_* cable_* irq status_*}] {
    if {[string match *_tx_ready [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
        dict set port_registers [get_full_name [$pin instance]] 1
      }
    }
  }

  set figures [dict create]
  foreach corner {ss tt ff} {
    dict set figures setup_$corner [sta::worst_slack -max -scene $corner]
    dict set figures hold_$corner [sta::worst_slack -min -scene $corner]
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach corner {ss tt ff} {
    set all {}
    set ports {}
    dict for {pin corners} $latencies {
      set arrival [sta::time_sta_ui [dict get $corners $corner]]
      lappend all $arrival
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $arrival
      }
    }
    dict set figures registers_$corner [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set figures ports_$corner [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  }
  dict set figures register_count [llength $all]
  dict set figures port_register_count [llength $ports]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]

  # utilisation as the specification counts it, taps and fill left out
  lassign [census $block] instances cells slvt
  dict set figures cells $cells
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  dict set figures utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

  # the worst setup path at ss and the registers that the port budgets refer to, for the log
  set worst [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
  puts [format "worst setup path at ss: %s to %s, %.2f ps" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
  foreach reference [lsort [array names ::clock_arrival::chosen]] {
    puts "port budgets from $reference"
  }

  set output [open $::env(SPARES_TIMING_OUT) w]
  dict for {key value} $figures {
    puts $output "$key $value"
  }
  close $output
  exit
}

set block_start [clock seconds]

# extraction and timing of a database, each in a session of its own
# OpenRCX rewrites the wires of the session that runs it, so it never runs in this one.
proc time_database {database name} {
  set spef $::flow_dir/spares_$name.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef /usr/bin/time -f "extraction peak memory %M kB" \
    openroad -no_splash -exit flow/extract.tcl > $::flow_dir/spares_${name}_extract.log 2>@1
  set figures_file $::flow_dir/spares_$name.txt
  file delete $figures_file
  exec env SPARES_TIMING_DB=$database SPARES_TIMING_SPEF=$spef SPARES_TIMING_OUT=$figures_file \
    /usr/bin/time -f "timing peak memory %M kB" openroad -no_splash -exit flow/spares.tcl \
    > $::flow_dir/spares_${name}_timing.log 2>@1
  set input [open $figures_file]
  set figures [dict create]
  foreach line [split [string trim [read $input]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "unreadable line '$line' in $figures_file"
    }
    dict set figures {*}$line
  }
  close $input
  foreach corner {ss tt ff} {
    puts [format "%s, %s: setup %.2f ps, hold %.2f ps, core_clk mean arrival %.2f ps, at the port registers %.2f ps" \
      $name $corner [dict get $figures setup_$corner] [dict get $figures hold_$corner] \
      [dict get $figures registers_$corner] [dict get $figures ports_$corner]]
  }
  return $figures
}

# cells that existed before the stage and now differ in master, place, orientation or pins, or are gone
proc changed_cells {cells_before} {
  lassign [snapshot] cells_now
  set changed {}
  dict for {name state} $cells_before {
    if {![dict exists $cells_now $name] || [dict get $cells_now $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# a wire shape outside every cell, widened and filed by row
# A shape inside a cell is left out, since no spare can sit there.
proc keep_shape {layer x0 y0 x1 y1} {
  for {set key [expr {$y0 / $::row_height}]} {$key * $::row_height < $y1} {incr key} {
    set spans [expr {[dict exists $::occupied $key] ? [dict get $::occupied $key] : {}}]
    set index [lsearch -bisect -integer -index 0 $spans $x0]
    if {$index < 0 || [lindex $spans $index 1] < $x1} {
      dict incr ::outside $layer
      set margin $::margin
      set wide [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      for {set key [expr {($y0 - $margin) / $::row_height}]} {$key * $::row_height < $y1 + $margin} {incr key} {
        dict lappend ::wire_shapes $key $wide
      }
      return
    }
  }
}

# spares whose outline meets a collected wire shape on one of the layers given
proc spares_on_wires {spares layers} {
  set found {}
  foreach inst $spares {
    set box [$inst getBBox]
    set key [expr {[$box yMin] / $::row_height}]
    if {![dict exists $::wire_shapes $key]} continue
    foreach shape [dict get $::wire_shapes $key] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $layers && $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set before [time_database $flow_dir/eco.odb before]
step_done timing_before

read_db $flow_dir/eco.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $rvt_lef
}
set block [ord::get_db_block]
step_done load

# cluster targets
# Each lattice centre goes to the nearest point of the rows, which stop at the macros' halos, so a centre
# over a macro moves to the nearest standard-cell area.
lassign [snapshot] cells_before
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lattice_width [expr {double([$core dx]) / $spare_columns}]
set lattice_height [expr {double([$core dy]) / $spare_rows}]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set targets [dict create]
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $lattice_width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $lattice_height)}]
    set best {}
    foreach box $row_boxes {
      set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
      set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $near_x $near_y]
      }
    }
    lassign $best distance near_x near_y
    dict set targets "$column $row" [list $near_x $near_y]
    if {$distance} {
      puts [format "cluster %d %d: centre (%.2f, %.2f) off the rows, target (%.2f, %.2f)" $column $row \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}]]
    }
  }
}

# spares at their targets
set db [ord::get_db]
set spares {}
set clusters [dict create]
dict for {cluster target} $targets {
  lassign $cluster column row
  lassign $target x y
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for the $kind spares"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${column}_${row}_${kind}_$n]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      dict lappend clusters $cluster $inst
    }
  }
}
puts "[llength $spares] spares in [dict size $clusters] clusters"

# signal wiring on M1, V1 and M2 outside the cells
# The router draws short M1 pieces and V1 vias for pin access, and one in a gap between cells would be
# shorted by a spare placed there. M2 over a spare is kept clear too, because the held route can't move
# another net's wire: spares under held M2 left shorts on M2 and M3 at their pins that the router never
# cleared. The shapes are collected by row, widened by one M2 pitch.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match $spare_prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied [expr {$y / $row_height}] [list [$box xMin] [$box xMax]]
  }
}
dict for {key spans} $occupied {
  dict set occupied $key [lsort -integer -index 0 $spans]
}

set tech [$db getTech]
set half_width [expr {[[$tech findLayer M1] getWidth] / 2}]
set margin [[$tech findLayer M2] getPitch]
set wire_shapes [dict create]
set outside [dict create M1 0 V1 0 M2 0]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  set points [dict create]
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last [dict get $points [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer in {M1 M2} && [llength $last]} {
          lassign $last x0 y0
          lassign $point x1 y1
          keep_shape $layer [expr {min($x0, $x1) - $half_width}] [expr {min($y0, $y1) - $half_width}] \
            [expr {max($x0, $x1) + $half_width}] [expr {max($y0, $y1) + $half_width}]
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom in {M1 M2}} {
          lassign $last x y
          set box [$via getBBox]
          keep_shape [expr {$bottom eq "M1" ? "V1" : "M2"}] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $last
      } \
      $odb::dbWireDecoder_RECT {
        if {$layer in {M1 M2}} {
          lassign $last x y
          lassign [rect_offsets [$net getWire] [$decoder getJunctionId]] x0 y0 x1 y1
          keep_shape $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }
      }
  }
}
puts [format "wire shapes outside the cells: %d on M1, %d on V1 and %d on M2" \
  [dict get $outside M1] [dict get $outside V1] [dict get $outside M2]]
step_done wire_shapes

# legalise the spares alone
# Every existing cell is LOCKED while the spares are legalised, and PLACED again after. Spares that land on
# a wire shape go back to their targets and are legalised again, every other cell locked, with temporary
# placement blockages over the shapes. The blockages go before the placement check, which counts a cell
# under a blockage as outside the rows.
legalise_changed $cells_before
set on_m1 [spares_on_wires $spares {M1 V1}]
set on_wires [spares_on_wires $spares {M1 V1 M2}]
puts "after the first legalisation, [llength $on_m1] spares on M1 or V1 wires and [llength $on_wires] on M1, V1 or M2"
if {[llength $on_wires]} {
  set moving [dict create]
  foreach inst $on_wires {
    dict set moving [$inst getName] 1
    regexp "^${spare_prefix}(\\d+)_(\\d+)_" [$inst getName] -> column row
    lassign [dict get $targets "$column $row"] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set blockages {}
  foreach row_shapes [dict values $wire_shapes] {
    foreach shape $row_shapes {
      lappend blockages [odb::dbBlockage_create $block {*}[lrange $shape 1 4]]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "[llength $blockages] temporary placement blockages removed"
  check_placement -verbose
}
set on_wires_after [spares_on_wires $spares {M1 V1 M2}]
if {[llength $on_wires_after]} {
  error "[llength $on_wires_after] spares on M1, V1 or M2 wires, for example [[lindex $on_wires_after 0] getName]"
}

# no existing cell moved
set changed [changed_cells $cells_before]
if {[llength $changed]} {
  error "[llength $changed] existing cells changed by the legalisation, for example [lindex $changed 0]"
}
puts "[dict size $cells_before] existing cells unchanged"

# displacement from the targets
set worst 0
dict for {cluster insts} $clusters {
  lassign [dict get $targets $cluster] x y
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $worst} {
      set worst $distance
      set farthest [$inst getName]
    }
  }
}
set worst_um [expr {double($worst) / $dbu}]
puts [format "largest displacement from a cluster target %.2f um (%s)" $worst_um $farthest]
step_done placement

# supplies
# dont_touch goes on last, since global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# ungated core_clk leaf nets
# The tree is walked from the port through buffers and inverters, never through a clock gate. A leaf is
# driven by a buffer and drives registers only, besides the tree builder's dummy loads.
set leaves [dict create]
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set box [$iterm getBBox]
      lappend sinks [$box xCenter] [$box yCenter]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        incr others
      }
    } else {
      incr others
    }
  }
  # a port register's own leaf from the tree stage is left alone, so that its arrival stays where that stage put it
  set driver [$net getFirstOutput]
  if {[llength $sinks] && !$others && $driver ne "NULL" && ![string match port_clock_net_* [$net getName]]
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [$net getName] $sinks
  }
}
puts "[dict size $leaves] ungated core_clk leaf nets"

# the nearest leaf of each cluster's first spare flop, by Manhattan distance from its clock pin to the leaf's
# closest register clock pin; the cluster's other flops join the same leaf
# Every leaf that a spare flop joins has its wires destroyed and is routed again whole. In p12 the second
# flop of one cluster took a leaf of its own, and the rerouted leaf reached a register's clock pin with a
# via whose M1 enclosure left a same-net notch that the held route's check flagged in every pass, where the
# original route had none. One leaf a cluster halves the clock leaves that are rerouted.
set leaf_flops [dict create]
set leaf_column [dict create]
set cluster_leaf [dict create]
foreach inst $spares {
  if {![regexp "^${spare_prefix}((\\d+)_\\d+)_flop_" [$inst getName] -> cluster column]} continue
  set box [[$inst findITerm CLK] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  dict for {name sinks} $leaves {
    foreach {sink_x sink_y} $sinks {
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {[dict exists $cluster_leaf $cluster]} {
    set name [dict get $cluster_leaf $cluster]
    set best_distance ""
    foreach {sink_x sink_y} [dict get $leaves $name] {
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
      }
    }
    set best $name
  } else {
    dict set cluster_leaf $cluster $best
  }
  dict lappend leaf_flops $best $inst
  if {![dict exists $leaf_column $best] || $column < [dict get $leaf_column $best]} {
    dict set leaf_column $best $column
  }
  puts [format "%s to %s, %.2f um" [$inst getName] $best [expr {double($best_distance) / $dbu}]]
}
step_done connections

# tie nets and leaves, routed a lattice column at a time
# The scratch session's memory grows with the spread of the nets that it routes: the 65 leaves of all
# columns at once passed 13 GB in the router's first pass, and the 48 tie nets alone took 11.8 GB. Each
# column's nets are connected, their leaves' wires destroyed, and all routed with every other net held.
set routed {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set tie [odb::dbNet_create $block ${spare_prefix}${column}_${row}_tie_low]
    foreach inst [dict get $clusters "$column $row"] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $tie
        }
      }
    }
    [[$block findInst ${spare_prefix}${column}_${row}_tielo_0] getFirstOutput] connect $tie
  }
  set column_leaves {}
  dict for {name first_column} $leaf_column {
    if {$first_column != $column} continue
    foreach inst [dict get $leaf_flops $name] {
      [$inst findITerm CLK] connect [$block findNet $name]
    }
    lappend column_leaves $name
  }
  destroy_wires $column_leaves
  lappend routed {*}[route_held $flow_dir/spares_$column]
  step_done detailed_route_$column
}
puts "[llength $routed] nets routed, [dict size $leaf_flops] of them leaves, with every other net held"
foreach inst $spares {
  $inst setDoNotTouch 1
}

# the whole stage changed no existing cell
set changed [changed_cells $cells_before]
if {[llength $changed]} {
  error "[llength $changed] existing cells changed by the stage, for example [lindex $changed 0]"
}

# timing after, on a copy of the routed database
# The copy stays for inspection when the stage fails on the figures below.
write_db $flow_dir/spares_routed.odb
set after [time_database $flow_dir/spares_routed.odb after]
step_done timing_after

# before and after
puts [format "%-34s %10s %10s" figure before after]
foreach {key label digits} {
  setup_ss setup_wns_ss_ps 2 setup_tt setup_wns_tt_ps 2 setup_ff setup_wns_ff_ps 2
  hold_ss hold_wns_ss_ps 2 hold_tt hold_wns_tt_ps 2 hold_ff hold_wns_ff_ps 2
  registers_ss core_clk_mean_arrival_ss_ps 2 registers_tt core_clk_mean_arrival_tt_ps 2
  registers_ff core_clk_mean_arrival_ff_ps 2 ports_ss port_register_arrival_ss_ps 2
  ports_tt port_register_arrival_tt_ps 2 ports_ff port_register_arrival_ff_ps 2
  register_count core_clk_registers 0 port_register_count port_registers 0
  slew slew_violations 0 capacitance capacitance_violations 0
  cells standard_cells 0 utilisation utilisation_percent 2
} {
  puts [format "%-34s %10.${digits}f %10.${digits}f" $label [dict get $before $key] [dict get $after $key]]
}
puts "the specification's utilisation is 52% of the scan netlist's standard cells and the macros"
set kinds [dict create]
foreach inst $spares {
  regexp "^${spare_prefix}\\d+_\\d+_(.+)_\\d+$" [$inst getName] -> kind
  dict incr kinds "$kind [[$inst getMaster] getName]"
}
dict for {kind count} $kinds {
  puts [format "spares %-32s %4d" $kind $count]
}
puts "spares [llength $spares] in [dict size $clusters] clusters"
puts "leaf nets joined [dict size $leaf_flops]"
puts [format "largest displacement %.2f um, %d spares moved off M1 or V1 wires and %d in all off M1, V1 or M2" \
  $worst_um [llength $on_m1] [llength $on_wires]]

# verdict
# The spare flops load their leaves, which moves clock arrivals by a few tenths of a picosecond either way, so
# setup is held to zero, not to its value before.
set setup_before [format %.2f [dict get $before setup_ss]]
set setup_after [format %.2f [dict get $after setup_ss]]
puts "setup at ss $setup_before ps before the spares, $setup_after ps after"
if {$setup_after < 0} {
  error "setup at ss went from $setup_before to $setup_after ps"
}
foreach corner {ss tt ff} {
  if {[dict get $after hold_$corner] < 0} {
    error [format "hold at %s is %.2f ps" $corner [dict get $after hold_$corner]]
  }
}
if {[dict get $after slew] > [dict get $before slew] || [dict get $after capacitance] > [dict get $before capacitance]} {
  error "the spares added slew or capacitance violations"
}

save_stage spares
file delete $flow_dir/spares_routed.odb
puts [format "spares stage: %d s in all" [expr {[clock seconds] - $block_start}]]
step_done save
