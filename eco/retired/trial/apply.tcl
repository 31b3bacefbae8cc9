source flow/settings.tcl
source flow/spare_plan.tcl
source flow/eco_route.tcl

set in_db $::env(TRIAL_IN)
set out_dir $::env(TRIAL_DIR)
set register_name $::env(TRIAL_REGISTER)
set d_net_name $::env(TRIAL_D_NET)
set term_net_name $::env(TRIAL_TERM_NET)
set spare_kind $::env(TRIAL_SPARE_KIND)
if {![file readable $in_db]} {
  error "cannot read $in_db"
}
read_db $in_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_done load

# register and nets, as the term was found in the final netlist
# The database keeps the DEF's escaped brackets in names, and the netlist has them plain.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}
set register [$block findInst [database_name $register_name]]
if {$register eq "NULL"} {
  error "no register $register_name in $in_db"
}
set d_pin [$register findITerm D]
set d_net [$d_pin getNet]
if {$d_net eq "NULL" || [$d_net getName] ne [database_name $d_net_name]} {
  error "$register_name/D is not on $d_net_name"
}
set term_net [$block findNet [database_name $term_net_name]]
if {$term_net eq "NULL"} {
  error "no net $term_net_name in $in_db"
}
set next_name eco_[string trim [regsub -all {\W+} [regsub {_reg$} $register_name {}] _] _]_next
if {[$block findNet $next_name] ne "NULL"} {
  error "net $next_name exists already"
}

# free spares of the kind, nearest to the register first
# A spare is free while every input is on its cluster's tie net and its output is open.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc free_spare {inst} {
  if {![regexp "^${::spare_prefix}(\\d+)_(\\d+)_" [$inst getName] -> column row]} {
    return 0
  }
  set tie ${::spare_prefix}${column}_${row}_tie_low
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}
lassign [centre $register] register_x register_y
set candidates {}
set kind_count 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}*_${spare_kind}_* [$inst getName]]} continue
  incr kind_count
  if {![free_spare $inst]} continue
  lassign [centre $inst] x y
  lappend candidates [list [expr {abs($x - $register_x) + abs($y - $register_y)}] $inst]
}
if {!$kind_count} {
  error "$in_db has no $spare_kind spares; the change needs a database from the spares stage on"
}
if {![llength $candidates]} {
  error "all $kind_count $spare_kind spares are in use"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] distance spare
regexp "^${spare_prefix}(\\d+)_(\\d+)_" [$spare getName] -> column row
set tie_net [$block findNet ${spare_prefix}${column}_${row}_tie_low]
puts [format "spare %s (%s), %.2f um from %s, %d of %d %s spares free" [$spare getName] [[$spare getMaster] getName] \
  [expr {double($distance) / $dbu}] $register_name [llength $candidates] $kind_count $spare_kind]

# rewiring
# ODB refuses to disconnect a pin of a dont_touch instance or net (ODB-0370, ODB-0372), and every spare
# is dont_touch, so the flag is cleared for the edit and set again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held {}
  foreach object [list $inst [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
      puts "dont_touch cleared on [$object getName] to rewire [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

lassign [snapshot] cells_before nets_before
set next_net [odb::dbNet_create $block $next_name]
rewire [$spare findITerm A] $d_net
rewire [$spare findITerm B] $term_net
rewire [$spare findITerm Y] $next_net
rewire $d_pin $next_net
puts "$register_name/D from $d_net_name to $next_name = [[$spare getMaster] getName]($d_net_name, $term_net_name)"
set changed_nets [list [$d_net getName] [$term_net getName] $next_name [$tie_net getName]]

# gates that fall dead keep their place, with their inputs on the nearest cluster's tie net
proc tie_low_near {inst} {
  lassign [centre $inst] x y
  set best ""
  foreach tie [$::block getInsts] {
    if {![string match ${::spare_prefix}*_tielo_* [$tie getName]]} continue
    lassign [centre $tie] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$tie findITerm L] getNet]
      set best_distance $distance
    }
  }
  return $best
}
set dead {}
set unloaded [list $d_net]
while {[llength $unloaded]} {
  set unloaded [lassign $unloaded net]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
  set tie [tie_low_near $gate]
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set input [$iterm getNet]
    rewire $iterm $tie
    lappend changed_nets [$tie getName]
    if {$input ne "NULL"} {
      lappend changed_nets [$input getName]
      lappend unloaded $input
    }
  }
  lappend dead [$gate getName]
  puts "[$gate getName] falls dead, its inputs on [$tie getName]"
}
if {![llength $dead]} {
  puts "no gate falls dead"
}
set changed_nets [lsort -unique $changed_nets]

# only pins changed, on the register, the spare and any dead gate
lassign [snapshot] cells_after nets_after
set summary [edit_summary $cells_before $cells_after]
foreach key {added resized moved removed} {
  if {[llength [dict get $summary $key]]} {
    error "[llength [dict get $summary $key]] cells $key, such as [lindex [dict get $summary $key] 0]"
  }
}
set rewired [lsort [dict get $summary rewired]]
set expected [lsort [list [$register getName] [$spare getName] {*}$dead]]
if {$rewired ne $expected} {
  error "cells rewired: $rewired, expected $expected"
}
step_done edit

# the changed nets alone are routed again, with every other net held
proc wire_layers {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set layers {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  return $layers
}
set touched [dict create]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      dict set touched $layer 1
    }
  }
}
destroy_wires $changed_nets
set routed [lsort [route_held $out_dir/apply]]
set to_route {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend to_route $name
  }
}
# the held route may let the router repair a regular neighbour beside a design-rule marker: its old wires,
# read from the input database, count among the layers redrawn as well as its new ones
set released {}
foreach name $routed {
  if {$name ni $to_route} {
    lappend released $name
  }
}
foreach name $to_route {
  if {$name ni $routed} {
    error "changed net $name was not routed; nets routed: $routed"
  }
}
puts "nets routed: [llength $to_route] changed, [llength $released] repaired beside them ([join $released { }])"
if {[llength $released]} {
  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db $in_db
  set input_block [[$input_db getChip] getBlock]
  foreach name $released {
    set wire [[$input_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      foreach layer [wire_layers $wire] {
        dict set touched $layer 1
      }
    }
  }
  odb::dbDatabase_destroy $input_db
}
foreach name $routed {
  foreach layer [wire_layers [[$block findNet $name] getWire]] {
    dict set touched $layer 1
  }
}
step_done detailed_route

# layers that neither the old nor the new wires of the changed nets reach, for the frozen check
set untouched {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $touched [$layer getName]]} {
    lappend untouched [$layer getName]
  }
}
puts "layers that the change redraws: [join [lsort [dict keys $touched]] { }]"
puts "layers left as they were: [join $untouched { }]"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
step_done write
