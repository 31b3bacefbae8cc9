source flow/settings.tcl
source flow/spare_plan.tcl

if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
} else {
  set check_db $flow_dir/final.odb
}
# the ECO revision keeps the base's scan chains
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
} else {
  set chain_file $flow_dir/scan_chains.txt
}

set lines {}
set failures [dict create]
proc line {text} {
  lappend ::lines $text
}
proc fail {rule message} {
  dict lappend ::failures $rule $message
}

# the report goes beside the database, with at most five failures of each rule
proc finish {} {
  set shown 5
  dict for {rule messages} $::failures {
    foreach message [lrange $messages 0 [expr {$shown - 1}]] {
      line "FAIL $message"
    }
    if {[llength $messages] > $shown} {
      line "FAIL [expr {[llength $messages] - $shown}] more of rule '$rule'"
    }
  }
  set verdict [expr {[dict size $::failures] ? "FAIL" : "PASS"}]
  line "check_spares: $verdict"
  puts [join $::lines "\n"]
  set report_file [file rootname $::check_db]_spares.rpt
  if {[file isdirectory [file dirname $report_file]] && [catch {
    set report [open $report_file w]
    puts $report [join $::lines "\n"]
    close $report
  } message]} {
    puts "check_spares: FAIL cannot write $report_file: $message"
    exit 1
  }
  exit [expr {$verdict ne "PASS"}]
}
proc give_up {rule message} {
  fail $rule $message
  finish
}

line "database $check_db"

# plan
foreach name {spare_prefix spare_columns spare_rows spare_kinds spare_distance_limit} {
  if {![info exists $name]} {
    give_up settings "flow/settings.tcl does not set $name"
  }
}
if {![string is integer -strict $spare_columns] || $spare_columns < 1 ||
    ![string is integer -strict $spare_rows] || $spare_rows < 1 ||
    ![string is double -strict $spare_distance_limit] || $spare_distance_limit <= 0 ||
    $spare_prefix eq "" || [llength $spare_kinds] == 0 || [llength $spare_kinds] % 3} {
  give_up settings "the spare settings are malformed"
}
set clusters [expr {$spare_columns * $spare_rows}]
set plan [dict create]
set cluster_cells 0
foreach {kind master count} $spare_kinds {
  if {![string match *_ASAP7_75t_L $master]} {
    give_up settings "$master for kind $kind is not an LVT cell"
  }
  if {![string is integer -strict $count] || $count < 1 || [dict exists $plan $kind]} {
    give_up settings "kind $kind has count '$count' or appears twice"
  }
  dict set plan $kind [list $master $count]
  incr cluster_cells $count
}
line [format "plan %d x %d clusters of %d cells, %d spares, distance limit %.1f um" \
  $spare_columns $spare_rows $cluster_cells [expr {$clusters * $cluster_cells}] $spare_distance_limit]

# scan chains, in the format that the stitch stage writes
if {![file readable $chain_file]} {
  give_up chains "cannot read the scan chain file $chain_file"
}
set file [open $chain_file]
set chain_lines [split [read $file] "\n"]
close $file
set chain_flops {}
set chain_count 0
set expected_length 0
set number 0
foreach text $chain_lines {
  incr number
  set fields [regexp -all -inline {\S+} $text]
  if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
  if {[lindex $fields 0] eq "chain"} {
    if {[llength $fields] != 4 || ![string is digit -strict [lindex $fields 1]] || ![string is digit -strict [lindex $fields 3]]} {
      give_up chains "$chain_file:$number: unparsed chain line '$text'"
    }
    if {$chain_count && [llength $chain_flops] != $expected_length} {
      give_up chains "$chain_file: chain [expr {$chain_count - 1}] is shorter or longer than its header"
    }
    incr chain_count
    incr expected_length [lindex $fields 3]
  } elseif {!$chain_count || [llength $fields] != 1} {
    give_up chains "$chain_file:$number: unparsed line '$text'"
  } else {
    lappend chain_flops [lindex $fields 0]
  }
}
if {!$chain_count || [llength $chain_flops] != $expected_length} {
  give_up chains "$chain_file lists no chain or its last chain does not match its header"
}
line "scan chains $chain_file, $chain_count chains of [llength $chain_flops] flops"

if {![file readable $check_db] || [catch {read_db $check_db} message]} {
  give_up inputs "cannot read $check_db"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tie and flop kinds by their cells
set tie_low {}
set tie_high {}
set flop_kinds {}
dict for {kind entry} $plan {
  set master [lindex $entry 0]
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    give_up settings "$check_db has no library cell $master for kind $kind"
  }
  if {[string match TIELO* $master]} {
    lappend tie_low $kind
  } elseif {[string match TIEHI* $master]} {
    lappend tie_high $kind
  } elseif {[$master_object isSequential]} {
    lappend flop_kinds $kind
  }
}
if {[llength $tie_low] != 1 || [llength $tie_high] != 1 || ![llength $flop_kinds]} {
  give_up settings "the spare kinds hold [llength $tie_low] TIELO, [llength $tie_high] TIEHI and [llength $flop_kinds] flop kinds"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares by cluster and kind
set spares {}
set members [dict create]
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $spare_prefix $name] != 0} continue
  lappend spares $inst
  set master [[$inst getMaster] getName]
  set pattern "^[string map {. \\.} $spare_prefix](\\d+)_(\\d+)_(.+)_(\\d+)\$"
  if {![regexp $pattern $name -> column row kind index] || ![dict exists $plan $kind] ||
      $column >= $spare_columns || $row >= $spare_rows || $index >= [lindex [dict get $plan $kind] 1]} {
    fail plan "$name ($master) is not a spare of the plan"
    continue
  }
  if {$master ne [lindex [dict get $plan $kind] 0]} {
    fail plan "$name is $master, the plan has [lindex [dict get $plan $kind] 0]"
    continue
  }
  dict lappend members ${column}_$row [list $kind $index $inst]
  dict incr found $kind
}
if {![llength $spares]} {
  give_up plan "no instance in $check_db has the prefix $spare_prefix"
}

# counts
line [format "%-9s %-20s %6s %6s  %-17s %-22s %s" kind master cells plan "largest distance" "at site (um)" "nearest spare"]
set total 0
set kinds_off 0
dict for {kind entry} $plan {
  lassign $entry master count
  set cells [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  if {$cells != $clusters * $count} {
    incr kinds_off
  }
  incr total $cells
}
if {$kinds_off || $total != $clusters * $cluster_cells || [llength $spares] != $total} {
  fail totals "[llength $spares] instances with the prefix, $total of them spares of the plan, which has [expr {$clusters * $cluster_cells}] (kinds off their count: $kinds_off)"
}

set complete 0
set core [$block getCoreArea]
set lattice_x [expr {double([$core dx]) / $spare_columns}]
set lattice_y [expr {double([$core dy]) / $spare_rows}]
set largest_offset -1
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set cluster ${column}_$row
    if {![dict exists $members $cluster]} {
      fail cluster "cluster $cluster is missing"
      continue
    }
    set held [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach member [dict get $members $cluster] {
      lassign $member kind index inst
      dict incr held $kind
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set lacking {}
    dict for {kind entry} $plan {
      set count [lindex $entry 1]
      set have [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
      if {$have != $count} {
        lappend lacking "$have $kind of $count"
      }
    }
    if {[llength $lacking]} {
      fail cluster "cluster $cluster holds [join $lacking {, }]"
    } else {
      incr complete
    }
    set size [llength [dict get $members $cluster]]
    set offset [expr {abs($sum_x / $size - [$core xMin] - ($column + 0.5) * $lattice_x) +
                      abs($sum_y / $size - [$core yMin] - ($row + 0.5) * $lattice_y)}]
    if {$offset > $largest_offset} {
      set largest_offset $offset
      set offset_cluster $cluster
    }
  }
}

# placement and dont_touch
foreach inst $spares {
  if {![$inst isDoNotTouch]} {
    fail dont_touch "[$inst getName] is not dont_touch"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail placement "[$inst getName] is [$inst getPlacementStatus], not placed"
  }
}

# ties: each cluster's tie net is driven by its own TIELO and reaches only that cluster's spares
dict for {cluster cluster_members} $members {
  set tie_name ${spare_prefix}${cluster}_tie_low
  set driver_name ${spare_prefix}${cluster}_${tie_low}_0
  set net [$block findNet $tie_name]
  if {$net eq "NULL"} {
    fail ties "cluster $cluster has no net $tie_name"
    continue
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    fail ties "$tie_name is a supply net"
  }
  if {[llength [$net getBTerms]]} {
    fail ties "$tie_name reaches a port"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers [$inst getName]
    }
    if {[string first ${spare_prefix}${cluster}_ [$inst getName]] != 0} {
      fail ties "$tie_name reaches [$inst getName]/[[$iterm getMTerm] getName], outside cluster $cluster"
    }
  }
  if {$drivers ne [list $driver_name]} {
    fail ties "$tie_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not $driver_name alone"
  }
}

# pins: inputs on the tie net, outputs open, flop clocks checked below
set clock_pins {}
foreach inst $spares {
  set name [$inst getName]
  if {![regexp "^[string map {. \\.} $spare_prefix](\\d+_\\d+)_(.+)_\\d+\$" $name -> cluster kind]} continue
  set tie_name ${spare_prefix}${cluster}_tie_low
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] eq "CLOCK" && $kind in $flop_kinds} {
      lappend clock_pins $iterm
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind in $tie_low} {
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          fail outputs "$pin is not on $tie_name"
        }
      } elseif {$net ne "NULL"} {
        fail outputs "$pin drives [$net getName], not left open"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail inputs "$pin is unconnected"
    } elseif {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      fail inputs "$pin is on the supply net [$net getName]"
    } elseif {[$net getName] ne $tie_name} {
      fail inputs "$pin is on [$net getName], not $tie_name"
    }
  }
}

# spare flop clocks: a core_clk leaf net, its driver a clock buffer, buffers only back to the port
set sources [dict create]
proc clock_source {net depth} {
  set name [$net getName]
  if {[dict exists $::sources $name]} {
    return [dict get $::sources $name]
  }
  set result ""
  set ports [$net getBTerms]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $ports]} {
    set port_names [lmap port $ports {$port getName}]
    if {$port_names ne "core_clk"} {
      set result "$name comes from the port [join $port_names {, }], not core_clk"
    } elseif {[llength $drivers]} {
      set result "$name has a driver besides the core_clk port"
    }
  } elseif {[llength $drivers] != 1} {
    set result "$name has [llength $drivers] drivers"
  } elseif {$depth > 64} {
    set result "$name is more than 64 cells from a port"
  } else {
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[string match ICG* $master]} {
      set result "$name is behind the clock gate [$inst getName]"
    } elseif {![string match BUF* $master] || [llength $inputs] != 1 || [lindex $inputs 0] eq "NULL"} {
      set result "$name is driven by [$inst getName] ($master), not a clock buffer"
    } else {
      set result [clock_source [lindex $inputs 0] [expr {$depth + 1}]]
    }
  }
  dict set ::sources $name $result
  return $result
}
set leaf_nets [dict create]
set farthest_join -1
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail clock "$pin is unconnected"
    continue
  }
  set net_name [$net getName]
  if {[$net getSigType] ne "CLOCK"} {
    fail clock "$pin is on $net_name, which is not a clock net"
    continue
  }
  set reason [clock_source $net 0]
  if {$reason ne ""} {
    fail clock "$pin is on $net_name, and $reason"
    continue
  }
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} {
      set driver [$sink getInst]
    }
  }
  lassign [centre $inst] x y
  set nearest ""
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    if {$sink_inst eq $driver} continue
    # the tree builder's dummy loads (a buffer, inverter or clock inverter with its output open) balance a leaf and
    # are no sinks
    if {[[$sink_inst getMaster] getType] eq "CORE" && [$sink_inst getFirstOutput] ne "NULL"
        && [[$sink_inst getFirstOutput] getNet] eq "NULL" && [regexp {^(BUF|INV|CKINV)} [[$sink_inst getMaster] getName]]} continue
    if {![[$sink_inst getMaster] isSequential] || [[$sink getMTerm] getSigType] ne "CLOCK"} {
      fail clock "$pin is on $net_name, which also feeds [$sink_inst getName]/[[$sink getMTerm] getName], not a register clock"
      continue
    }
    if {[string first $spare_prefix [$sink_inst getName]] == 0} continue
    lassign [centre $sink_inst] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    fail clock "$pin is on $net_name, which clocks no register of the design"
    continue
  }
  dict set leaf_nets $net_name 1
  if {$nearest > $farthest_join} {
    set farthest_join $nearest
    set farthest_pin $pin
  }
}

# no spare on a chain, and the chain file must belong to this database
set unknown {}
foreach flop $chain_flops {
  if {[string first $spare_prefix [string map {\\ {}} $flop]] == 0} {
    fail chains "$flop is on a scan chain in $chain_file"
  } elseif {[$block findInst $flop] eq "NULL"} {
    lappend unknown $flop
  }
}
if {[llength $unknown]} {
  fail chains "$chain_file lists [llength $unknown] flops that $check_db lacks, [lindex $unknown 0] first"
}

# distance from every sampled site to the nearest spare of each kind
# Along a row the nearest spare comes from one sweep each way over the samples and the spares, both sorted
# by x, which keeps the run to seconds where a search of every spare at every sample would not.
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set margins [lrepeat 4 [expr {round($macro_halo * $dbu)}]]
  } else {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend halos [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set samples [dict create]
set row_count 0
set sampled 0
set skipped 0
set site_names {}
set steps {}
foreach row [$block getRows] {
  if {[$row getDirection] ne "HORIZONTAL"} {
    fail distance "row [$row getName] is not horizontal"
    continue
  }
  incr row_count
  set site [$row getSite]
  if {[$site getName] ni $site_names} {
    lappend site_names [$site getName]
  }
  set width [$site getWidth]
  set height [$site getHeight]
  set spacing [$row getSpacing]
  set step [expr {max(1, int(floor(double($dbu) / $spacing)))}]
  set pitch "every $step sites ([um [expr {$step * $spacing}]] um)"
  if {$pitch ni $steps} {
    lappend steps $pitch
  }
  lassign [$row getOrigin] x0 y0
  set y1 [expr {$y0 + $height}]
  set blocked {}
  foreach box $halos {
    lassign $box left bottom right top
    if {$bottom < $y1 && $y0 < $top} {
      lappend blocked [list $left $right]
    }
  }
  set count [$row getSiteCount]
  set indices {}
  for {set index 0} {$index < $count} {incr index $step} {
    lappend indices $index
  }
  if {[lindex $indices end] != $count - 1} {
    lappend indices [expr {$count - 1}]
  }
  set y [expr {$y0 + $height / 2}]
  foreach index $indices {
    set left [expr {$x0 + $index * $spacing}]
    set right [expr {$left + $width}]
    set free 1
    foreach span $blocked {
      if {[lindex $span 0] < $right && $left < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {!$free} {
      incr skipped
      continue
    }
    dict lappend samples $y [expr {$left + $width / 2}]
    incr sampled
  }
}
if {!$sampled} {
  give_up distance "no standard-cell site to sample in $check_db"
}
dict for {y xs} $samples {
  dict set samples $y [lsort -integer $xs]
}

proc farthest_site {samples places} {
  set places [lsort -integer -index 0 $places]
  set count [llength $places]
  set worst -1
  set worst_site {}
  dict for {y xs} $samples {
    set offsets [lmap place $places {expr {abs([lindex $place 1] - $y)}}]
    set place_xs [lmap place $places {lindex $place 0}]
    set from_left {}
    set best ""
    set next 0
    foreach x $xs {
      while {$next < $count && [lindex $place_xs $next] <= $x} {
        set value [expr {[lindex $offsets $next] - [lindex $place_xs $next]}]
        if {$best eq "" || $value < $best} {
          set best $value
        }
        incr next
      }
      lappend from_left [expr {$best eq "" ? "" : $x + $best}]
    }
    set best ""
    set next [expr {$count - 1}]
    for {set position [expr {[llength $xs] - 1}]} {$position >= 0} {incr position -1} {
      set x [lindex $xs $position]
      while {$next >= 0 && [lindex $place_xs $next] >= $x} {
        set value [expr {[lindex $offsets $next] + [lindex $place_xs $next]}]
        if {$best eq "" || $value < $best} {
          set best $value
        }
        incr next -1
      }
      set distance [lindex $from_left $position]
      if {$best ne "" && ($distance eq "" || $best - $x < $distance)} {
        set distance [expr {$best - $x}]
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_site [list $x $y]
      }
    }
  }
  return [list $worst $worst_site]
}

set places [dict create]
foreach inst $spares {
  if {[regexp "^[string map {. \\.} $spare_prefix]\\d+_\\d+_(.+)_\\d+\$" [$inst getName] -> kind] && [dict exists $plan $kind]
      && [$inst getPlacementStatus] in {PLACED FIRM LOCKED} && [[$inst getMaster] getName] eq [lindex [dict get $plan $kind] 0]} {
    dict lappend places $kind [concat [centre $inst] [$inst getName]]
  }
}
set limit [expr {$spare_distance_limit * $dbu}]
set over_limit {}
set worst_over -1
dict for {kind entry} $plan {
  lassign $entry master count
  set cells [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  if {![dict exists $places $kind]} {
    fail distance "no placed $kind spare, so its distance has no bound"
    line [format "%-9s %-20s %6d %6d  %-17s" $kind $master $cells [expr {$clusters * $count}] none]
    continue
  }
  lassign [farthest_site $samples [dict get $places $kind]] worst site
  lassign $site x y
  set nearest ""
  foreach place [dict get $places $kind] {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $place 2]]
    }
  }
  line [format "%-9s %-20s %6d %6d  %-17s %-22s %s" $kind $master $cells [expr {$clusters * $count}] \
    "[format %.2f [expr {double($worst) / $dbu}]] um" "([um $x], [um $y])" [lindex $nearest 1]]
  if {$worst > $limit} {
    lappend over_limit $kind
    if {$worst > $worst_over} {
      set worst_over $worst
      set worst_text "$kind at [format %.2f [expr {double($worst) / $dbu}]] um from the site at ([um $x], [um $y])"
    }
  }
}
if {[llength $over_limit]} {
  fail distance [format "%d of %d kinds over the limit of %.1f um, the worst %s" \
    [llength $over_limit] [dict size $plan] $spare_distance_limit $worst_text]
}
line [format "%-9s %-20s %6d %6d" total "" $total [expr {$clusters * $cluster_cells}]]

line "clusters complete $complete of $clusters"
if {$largest_offset >= 0} {
  line [format "largest offset of a cluster's centre from its lattice centre %.2f um (cluster %s)" \
    [expr {$largest_offset / $dbu}] $offset_cluster]
}
if {$farthest_join >= 0} {
  line [format "spare flop clocks on %d ungated core_clk leaf nets, farthest from a register of its net %.2f um (%s)" \
    [dict size $leaf_nets] [expr {double($farthest_join) / $dbu}] $farthest_pin]
}
line [format "sites sampled %d in %d rows of site %s, in each row %s and its last site, %d sites under a macro or its halo left out" \
  $sampled $row_count [join $site_names {, }] [join $steps {, }] $skipped]
line "distance is Manhattan, from the centre of a site to the centre of a spare, and a peak between two samples can lie up to half a step above the sampled figure"
finish
