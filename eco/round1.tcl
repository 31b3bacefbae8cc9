source eco/session.tcl

set means [clock_means]
puts "port budgets from [join [lmap clock {core_clk fab_clk} {get_full_name [lindex [at_mean_arrival $clock] end]}] {, }]"
puts "mean clock arrival [join $means {, }] ps"

set before [figures]
set hold_before [hold_short]
set round_bound [round_bound $before]
puts "before [join [lmap {key value} $before {string cat $key " " [expr {[string is integer $value] ? $value : [format %.2f $value]}]}] {, }]"
dict for {corner endpoints} $hold_before {
  dict for {name slack} $endpoints {
    puts [format "hold_short_before %s %.2f %s (scan_en and scan_mode free)" $corner $slack $name]
  }
}

# swapped cells on the worst hold path to a pin, nearest the endpoint first, else the swapped cells that
# share a net with that path
proc hold_suspects {end} {
  set on_path {}
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      set on_path [linsert $on_path 0 [get_full_name [$pin instance]]]
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set suspects {}
  foreach name $on_path {
    if {[dict exists $::kept $name] && $name ni $suspects} {
      lappend suspects $name
    }
  }
  if {[llength $suspects]} {
    return $suspects
  }
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $::kept $name] && $name ni $suspects} {
        lappend suspects $name
      }
    }
  }
  return $suspects
}

# endpoints under the lower of their hold slack before the round and zero
proc hold_broken {} {
  set broken {}
  dict for {corner endpoints} [hold_short] {
    dict for {name slack} $endpoints {
      set floor 0.0
      if {[dict exists $::hold_before $corner $name]} {
        set floor [expr {min([dict get $::hold_before $corner $name], 0.0)}]
      }
      if {$slack < $floor - 0.001} {
        lappend broken [list $corner $name $floor $slack]
      }
    }
  }
  return $broken
}

proc swap_back {name reason} {
  lassign [dict get $::kept $name] original faster inst slack
  replace_cell $inst [lindex [get_lib_cells */$original] 0]
  dict unset ::kept $name
  lappend ::reverted [list $name $faster $original $reason]
}

# pins over their slew or capacitance limit
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [list $pins $report]
}

set kept {}
set tried {}
set reverted {}
for {set pass 1} {$pass <= 4} {incr pass} {
  functional
  set failing [core_endpoints 0 1 ss]
  if {![llength $failing]} break
  set path_found [lindex [path_cells $failing] 0]

  # lvt to slvt and rvt to lvt on the failing paths, worst path first, up to the bound
  set candidates {}
  set clocked 0
  dict for {name fields} $path_found {
    lassign $fields cell_name cell_unit slack inst
    if {[dict exists $tried $name]} continue
    if {[on_clock_net $inst]} {
      incr clocked
      continue
    }
    set faster [faster_cell $cell_name]
    if {$faster eq ""} continue
    lappend candidates [list $slack $name $cell_name $faster $inst]
  }
  set room [expr {$round_bound - [dict size $kept]}]
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$room - 1}]]
  if {![llength $candidates]} break
  foreach candidate $candidates {
    lassign $candidate slack name cell_name faster inst
    replace_cell $inst $faster
    dict set tried $name 1
    dict set kept $name [list $cell_name [get_name $faster] $inst $slack]
  }

  # hold kept: a swap goes back where an endpoint falls below the lower of its slack before the round and zero
  scan_free
  set hold_mended 0
  for {set sweep 1} {$sweep <= 20} {incr sweep} {
    set broken [hold_broken]
    if {![llength $broken]} break
    foreach entry $broken {
      lassign $entry corner name floor
      set pin [sta::find_pin $name]
      while 1 {
        set end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -sort_by_slack] 0]
        if {$end eq "" || [get_property $end slack] >= $floor - 0.001} break
        set slack [get_property $end slack]
        set suspects [hold_suspects $end]
        if {![llength $suspects]} {
          error [format "hold at %s is %.3f ps at %s, under %.3f ps, with no swapped cell on its path or next to it" \
            $name $slack $corner $floor]
        }
        swap_back [lindex $suspects 0] [format "hold %.2f ps at %s, %s" $slack $name $corner]
        incr hold_mended
      }
    }
  }
  if {[llength $broken]} {
    error "hold still broken at [llength $broken] endpoints after $sweep sweeps"
  }

  # no new slew or capacitance violation
  # An SLVT input carries about 3% more capacitance than the LVT one (NAND2x1 A: 0.986 against 0.957 fF at
  # SS), so a net with many swapped loads can pass its limit. The swapped loads on a violating net go back one
  # at a time, the one with the most setup slack first.
  functional
  set electrical_mended 0
  while {[sta::max_slew_violation_count] > [dict get $before slew]
         || [sta::max_capacitance_violation_count] > [dict get $before capacitance]} {
    lassign [electrical_violators] pins report
    set suspects {}
    foreach pin $pins {
      # a port's pin has no net of its own
      set net [[sta::find_pin $pin] net]
      if {$net eq "NULL"} {
        set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
      }
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net] {
        set name [get_full_name [$load instance]]
        if {[get_property $load direction] eq "input" && [dict exists $kept $name]} {
          dict set suspects $name [lindex [dict get $kept $name] 3]
        }
      }
    }
    if {![dict size $suspects]} {
      puts $report
      error "slew or capacitance violations with no swapped load on their nets"
    }
    set name [lindex [lsort -real -decreasing -index 1 -stride 2 $suspects] 0]
    swap_back $name "slew or capacitance at [join $pins {, }]"
    incr electrical_mended
  }
  puts [format "pass %d: %d failing endpoints, %d cells on clock nets left, %d cells swapped, %d swapped back for hold, %d for slew or capacitance, %d kept in all, %d s" \
    $pass [expr {[llength $failing] / 2}] $clocked [llength $candidates] $hold_mended $electrical_mended [dict size $kept] \
    [expr {[clock seconds] - $block_start}]]
}

if {[clock_means] ne $means} {
  error "the mean clock arrival moved from [join $means {, }] to [join [clock_means] {, }] ps, and the port budgets with it"
}
set after [figures]

dict for {name swap} $kept {
  puts "swapped $name [join [lrange $swap 0 1] { }]"
}
foreach entry $reverted {
  lassign $entry name faster original reason
  puts "swapped back $name $faster $original ($reason)"
}
set counts {}
dict for {name swap} $kept {
  dict incr counts [flavour [lindex $swap 0]]_to_[flavour [lindex $swap 1]]
}
puts "cells_swapped [dict size $kept] ([join [lmap {kind count} $counts {string cat "$kind $count"}] {, }]), swapped back [llength $reverted]"

print_figures $before $after

write_db $out_db
puts [format "round 1: %s written in %d s" $out_db [expr {[clock seconds] - $block_start}]]
