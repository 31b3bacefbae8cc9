source flow/settings.tcl
source flow/corners.tcl

load_stage_corners stitched
unset_case_analysis [get_ports {scan_en scan_mode}]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

set block [ord::get_db_block]

# a buffer at each scan port, because the stitch stage joins the ports straight to the chains' flops after
# the ports were buffered, and a chain's last flop can also drive functional logic
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain]} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xCenter]) / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$box yMax]) / [$block getDbUnitsPerMicron] + 2.0}]
  if {$direction eq "out"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
      -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
  } else {
    # the resizer finds no net of an input port by name here, so this buffer is made in the database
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
    $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
  }
}

# the SRAM clock pins leave core_clk while the tree is built, because the tree builder would give them a
# macro tree of their own that arrives far from their interface registers
set sram_pins {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName] is not clocked by core_clk"
  }
  lappend sram_pins $pin
  $pin disconnect
}

# tree from a root buffer at the die centre, so both port edges are the same distance from it
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach clock {core_clk fab_clk} {
  set port_net [$block findNet $clock]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${clock}_root]
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach sink [$port_net getITerms] {
    $sink disconnect
    $sink connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation $centre_x $centre_y
  $root setPlacementStatus PLACED
}
detailed_placement
foreach clock {core_clk fab_clk} {
  [$block findInst ${clock}_root] setPlacementStatus FIRM
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from the net that feeds the
# nearest leaf of the register tree, so that it arrives with that leaf's registers
# A macro pin joined straight to a register leaf loads that leaf with its pin and its wire: in p11 two SRAM
# pins on one BUFx8 leaf, 13.0 and 19.4 um from it, took the slew at the leaf's flops to 75.4 ps at TT
# against the limit of 60 ps.
proc leaf_nets {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
  return $leaves
}
set leaves [leaf_nets $block]
if {![llength $leaves]} {
  error "no leaf of the register tree found"
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_index 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[$best getFirstOutput] getInst] findITerm A]
  set parent_net [$parent getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # the buffer goes beside the pin, outside the halo, on the side of the macro where the pin lies
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - round(($macro_halo + 1.0) * $dbu) - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(($macro_halo + 1.0) * $dbu)}]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s on sram_clock_buffer_%d from %s (leaf %s, %.1f um)" [[$pin getInst] getName] \
    $sram_index [$parent_net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr sram_index
}
detailed_placement

# constraints again with the tree built: propagated clocks, and port budgets from the mean arrival, which
# the SDC takes from the parasitics in place when it is read
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en scan_mode}]
report_worst_slack -max

# the tree builder drives the clock gates from a tree of their own that ends far ahead of the register
# leaves, so each gated branch is delayed at the gate's clock pin until its registers reach the mean
# arrival of the ungated ones
proc tree_sinks {net registers_name gates_name} {
  upvar $registers_name registers
  upvar $gates_name gates
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers [get_pins [$inst getName]/CLK]
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[string match BUF* $master]} {
      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        tree_sinks $output registers gates
      }
    }
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach clock {core_clk fab_clk} {
  set registers {}
  set gates {}
  tree_sinks [$block findNet ${clock}_root] registers gates
  set target [mean_arrival $registers]
  set gated [dict create]
  foreach gate $gates {
    set gate_registers {}
    set inner_gates {}
    tree_sinks [[$gate findITerm GCLK] getNet] gate_registers inner_gates
    dict set gated $gate $gate_registers
  }
  puts [format "%s: %d ungated registers at %.1f ps, %d clock gates" $clock [llength $registers] $target [llength $gates]]
  for {set round 0} {$round < 20} {incr round} {
    set inserted 0
    dict for {gate gate_registers} $gated {
      if {![llength $gate_registers]} continue
      set lag [expr {$target - [mean_arrival $gate_registers]}]
      if {$lag < 15.0} continue
      lassign [$gate getLocation] x y
      set name [$gate getName]_delay
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name $name -net_name $name
      incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    report_worst_slack -max
  }
  dict for {gate gate_registers} $gated {
    if {![llength $gate_registers]} continue
    puts [format "  %s: %d registers at %.1f ps" [$gate getName] [llength $gate_registers] [mean_arrival $gate_registers]]
  }
}
foreach pin $sram_pins {
  set inst_name [[$pin getInst] getName]
  set clock_pin [get_pins $inst_name/clk]
  puts [format "sram clock %s at %.1f ps, slew %.1f ps" $inst_name [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin slew_max_rise]]
}
detailed_placement
estimate_parasitics -placement

# port registers
# The tree balances all registers at once, so a port register can sit on a leaf far from the mean of
# the port registers. Each one more than 20 ps off moves to the leaf within 25 um, under the same clock
# gate or root, that brings it closest to that mean.
proc branch_top {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_root [[[$inst findITerm Y] getNet] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set port_registers [dict create]
foreach port [get_ports {host_* cable_* irq status_*}] {
  if {[string match *_tx_ready [get_full_name $port]]} continue
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set port_registers [$inst getName] $inst
    }
  }
}
set port_arrivals [dict map {name inst} $port_registers {get_property [get_pins $name/CLK] arrival_max_rise}]
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
puts [format "%d port registers at %.1f ps" [dict size $port_registers] $port_mean]

set leaves {}
foreach leaf [leaf_nets $block] {
  lassign $leaf net x y
  set arrivals {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  lappend leaves [list $net $x $y [branch_top $net] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
set lonely {}
dict for {name inst} $port_registers {
  set offset [expr {[dict get $port_arrivals $name] - $port_mean}]
  if {abs($offset) <= 20.0} continue
  set clock_pin [$inst findITerm CLK]
  set top [branch_top [$clock_pin getNet]]
  lassign [$inst getLocation] register_x register_y
  set best ""
  set best_offset $offset
  foreach leaf $leaves {
    lassign $leaf net x y leaf_top arrival
    if {$leaf_top ne $top || abs($x - $register_x) + abs($y - $register_y) > 25 * $dbu} continue
    if {abs($arrival - $port_mean) < abs($best_offset)} {
      set best $net
      set best_offset [expr {$arrival - $port_mean}]
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "port register %s from %+.1f to about %+.1f ps on %s" $name $offset $best_offset [$best getName]]
  } else {
    lappend lonely $name
  }
}
puts "$moved port registers moved"

# A port register with no closer leaf in reach gets a leaf buffer of its own, fed from whichever net of
# its branch brings it nearest the mean. In p12 u_counters.irq_reg, in the north gap among the core's
# late leaves, stayed at +43.2 ps here and reached +33.5 ps in sign-off.
proc port_arrival_offset {port_registers name} {
  set arrivals [dict map {register inst} $port_registers {get_property [get_pins $register/CLK] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  return [expr {[dict get $arrivals $name] - $mean}]
}
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffer_index 0
foreach name $lonely {
  set inst [dict get $port_registers $name]
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set offset [port_arrival_offset $port_registers $name]
  set feeds {}
  set net $leaf_net
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} break
    set net [[$driver_inst findITerm A] getNet]
    if {[regexp {^(core|fab)_clk_root(_regs)?$} [$net getName]]} break
    lappend feeds $net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master port_clock_buffer_$port_buffer_index]
  set buffer_net [odb::dbNet_create $block port_clock_net_$port_buffer_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  lassign [$inst getLocation] register_x register_y
  $buffer setLocation $register_x [expr {$register_y + [$port_buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  set best ""
  set best_offset $offset
  foreach feed $feeds {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set trial [port_arrival_offset $port_registers $name]
    puts [format "port register %s on a leaf of its own from %s: %+.1f ps" $name [$feed getName] $trial]
    if {abs($trial) < abs($best_offset)} {
      set best $feed
      set best_offset $trial
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq "" || abs($best_offset) > abs($offset) - 5.0} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    puts [format "port register %s stays at %+.1f ps on %s" $name $offset [$leaf_net getName]]
    continue
  }
  [$buffer findITerm A] connect $best
  puts [format "port register %s from %+.1f to %+.1f ps on port_clock_buffer_%d, fed from %s" $name $offset \
    $best_offset $port_buffer_index [$best getName]]
  incr port_buffer_index
}
detailed_placement
estimate_parasitics -placement
set port_arrivals [dict map {name inst} $port_registers {get_property [get_pins $name/CLK] arrival_max_rise}]
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
set worst [tcl::mathfunc::max {*}[lmap arrival [dict values $port_arrivals] {expr {abs($arrival - $port_mean)}}]]
puts [format "port registers at %.1f ps, worst %.1f ps from the mean" $port_mean $worst]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup in lvt first, then slvt for what lvt can't close; hold with the delay cells freed
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,clone
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

global_connect
save_stage cts
