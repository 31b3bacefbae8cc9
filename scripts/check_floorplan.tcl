source flow/settings.tcl
source flow/spare_plan.tcl

if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
} else {
  set placed_db $flow_dir/placed.odb
}
set failures {}
set notes {}
proc fail {message} {
  lappend ::failures $message
}
proc note {message} {
  lappend ::notes $message
}

read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilisation of the scan netlist before placement, taps left out
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $flow_dir/scan.odb
set scan_block [[$scan_db getChip] getBlock]
set area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set scan_core [$scan_block getCoreArea]
set measured [expr {$area / ([um [$scan_core dx]] * [um [$scan_core dy]])}]
note [format "utilisation %.4f" $measured]
if {abs($measured - $utilisation) > 0.005} {
  fail [format "utilisation %.4f, not %.2f" $measured $utilisation]
}

# outline
set measured [expr {double([$die dy]) / [$die dx]}]
note [format "aspect %.4f" $measured]
if {abs($measured - $aspect) > 0.01} {
  fail [format "aspect %.4f, not %.2f" $measured $aspect]
}

# macro plan
set plan {}
foreach inst [macro_instances] {
  if {![regexp {^u_(h2c|c2h)_(rxbuf|replay)[./]u_ram_(\d)[./]u_macro$} [$inst getName] -> direction unit index]} {
    fail "[$inst getName] is outside the macro plan"
    continue
  }
  dict set plan $direction $unit $index $inst
}
set count 0
foreach direction {h2c c2h} {
  foreach {unit macros} {rxbuf 8 replay 4} {
    if {![dict exists $plan $direction $unit] || [dict size [dict get $plan $direction $unit]] != $macros} {
      fail "u_${direction}_$unit lacks macros"
      continue
    }
    incr count $macros
  }
}
note "macros $count"
if {$count != 24} {
  fail "$count macros in the plan, not 24"
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set tolerance [expr {round(0.1 * $dbu)}]
dict for {direction units} $plan {
  dict for {unit instances} $units {
    dict for {index inst} $instances {
      set name [$inst getName]
      set box [$inst getBBox]
      set orient [$inst getOrient]
      if {$orient ni {R0 MY}} {
        fail "$name is turned $orient"
      }
      set north [expr {[$box yMin] + [$box yMax] > 2 * $centre_y}]
      set west [expr {[$box xMin] + [$box xMax] < 2 * $centre_x}]
      if {$north != ($direction eq "h2c")} {
        fail "$name is in the wrong row"
      }
      if {$direction eq "h2c" && $west != ($unit eq "rxbuf")} {
        fail "$name is on the wrong side of its row"
      }
      if {$direction eq "h2c" && abs([$box yMax] - [$core yMax]) > $tolerance && $unit eq "replay"} {
        fail "$name is not against the north edge"
      }
      set halo [$inst getHalo]
      if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < round($macro_halo * $dbu)} {
        fail "$name has no halo of $macro_halo um"
      }
      if {$direction ne "h2c"} continue
      set twin [dict get $plan c2h $unit $index]
      set twin_box [$twin getBBox]
      if {abs([$twin_box xMin] - ([$core xMin] + [$core xMax] - [$box xMax])) > $tolerance ||
          abs([$twin_box yMin] - ([$core yMin] + [$core yMax] - [$box yMax])) > $tolerance} {
        fail "[$twin getName] is not $name turned about the centre"
      }
      if {[$twin getOrient] eq $orient} {
        fail "[$twin getName] has the orientation of $name, so its pins face away"
      }
    }
  }
}

# facing pairs: the MY macro to the west, R0 to the east, a channel of about 14 um between
foreach direction {h2c c2h} {
  foreach {unit first second} {rxbuf 0 4 replay 0 1 replay 2 3} {
    if {![dict exists $plan $direction $unit $first] || ![dict exists $plan $direction $unit $second]} continue
    set pair [list [dict get $plan $direction $unit $first] [dict get $plan $direction $unit $second]]
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $pair west_macro east_macro
    set channel [um [expr {[[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]}]]
    if {[$west_macro getOrient] ne "MY" || [$east_macro getOrient] ne "R0"} {
      fail "[$west_macro getName] and [$east_macro getName] do not face each other"
    }
    if {abs($channel - $channel_width) > 0.5} {
      fail [format "channel of %.2f um between %s and %s" $channel [$west_macro getName] [$east_macro getName]]
    }
  }
}

# keep-outs: no standard cell inside a halo
set cell_boxes {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set box [$cell getBBox]
  lappend cell_boxes [list [$cell getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell_box $cell_boxes {
    lassign $cell_box name cell_x0 cell_y0 cell_x1 cell_y1
    if {$cell_x0 < $x1 && $x0 < $cell_x1 && $cell_y0 < $y1 && $y0 < $cell_y1} {
      fail "$name lies in the keep-out of [$inst getName]"
    }
  }
}

# pins: sides, counts, layers, halves
set macros [macro_instances]
set expected_count [dict create west 521 east 521 north 104 south 36]
set expected_names [dict create west {host_*} east {cable_*} north {fab_clk fab_rst_n ahb_* irq status_*} south {core_clk core_rst_n scan_*}]
set expected_layers [dict create west $lane_layers east $lane_layers north $edge_layer south $edge_layer]
set counts [dict create west 0 east 0 north 0 south 0]
set layers_seen [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  dict incr counts $edge
  dict lappend layers_seen $edge $layer
  set matched 0
  foreach pattern [dict get $expected_names $edge] {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    fail "pin $name is on the $edge edge"
  }
  if {$layer ni [dict get $expected_layers $edge]} {
    fail "pin $name is on $layer"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[regexp {^(host_rx|cable_tx)_} $name] && $y <= $centre_y} {
    fail "pin $name is below the centre line"
  }
  if {[regexp {^(host_tx|cable_rx)_} $name] && $y >= $centre_y} {
    fail "pin $name is above the centre line"
  }
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {$edge in {west east} && $y > [$macro_box yMin] && $y < [$macro_box yMax] &&
        ([$macro_box xMin] - [$core xMin] < round($macro_halo * $dbu) && $edge eq "west" ||
         [$core xMax] - [$macro_box xMax] < round($macro_halo * $dbu) && $edge eq "east")} {
      fail "pin $name lies where [$inst getName] covers the edge"
    }
    if {$edge in {north south} && $x > [$macro_box xMin] && $x < [$macro_box xMax] &&
        ([$core yMax] - [$macro_box yMax] < round($macro_halo * $dbu) && $edge eq "north" ||
         [$macro_box yMin] - [$core yMin] < round($macro_halo * $dbu) && $edge eq "south")} {
      fail "pin $name lies where [$inst getName] covers the edge"
    }
  }
}
dict for {edge expected} $expected_count {
  note "$edge pins [dict get $counts $edge]"
  if {[dict get $counts $edge] != $expected} {
    fail "$edge edge has [dict get $counts $edge] pins, not $expected"
  }
  foreach layer [dict get $expected_layers $edge] {
    if {$layer ni [dict get $layers_seen $edge]} {
      fail "$edge edge has no pin on $layer"
    }
  }
}

# routing layers: signals from M2 to M7, and the M7 stripes across the whole block
set tech [ord::get_db_tech]
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
if {[$block getMinRoutingLayer] != $lowest || [$block getMaxRoutingLayer] != $highest} {
  fail "signal routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M7"
}
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    fail "an M7 stripe at x [um [$box xMin]] does not cross the block"
  }
  lappend stripes [list [$box xMin] [$box xMax]]
}
set stripes [lsort -integer -index 0 $stripes]
note "m7 stripes [llength $stripes]"
set expected_stripes [expr {int(ceil(([um [$die dx]] - ($m7_stripe_pitch - $m7_stripe_width) / 2) / $m7_stripe_pitch))}]
if {[llength $stripes] != $expected_stripes} {
  fail "[llength $stripes] M7 stripes, not $expected_stripes"
}
set previous ""
foreach stripe $stripes {
  lassign $stripe x0 x1
  if {abs([um [expr {$x1 - $x0}]] - $m7_stripe_width) > 0.001 && $x1 < [$die xMax]} {
    fail "an M7 stripe at x [um $x0] is [um [expr {$x1 - $x0}]] um wide"
  }
  if {$previous ne "" && abs([um [expr {$x0 - $previous}]] - $m7_stripe_pitch) > 0.001} {
    fail "M7 stripes at x [um $previous] and [um $x0] are not $m7_stripe_pitch um apart"
  }
  set previous $x0
}

# scan: every flop is a scan flop, its scan enable on scan_en or the buffer tree that repair built from it
set scan_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
# spare flops are tied off and on no chain, so they are left out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} continue
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $scan_nets [$net getName]]} {
      fail "[$inst getName] has its scan enable off scan_en"
    }
  }
}
note "scan flops $scan_flops"
if {!$scan_flops} {
  fail "no scan flops"
}

set report [open $flow_dir/check_floorplan.rpt w]
foreach line $notes {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "floorplan check failed" : "floorplan check passed"}]
close $report
if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed"
}
