# step timer
set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  set status [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  puts [format "step %s: %d s, peak memory %.1f GB" $name [expr {$now - $::step_start}] [expr {$peak / 1048576.0}]]
  set ::step_start $now
}

proc flavour_free {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]
}

# every cell's master, origin, orientation and connections, fill left out, and every signal net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [lsort $pins]]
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

# new and resized cells are legalised, and every other placed cell is held where it is
proc legalise_changed {cells_before args} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[flavour_free [lindex [dict get $cells_before $name] 0]] ne [flavour_free [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# cells added, resized, moved, rewired (pins swapped or a buffer put in front) and removed since the snapshot
proc edit_summary {cells_before cells_after} {
  set added {}
  set resized {}
  set moved {}
  set rewired {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added "$name [lindex $state 0]"
      continue
    }
    set before [dict get $cells_before $name]
    if {$before eq $state} continue
    if {[lindex $before 0] ne [lindex $state 0]} {
      lappend resized "$name [lindex $before 0] [lindex $state 0]"
    }
    if {[lrange $before 1 3] ne [lrange $state 1 3]} {
      lappend moved $name
    }
    if {[lindex $before 4] ne [lindex $state 4]} {
      lappend rewired $name
    }
  }
  set removed {}
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      lappend removed $name
    }
  }
  foreach entry $added {
    puts "added $entry"
  }
  foreach entry $resized {
    puts "resized $entry"
  }
  foreach name $rewired {
    puts "rewired $name"
  }
  foreach name $removed {
    puts "removed $name"
  }
  return [dict create added $added resized $resized moved $moved rewired $rewired removed $removed]
}

# nets to route again
# A swap between flavours keeps every pin shape, but the incremental global route drops its nets' wires
# all the same, so those nets go too.
proc nets_to_route {summary nets_before nets_after} {
  set rerouted [dict create]
  set names [lmap entry [concat [dict get $summary added] [dict get $summary resized]] {lindex $entry 0}]
  foreach name [concat $names [dict get $summary moved] [dict get $summary rewired]] {
    foreach iterm [[$::block findInst $name] getITerms] {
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
  return [dict keys $rerouted]
}

proc destroy_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc net_names_in {line} {
  set names {}
  foreach token [split $line " \t,;:()'\""] {
    set token [string trimright $token .]
    if {$token eq ""} continue
    set net [$::block findNet $token]
    if {$net eq "NULL"} {
      set iterm [$::block findITerm $token]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# detailed route of the nets without wires
# The router's first pass visits every tile of the die even when only a few nets lack wires. An untouched
# net whose pin has no access point stops the router (DRT-1231), so that net's wires go as well and it runs
# again. Returns the nets whose wires went for pin access.
proc route_again {log_prefix} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set access_nets {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set route_log ${log_prefix}_route_$attempt.log
    set failed [catch {
      tee -file $route_log [list detailed_route -output_drc ${log_prefix}_drc.rpt -droute_end_iter 40 \
                              -drc_report_iter_step 8 -verbose 1]
    } message]
    set input [open $route_log]
    set lines [split [read $input] \n]
    close $input
    set markers {}
    foreach line $lines {
      if {[regexp {Number of violations = (\d+)} $line -> count]} {
        lappend markers $count
      }
    }
    puts "route $attempt: markers per pass [join $markers {, }]"
    if {!$failed} break
    set blocked {}
    foreach line $lines {
      if {[string match *DRT-1231* $line]} {
        lappend blocked {*}[net_names_in $line]
      }
    }
    set blocked [lsort -unique $blocked]
    if {![string match *DRT-1231* $message] || ![llength $blocked]} {
      error "detailed route stopped: $message"
    }
    destroy_wires $blocked
    foreach name $blocked {
      lappend access_nets $name
      puts "no access point (DRT-1231) on $name, its wires destroyed"
    }
  }
  if {$failed} {
    error "detailed route still stopped after [expr {$attempt - 1}] runs: $message"
  }
  if {[llength $markers] && [lindex $markers end] > 0} {
    puts "detailed route left [lindex $markers end] violations, listed in ${log_prefix}_drc.rpt"
  }

  set unrouted {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets without wires, for example [lrange $unrouted 0 4]"
  }
  return [lsort -unique $access_nets]
}
