# held route settings
# The first pass routes the nets without wires, with every other net held as special wiring; the router checks
# neither corner spacing nor end-of-line rules from a special wire's corners and line ends, so the spliced
# wires are checked with every net regular, and a pass after the first works round each marker on a routed
# net. Of the marker's two sides, the one with fewer wire and via shapes loses its wires and is routed again
# (a held signal neighbour then joins the routed nets), and the other side, with every regular signal net that
# has a wire or via shape on the marker's layer within a window of it, is free: it keeps its wires as a
# regular net, with guides over its own wiring, so that the router checks the new wires against it and may
# repair it where they meet. The window is held_window (um) after pass 1 and doubles with each later pass, so
# that the router sees more of the crowded spot where markers stay. In round 2 of the ECO revision (22 nets)
# the markers on the routed nets went 34, 16, 3, 1, 3, 2 over six passes with a window of 0.1 um throughout: a
# free net that the router repaired met held neighbours just outside the window, and with the window doubling
# the same net (about 700 shapes) was repaired again in pass 5 and met three more. A net that the router has
# repaired once is therefore held in later passes, with obstructions over its shapes at a marker, as a clock
# neighbour is. Routing the marker's routed net again whatever its size, with the same free nets, went 34, 12,
# 27: a net routed again whole meets new held neighbours along its length, about one marker a net of 40 pins,
# and a few such nets were among round 2's. Free nets alone, with no net to route, changed nothing, since the
# router's first iteration then has no work; and freeing every regular net beside the new nets' guides (3,825
# nets) took the router past 27 GB and 10 minutes with hundreds of violations. Obstructions over a held signal
# neighbour's shapes covered a pin's only access (a leaf's clock pin 3 nm beside a held M2 line end), and a
# pass then spent all its iterations on shorts with them. A supply net, a clock net or a net with a
# non-default rule is never freed or routed again unless it is one of the nets to route, so the clock tree's
# wiring stays as it was: where one of them is a marker's neighbour, the routed net is routed again, and the
# neighbour's shapes on the marker's layer next to the marker become obstructions, grown by the layer's
# keepout, so that the router, which holds a new wire to the minimum spacing from an obstruction, keeps it as
# far from the held corner or line end as the rule asks. A keepout is the widest of the layer's corner
# spacing, end-to-end spacing and end-of-line keepout in the kit's technology LEF, less its minimum spacing,
# plus 1 nm: M1 (its end-of-line keepout), M2 and M3 0.031 - 0.018, M4 and M5 0.048 - 0.024. A marker with the
# routed net as its only source becomes such an obstruction itself. M1 carries no routing but the router's pin
# access, where a spare flop's clock leaf met a spacing marker in p12's spares stage.
# The check covers each routed net's shapes grown by held_check_margin (um), wider than any of those rules, in
# tiles of held_check_tile (um).
set held_keepout {M1 0.014 M2 0.014 M3 0.014 M4 0.025 M5 0.025 M6 0.033 M7 0.033}
set held_passes 8
set held_window 0.1
set held_check_tile 20
set held_check_margin 1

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

# a wire's decoded steps, one line each, to compare a spliced wire with its source
# The decoder gives a patch rectangle's offsets only through reference arguments, which Tcl can't pass, so
# they are read from the wire's data after the RECT opcode.
# A branch names its junction by the order of the points and vias, since the two wires number their data apart.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set order [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
                      $odb::dbWireDecoder_TECH_VIA]} {
      dict set order [$decoder getJunctionId] [dict size $order]
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend ops "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        lappend ops "branch $opcode [dict get $order [$decoder getJunctionValue]] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_POINT {
        lappend ops "point [$decoder getPoint]"
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops "point [$decoder getPoint_ext]"
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops "via [[$decoder getTechVia] getName]"
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops "via [[$decoder getVia] getName]"
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops "rect [rect_offsets $wire [$decoder getJunctionId]]"
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops "bterm [[$decoder getBTerm] getName]"
      } \
      $odb::dbWireDecoder_RULE {
        lappend ops "rule [[[$decoder getRule] getNonDefaultRule] getName]"
      } \
      default {
        error "wire of net [[$wire getNet] getName]: opcode $opcode is not read"
      }
  }
  return $ops
}

proc rect_offsets {wire index} {
  lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}
}

# a path's non-default rule, which the decoder gives as the next opcode, as this session's layer rule
# getRule is valid only on that opcode, so it is read through peek.
proc path_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} {
    return {}
  }
  $decoder next
  set rule [$decoder getRule]
  set name [[$rule getNonDefaultRule] getName]
  set target [$::block findNonDefaultRule $name]
  if {$target eq "NULL"} {
    set target [[[ord::get_db] getTech] findNonDefaultRule $name]
  }
  if {$target eq "NULL"} {
    error "non-default rule $name is not in this session's database"
  }
  return [list [$target getLayerRule [[[ord::get_db] getTech] findLayer [[$rule getLayer] getName]]]]
}

# copies a net's wire from the scratch database into this session's block, by layer, via and terminal names
proc splice_wire {source target} {
  set tech [[ord::get_db] getTech]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin [$source getWire]
  $encoder begin [odb::dbWire_create $target]
  set junctions [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set start [list [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
        $encoder newPath {*}$start {*}[path_rule $decoder]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set start [list [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
        $encoder newPath {*}$start {*}[path_rule $decoder]
      } \
      $odb::dbWireDecoder_SHORT {
        set start [list [dict get $junctions [$decoder getJunctionValue]] [$tech findLayer [[$decoder getLayer] getName]] \
                     [$decoder getWireType]]
        $encoder newPathShort {*}$start {*}[path_rule $decoder]
      } \
      $odb::dbWireDecoder_VWIRE {
        set start [list [dict get $junctions [$decoder getJunctionValue]] [$tech findLayer [[$decoder getLayer] getName]] \
                     [$decoder getWireType]]
        $encoder newPathVirtualWire {*}$start {*}[path_rule $decoder]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        set copy [$::block findVia [$via getName]]
        if {$copy eq "NULL"} {
          if {![$via hasParams]} {
            error "via [$via getName] of net [$target getName] has no parameters to copy"
          }
          set copy [odb::dbVia_create $::block [$via getName]]
          $copy setViaParams [$via getViaParams]
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $copy]
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}[rect_offsets [$source getWire] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$::block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire of net [$target getName]: opcode $opcode is not copied"
      }
  }
  $encoder end
  if {[wire_ops [$target getWire]] ne [wire_ops [$source getWire]]} {
    error "net [$target getName]: the spliced wire differs from the scratch session's"
  }
}

# a net's wiring box, or an empty list for a net without wires
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set box {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $shape_box
      } else {
        lassign $box x1 y1 x2 y2
        lassign $shape_box a1 b1 a2 b2
        set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
      }
    }
  }
  return $box
}

# a net's wire and via shapes on a layer that come within reach of a box, clipped to the box grown by the reach,
# so that a long held wire blocks its neighbouring tracks only beside the marker; a via counts by its whole box
# where one of its layers is the layer
proc shapes_near {net layer box reach} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  lassign $box x1 y1 x2 y2
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set found {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$shape xMax] < $x1 - $reach || [$shape xMin] > $x2 + $reach ||
          [$shape yMax] < $y1 - $reach || [$shape yMin] > $y2 + $reach} continue
      lappend found [list [expr {max([$shape xMin], $x1 - $reach)}] [expr {max([$shape yMin], $y1 - $reach)}] \
                       [expr {min([$shape xMax], $x2 + $reach)}] [expr {min([$shape yMax], $y2 + $reach)}]]
    }
  }
  return $found
}

# the number of wire and via shapes of some nets
proc wire_size {names} {
  set size 0
  foreach name $names {
    incr size [llength [wire_shapes [$::block findNet $name]]]
  }
  return $size
}

# a net's wire and via shapes, one a line: layer or via name and box in database units, sorted, so that two
# wires with the same shapes in another order compare equal
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set shapes {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $shapes]
}

# the layers of a wire or via shape
proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

# regular signal nets with a wire or via shape on a window's layer that meets the window; a window is a
# layer and a box in database units
# Supply, clock and non-default-rule nets, special nets and nets without wires are left out, as are the names
# in skip. Every net's wiring is read once, and a shape outside the windows' common extent is passed over first.
proc nets_in_windows {windows skip} {
  if {![llength $windows]} {
    return {}
  }
  lassign [lindex $windows 0] layer u1 v1 u2 v2
  foreach window $windows {
    lassign $window layer x1 y1 x2 y2
    set u1 [expr {min($u1, $x1)}]
    set v1 [expr {min($v1, $y1)}]
    set u2 [expr {max($u2, $x2)}]
    set v2 [expr {max($v2, $y2)}]
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" ||
        [$net getName] in $skip} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set a1 [$shape xMin]
        set b1 [$shape yMin]
        set a2 [$shape xMax]
        set b2 [$shape yMax]
        if {$a2 < $u1 || $a1 > $u2 || $b2 < $v1 || $b1 > $v2} continue
        set layers [shape_layers $shape]
        foreach window $windows {
          lassign $window layer x1 y1 x2 y2
          if {$layer in $layers && $a2 >= $x1 && $a1 <= $x2 && $b2 >= $y1 && $b1 <= $y2} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# boxes to check round the routed nets: every wire and via shape grown by a margin, gathered in tiles of
# held_check_tile (um) on a grid from the origin, each box the part of its tile that the grown shapes cover
# The router's checker takes memory with a box's area faster than in proportion: a 53 by 110 um box round
# one long routed net took 26.5 GB, a 20 by 20 um box in the same place 4.3 GB.
proc check_boxes {names margin} {
  set tile [expr {round($::held_check_tile * [$::block getDbUnitsPerMicron])}]
  set tiles [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "net $name has no wires to check"
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x1 [expr {[$shape xMin] - $margin}]
        set y1 [expr {[$shape yMin] - $margin}]
        set x2 [expr {[$shape xMax] + $margin}]
        set y2 [expr {[$shape yMax] + $margin}]
        for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
          for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
            set a1 [expr {max($x1, $i * $tile)}]
            set b1 [expr {max($y1, $j * $tile)}]
            set a2 [expr {min($x2, ($i + 1) * $tile)}]
            set b2 [expr {min($y2, ($j + 1) * $tile)}]
            if {[dict exists $tiles "$i $j"]} {
              lassign [dict get $tiles "$i $j"] c1 d1 c2 d2
              set a1 [expr {min($a1, $c1)}]
              set b1 [expr {min($b1, $d1)}]
              set a2 [expr {max($a2, $c2)}]
              set b2 [expr {max($b2, $d2)}]
            }
            dict set tiles "$i $j" [list $a1 $b1 $a2 $b2]
          }
        }
      }
    }
  }
  return [dict values $tiles]
}

# a net's name in this session's block, from the checker's report, which escapes a bus bit's brackets; the
# block keeps some names with the escapes and some without, so both are tried, and a name that is in neither
# form is returned as the report gives it, for the caller to refuse
proc db_net_name {name} {
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return [$net getName]
    }
  }
  return $name
}

# the router's design-rule markers that touch the routed nets, from a check of this session's block
# Each marker is a list: layer, box in database units, and the routed nets among its sources. A report
# line that is not understood, a missing report or a check that stops is an error, never an empty list.
proc check_held {prefix names} {
  set dbu [$::block getDbUnitsPerMicron]
  set boxes [check_boxes $names [expr {round($::held_check_margin * $dbu)}]]
  set output [open ${prefix}_check_boxes.txt w]
  puts $output [join $boxes \n]
  close $output
  write_db ${prefix}_check.odb
  set failed [catch {
    exec env HELD_CHECK_DB=${prefix}_check.odb HELD_CHECK_BOXES=${prefix}_check_boxes.txt \
      HELD_CHECK_REPORT=${prefix}_check /usr/bin/time -f "%e s %M kB" -o ${prefix}_check.time \
      openroad -no_splash -exit flow/held_check.tcl > ${prefix}_check.log 2>@1
  } message]
  file delete ${prefix}_check.odb
  if {$failed} {
    error "check of the held route's nets failed ($message), see ${prefix}_check.log"
  }
  set input [open ${prefix}_check.log]
  set log [read $input]
  close $input
  if {![string match "*held check done*" $log]} {
    error "check of the held route's nets did not finish, see ${prefix}_check.log"
  }
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set markers {}
  set count 0
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    set report ${prefix}_check_$index.rpt
    if {![file exists $report]} {
      error "check of the held route's nets wrote no $report"
    }
    set input [open $report]
    set lines [split [read $input] \n]
    close $input
    set sources {}
    foreach line $lines {
      if {[regexp {^violation type: (.+)$} $line -> type]} {
        set sources {}
      } elseif {[regexp {^\s+srcs: (.*)$} $line -> text]} {
        set sources {}
        foreach source [split [string trim $text]] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend sources [db_net_name $name]
          }
        }
      } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                   $line -> x1 y1 x2 y2 layer]} {
        incr count
        set mine {}
        foreach name $sources {
          if {[dict exists $routed $name]} {
            lappend mine $name
          }
        }
        if {[llength $mine]} {
          lappend markers [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                             [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] [lsort -unique $mine] $type $sources]
        }
      } elseif {[string trim $line] ne ""} {
        error "line not understood in $report: $line"
      }
    }
    # the report stays beside the stage for inspection
  }
  puts [format "held route check: %d boxes, %d markers, %d of them on the routed nets" [llength $boxes] $count \
          [llength $markers]]
  return $markers
}

# detailed route of the nets without wires, with every other net held
# This session's block is written as DEF, the nets are routed in a scratch session in which every other
# net is special wiring (flow/held_route.tcl), and their new wires are spliced back here. The router then
# changes no other net, and its first passes skip the held nets. The spliced block is checked by the router's
# own checker in a session of its own (flow/held_check.tcl), over boxes round the routed nets, and each later
# pass routes again one side of each marker, with the other side and the regular nets round it free (see the
# settings above). A free net whose wiring changed is spliced back ('repaired') and checked with the rest.
# Passes go on until no marker touches a routed or repaired net, or held_passes is spent, which is an error.
# Returns the nets routed and repaired.
proc route_held {prefix} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  if {![llength $names]} {
    error "no net without wires to route"
  }
  set dbu [$::block getDbUnitsPerMicron]
  set to_route $names
  set free {}
  set repaired [dict create]
  set obstructions {}
  for {set pass 1} {1} {incr pass} {
    write_def ${prefix}_held.def
    foreach {file list} [list nets $to_route free $free obstructions $obstructions] {
      set output [open ${prefix}_held_$file.txt w]
      puts -nonewline $output [join $list \n]
      close $output
    }

    set failed [catch {
      exec env HELD_DEF=${prefix}_held.def HELD_NETS=${prefix}_held_nets.txt HELD_FREE=${prefix}_held_free.txt \
        HELD_OUT=${prefix}_held.odb HELD_OBSTRUCTIONS=${prefix}_held_obstructions.txt HELD_PREFIX=${prefix}_held \
        /usr/bin/time -f "%e s %M kB" -o ${prefix}_held.time \
        openroad -no_splash -exit flow/held_route.tcl > ${prefix}_held.log 2>@1
    } message]
    if {$failed} {
      error "held route of [llength $to_route] nets failed ($message), see ${prefix}_held.log"
    }
    set input [open ${prefix}_held.time]
    set usage [read $input]
    close $input
    if {![regexp {([0-9.]+) s (\d+) kB} $usage -> seconds peak]} {
      error "no time and memory in ${prefix}_held.time"
    }
    puts [format "held route pass %d: %d nets to route, %d free, in %.0f s, peak memory %.1f GB" $pass \
            [llength $to_route] [llength $free] $seconds [expr {$peak / 1048576.0}]]

    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch ${prefix}_held.odb
    set scratch_block [[$scratch getChip] getBlock]
    foreach name $to_route {
      set source [$scratch_block findNet $name]
      if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        error "net $name has no wires in the scratch database"
      }
      splice_wire $source [$::block findNet $name]
      puts "routed $name"
    }
    set moved 0
    foreach name $free {
      set source [$scratch_block findNet $name]
      if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        error "free net $name has no wires in the scratch database"
      }
      set target [$::block findNet $name]
      if {[wire_shapes $source] ne [wire_shapes $target]} {
        splice_wire $source $target
        puts "repaired $name"
        lappend names $name
        dict set repaired $name 1
        incr moved
      }
    }
    if {[llength $free]} {
      puts "held route pass $pass: $moved of [llength $free] free nets changed"
    }
    odb::dbDatabase_destroy $scratch
    file delete ${prefix}_held.def ${prefix}_held.odb
    set names [lsort -unique $names]

    # the new wires checked against the held ones; the routed nets at each marker are routed again in the next
    # pass, with the regular nets round it free
    set markers [check_held ${prefix}_held $names]
    if {![llength $markers]} break
    set again {}
    set kept {}
    set windows {}
    set reach [expr {round($::held_window * (1 << ($pass - 1)) * $dbu)}]
    foreach marker $markers {
      lassign $marker layer x1 y1 x2 y2 mine type sources
      puts [format "held route pass %d marker %s on %s at (%.3f %.3f): %s" $pass $type $layer \
              [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [join $sources " and "]]
      lappend windows [list $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
                         [expr {$y2 + $reach}]]
      if {![dict exists $::held_keepout $layer]} {
        error "held route: no keepout for a marker on $layer"
      }
      set grow [expr {round([dict get $::held_keepout $layer] * $dbu)}]
      set movable {}
      set fixed {}
      foreach name $sources {
        if {$name in $mine} continue
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          error "held route: marker source $name is not a net"
        }
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
          lappend fixed $net
        } else {
          lappend movable $name
        }
      }
      # the smaller side of the marker is routed again, and the other keeps its wires, free: a net rerouted
      # whole meets new held neighbours along its length, so rerouting a long net rippled
      # A net that the router has repaired once is not freed again: its repair, which need not stay near the
      # marker, met new held neighbours, and freeing it again went round in circles. It is held, with
      # obstructions over its shapes at the marker, as a clock neighbour is.
      if {[llength $movable] && ![llength $fixed] &&
          [wire_size $movable] < [wire_size $mine]} {
        lappend again {*}$movable
        set stay $mine
      } else {
        lappend again {*}$mine
        set stay $movable
      }
      foreach name $stay {
        if {[dict exists $repaired $name]} {
          lappend fixed [$::block findNet $name]
        } else {
          lappend kept $name
        }
      }
      foreach net $fixed {
        foreach box [shapes_near $net $layer [list $x1 $y1 $x2 $y2] [expr {round(0.1 * $dbu)}]] {
          lassign $box a1 b1 a2 b2
          lappend obstructions [list $layer [expr {$a1 - $grow}] [expr {$b1 - $grow}] [expr {$a2 + $grow}] \
                                  [expr {$b2 + $grow}]]
        }
      }
      # a marker with no source but the routed net (seen at the end of a via's enclosure, which the scratch
      # session's router does not flag) becomes an obstruction itself, grown by the keepout
      if {![llength $movable] && ![llength $fixed]} {
        lappend obstructions [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
                                [expr {$y2 + $grow}]]
      }
    }
    if {$pass >= $::held_passes} {
      error "held route: [llength $markers] markers left on the routed nets after $pass passes"
    }
    set to_route [lsort -unique $again]
    foreach name $to_route {
      if {$name ni $names} {
        puts "held route pass $pass routes the neighbour $name again"
        lappend names $name
      }
    }
    set free {}
    foreach name [lsort -unique [concat $kept [nets_in_windows $windows $to_route]]] {
      if {$name ni $to_route && ![dict exists $repaired $name]} {
        lappend free $name
      }
    }
    destroy_wires $to_route
  }
  return $names
}
