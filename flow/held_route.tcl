# Scratch session of the held route, read from the DEF that route_held in flow/eco_route.tcl writes
# Every signal net that has wires is made special, with each of its shapes as a special wire, so the router
# can neither rip up nor redraw it, and it routes the nets listed in HELD_NETS. The nets listed in HELD_FREE
# keep their wires as regular nets, with guides over their own wiring, so that the router checks the new wires
# against them and may repair them where they meet. The router moves neighbours and clock trunks of regular
# nets even when they are FIXED or dont_touch, so only the listed nets are free. Read from the .odb, a
# database whose nets were made special stops the router, so the session starts from the DEF.
source flow/settings.tcl
source flow/rvt.tcl

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  set status [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  puts [format "step %s: %d s, peak memory %.1f GB" $name [expr {$now - $::step_start}] [expr {$peak / 1048576.0}]]
  set ::step_start $now
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $rvt_lef] $macro_lefs] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set input [open $::env(HELD_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $input]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name to route is not in $::env(HELD_DEF)"
  }
  dict set to_route $name 1
}
close $input
if {![dict size $to_route]} {
  error "no net to route in $::env(HELD_NETS)"
}
set input [open $::env(HELD_FREE)]
set free [dict create]
foreach name [split [string trim [read $input]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "free net $name is not a net with wires in $::env(HELD_DEF)"
  }
  dict set free $name 1
}
close $input
step_done load

# held nets
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $to_route [$net getName]] ||
      [dict exists $free [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has no wires and is not on the list to route"
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts [format "held %d nets as %d special shapes, %d nets to route, %d free nets" $held $shapes [dict size $to_route] \
        [dict size $free]]

# obstructions over the markers of earlier passes, one a line: layer and box in database units
set tech [ord::get_db_tech]
set input [open $::env(HELD_OBSTRUCTIONS)]
set obstructions [split [string trim [read $input]] \n]
close $input
foreach line $obstructions {
  if {[llength $line] != 5 || [$tech findLayer [lindex $line 0]] eq "NULL"} {
    error "obstruction '$line' in $::env(HELD_OBSTRUCTIONS) is not a layer and four coordinates"
  }
  odb::dbObstruction_create $block [$tech findLayer [lindex $line 0]] {*}[lrange $line 1 4]
}
puts "[llength $obstructions] obstructions over earlier markers"
step_done hold

# route
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(HELD_PREFIX)_congestion.rpt
# The global router leaves a net that has wires without guides, and the detailed router stops on a regular net
# without them (DRT-0626). A free net's guides are the global-routing cells that its own shapes cover, on each
# shape's layer and a via's two layers, so that a repair stays where the net runs.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc cell_span {lines low high end} {
  set first [lindex $lines 0]
  set last $end
  foreach line $lines {
    if {$line <= $low} {
      set first $line
    }
  }
  foreach line [lreverse $lines] {
    if {$line > $high} {
      set last $line
    }
  }
  return [list $first $last]
}
set guides 0
dict for {name flag} $free {
  set net [$block findNet $name]
  set cells [dict create]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      lassign [cell_span $grid_x [$shape xMin] [$shape xMax] [$die xMax]] x1 x2
      lassign [cell_span $grid_y [$shape yMin] [$shape yMax] [$die yMax]] y1 y2
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING"} continue
        dict set cells [list $layer $x1 $y1 $x2 $y2] 1
      }
    }
  }
  foreach cell [dict keys $cells] {
    lassign $cell layer x1 y1 x2 y2
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $layer $box 0
    incr guides
  }
}
puts "$guides guides for [dict size $free] free nets"
step_done global_route

# With obstructions, shorts against them that stand over a pin's only access do not clear: in round 2 of the
# ECO revision the count fell from 250 to its floor of 28 in 7 iterations, and the next 33 (about 70 s each)
# did not lower it. Such a pass stops after 16, and the check of the spliced block judges it.
set end_iter [expr {[llength $obstructions] ? 16 : 40}]
set drt_log $::env(HELD_PREFIX)_detailed.log
set failed [catch {
  tee -file $drt_log [list detailed_route -output_drc $::env(HELD_PREFIX)_drc.rpt -droute_end_iter $end_iter \
                        -drc_report_iter_step 8 -verbose 1]
} message]
if {$failed} {
  error "detailed route stopped: $message"
}
set input [open $drt_log]
set markers {}
foreach line [split [read $input] \n] {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    lappend markers $count
  }
}
close $input
puts "markers per pass [join $markers {, }]"
# With obstructions over earlier markers the router may report a short with one of them where it stands over
# a pin's only access; the check of the spliced block in flow/held_check.tcl, which has no obstructions, is
# then the verdict. Without obstructions any violation left is an error.
if {[llength $markers] && [lindex $markers end] > 0} {
  if {[llength $obstructions]} {
    puts "detailed route left [lindex $markers end] violations beside [llength $obstructions] obstructions, for the check"
  } else {
    error "detailed route left [lindex $markers end] violations, listed in $::env(HELD_PREFIX)_drc.rpt"
  }
}
step_done detailed_route

# every listed net routed
set unrouted {}
foreach name [concat [dict keys $to_route] [dict keys $free]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] listed nets without wires, for example [lrange $unrouted 0 4]"
}
write_db $::env(HELD_OUT)
step_done save
