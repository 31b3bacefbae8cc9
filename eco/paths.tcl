# instances and flavours
proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
proc flavour {cell_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell_name -> vt]} {
    return $vt
  }
  return other
}

# instances without taps, fill and other physical cells, standard cells without macros, and SLVT cells
proc census {block} {
  set instances 0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master]} continue
    incr instances
    if {[$master isBlock]} continue
    incr cells
    if {[flavour [$master getName]] eq "SL"} {
      incr slvt
    }
  }
  return [list $instances $cells $slvt]
}

# units by name
proc unit {name} {
  if {[regexp {^(u_[a-z0-9_]+?)\.} $name -> prefix]} {
    return $prefix
  }
  return ""
}
proc endpoint_unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set prefix [unit [get_full_name [$pin instance]]]
  if {$prefix eq ""} {
    return top
  }
  return $prefix
}

# worst path per endpoint
# Path ends live only until the timer's next search, so everything needed is read from them at once. A cell
# without a unit in its name (a synthesised or repair cell) is given the unit of the endpoint.
proc core_endpoints {slack_max {with_paths 0} {scene ""}} {
  set options [list -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $slack_max]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set worst {}
  foreach end [find_timing_paths {*}$options] {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "NULL" || $clock eq "" || [get_name $clock] ne "core_clk"} continue
    set slack [get_property $end slack]
    set name [get_full_name [$end pin]]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
    dict set worst $name [list $slack $end]
  }
  set endpoints {}
  dict for {name entry} $worst {
    lassign $entry slack end
    set end_unit [endpoint_unit [$end pin]]
    set launch [get_property $end startpoint_clock]
    set record [list $slack [get_full_name [get_property $end startpoint]] \
                  [expr {$launch in {NULL {}} ? "none" : [get_name $launch]}] $end_unit [$end check_role] [$end pin]]
    if {$with_paths} {
      lappend record {*}[path_of $end $end_unit]
    }
    lappend endpoints $name $record
  }
  return [lsort -real -index {1 0} -stride 2 $endpoints]
}
proc path_of {end end_unit} {
  set cells {}
  set nets {}
  set driver ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} {
      set driver ""
      continue
    }
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    set cell_unit [unit $inst_name]
    if {$cell_unit eq ""} {
      set cell_unit $end_unit
    }
    lappend cells [list $inst_name [get_name [$inst cell]] $cell_unit $inst]
    if {[sta::pin_direction $pin] eq "output"} {
      set driver $arrival
    } elseif {$driver ne ""} {
      lappend nets [list [get_full_name [$pin net]] [expr {$arrival - $driver}]]
      set driver ""
    }
  }
  return [list $cells $nets]
}

# cells and nets on paths
proc path_cells {endpoints} {
  set found {}
  set nets {}
  foreach {name record} $endpoints {
    lassign $record slack start launch end_unit role pin cells path_nets
    foreach cell $cells {
      lassign $cell inst_name cell_name cell_unit inst
      if {![dict exists $found $inst_name]} {
        dict set found $inst_name [list $cell_name $cell_unit $slack $inst]
      }
    }
    foreach net $path_nets {
      lassign $net net_name wire
      if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $wire} {
        dict set nets $net_name $wire
      }
    }
  }
  return [list $found $nets]
}
proc total {endpoints} {
  set sum 0.0
  foreach {name record} $endpoints {
    set sum [expr {$sum + [lindex $record 0]}]
  }
  return $sum
}

# a round's bound: 3% of the base's instances, taps, fill, decap and other physical cells left out
proc round_bound {figures} {
  set base_instances [dict get $figures instances]
  if {[info exists ::env(ECO_BASE_DB)]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(ECO_BASE_DB)
    set base_instances [lindex [census [[$base_db getChip] getBlock]] 0]
    odb::dbDatabase_destroy $base_db
  }
  set bound [expr {int(floor(0.03 * $base_instances))}]
  puts "round_bound $bound instances (3% of $base_instances, taps, fill, decap and other physical cells left out)"
  return $bound
}

proc faster_cell {cell_name} {
  if {[string match HB* $cell_name]} {
    return ""
  }
  if {![regsub {_ASAP7_75t_L$} $cell_name _ASAP7_75t_SL faster] && ![regsub {_ASAP7_75t_R$} $cell_name _ASAP7_75t_L faster]} {
    return ""
  }
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$faster] 0]
}

# cells on clock nets made dont_touch for the round, every pin or only drivers
# The flag is set in the database, since get_cells on 30,000 names among 800,000 fill cells takes hours.
# Cells that are dont_touch already, the spares among them, keep the flag and are not returned, so that
# release_cells clears it only on the cells held here.
proc hold_clock_cells {block drivers_only} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {$drivers_only && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        dict set held $inst 1
      }
    }
  }
  foreach inst [dict keys $held] {
    $inst setDoNotTouch 1
  }
  return [dict keys $held]
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
}

# instances touched by a round against its bound
proc touched_within {round summary bound} {
  set touched [lsort -unique [concat [lmap entry [concat [dict get $summary added] [dict get $summary resized]] {lindex $entry 0}] \
                                [dict get $summary moved] [dict get $summary rewired] [dict get $summary removed]]]
  puts [format "round %d: %d cells added, %d resized or swapped, %d moved, %d rewired, %d removed, %d touched of at most %d" \
    $round [llength [dict get $summary added]] [llength [dict get $summary resized]] [llength [dict get $summary moved]] \
    [llength [dict get $summary rewired]] [llength [dict get $summary removed]] [llength $touched] $bound]
  if {[llength $touched] > $bound} {
    error "round $round touched [llength $touched] instances, over its bound of $bound"
  }
}
