source flow/settings.tcl

file delete -force $flow_dir/stitched.odb $flow_dir/scan_chains.txt
load_stage placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains 0 to 14 on core_clk, chain 15 on fab_clk
set core_chains 15
set fab_chain 15
set chain_domains [lrepeat $core_chains core_clk]
lappend chain_domains fab_clk
set chain_count [llength $chain_domains]

# failures are collected and stop the stage at the next check point
set errors {}
set notes {}
proc fail {message} {
  lappend ::errors $message
  if {[llength $::errors] <= 50} {
    puts "stitch: ERROR $message"
  }
}

proc note {message} {
  lappend ::notes $message
  puts "stitch: $message"
}

proc write_report {} {
  set report [open $::flow_dir/stitch.rpt w]
  if {[info exists ::chain_lines]} {
    puts $report "# chain domain length first_flop last_flop flop_to_flop_um with_ports_um"
    foreach line $::chain_lines {
      puts $report $line
    }
  }
  foreach line $::notes {
    puts $report "note $line"
  }
  foreach line [lrange $::errors 0 199] {
    puts $report "FAIL $line"
  }
  if {[llength $::errors] > 200} {
    puts $report "FAIL and [expr {[llength $::errors] - 200}] more"
  }
  puts $report [expr {[llength $::errors] ? "stitch failed" : "stitch passed"}]
  close $report
}

proc stop_on_errors {} {
  if {[llength $::errors]} {
    write_report
    error "stitch: [llength $::errors] errors, see $::flow_dir/stitch.rpt"
  }
}

proc net_name {net} {
  expr {$net eq "NULL" ? "NULL" : [$net getName]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc placement {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# scan flops
set flops {}
set placement_before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set placement_before [$inst getName] [placement $inst]
  if {[regexp {^SDFHx\d+_ASAP7_75t_(L|SL)$} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not an SDFH scan flop"
  }
}
if {![llength $flops]} {
  fail "no SDFH scan flops in the database"
}
stop_on_errors

# clock domains
set clock_roots [dict create]
proc clock_root {net} {
  set start [net_name $net]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set inversions 0
  set path {}
  while 1 {
    if {$net eq "NULL"} {
      set result [list "" 0 [expr {[llength $path] ? "clock is open behind [join $path { <- }]" : "CLK is unconnected"}]]
      break
    }
    set port [input_port $net]
    if {$port ne ""} {
      set result [list $port $inversions ""]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set result [list "" 0 "clock net [$net getName] has no driver"]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    lappend path "[$inst getName]/$pin ($master)"
    if {[llength $path] > 1000} {
      set result [list "" 0 "clock path does not end"]
      break
    }
    if {[regexp {^ICGx} $master] && $pin eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      set result [list "" 0 "clock passes [$inst getName] ($master), neither clock gate, buffer nor inverter"]
      break
    }
  }
  dict set ::clock_roots $start $result
  return $result
}

set domain_of [dict create]
set domain_flops [dict create core_clk {} fab_clk {}]
foreach inst $flops {
  set name [$inst getName]
  lassign [clock_root [[$inst findITerm CLK] getNet]] port inversions problem
  if {$problem ne ""} {
    fail "$name: $problem"
  } elseif {$port ni {core_clk fab_clk}} {
    fail "$name is clocked from port $port, neither core_clk nor fab_clk"
  } elseif {$inversions % 2} {
    fail "$name takes an inverted $port and would shift on the falling edge"
  } else {
    dict set domain_of $name $port
    dict lappend domain_flops $port $inst
  }
}
foreach domain {core_clk fab_clk} {
  note "domain $domain [llength [dict get $domain_flops $domain]] flops"
}
if {[llength [dict get $domain_flops core_clk]] < $core_chains} {
  fail "[llength [dict get $domain_flops core_clk]] core_clk flops for $core_chains chains"
}
if {![llength [dict get $domain_flops fab_clk]]} {
  fail "no fab_clk flops for chain $fab_chain"
}
stop_on_errors

# synchroniser first stages, by the instance names of frm_sync and frm_reset_sync in the RTL
set sync_instances {}
foreach file [lsort [glob -nocomplain rtl/*.sv]] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  foreach {module register} {frm_sync first frm_reset_sync release_first} {
    set pattern "(?:^|\[^A-Za-z0-9_\])$module\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\[A-Za-z_\]\[A-Za-z0-9_\]*)\\s*\\("
    foreach {- instance} [regexp -all -inline $pattern $text] {
      lappend sync_instances [list $instance $register]
    }
  }
}
if {![llength $sync_instances]} {
  fail "no frm_sync or frm_reset_sync instance in rtl/*.sv"
}

set sync_first [dict create]
set found [dict create]
foreach inst $flops {
  set name [$inst getName]
  foreach sync $sync_instances {
    lassign $sync instance register
    if {[regexp "(?:^|\\.)$instance\\.${register}_reg(?:\\\\?\\\[\\d+\\\\?\\\])?$" $name]} {
      dict set sync_first $name "$register of $instance"
      dict incr found "$instance $register"
    }
  }
}
foreach sync $sync_instances {
  if {![dict exists $found [join $sync]]} {
    fail "synchroniser [lindex $sync 0] has no flop for [lindex $sync 1]"
  }
}

# cross-check from the netlist: D from a reset port or from the other domain through buffers only
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set structural 0
foreach inst $flops {
  set name [$inst getName]
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [string match *_rst_n $source]} {
    set reason "D from reset port $source"
  } elseif {$kind eq "flop" && [dict get $domain_of $source] ne [dict get $domain_of $name]} {
    set reason "D from [dict get $domain_of $source] flop $source"
  } else {
    continue
  }
  incr structural
  if {![dict exists $sync_first $name]} {
    dict set sync_first $name $reason
  }
}
stop_on_errors
dict for {name reason} $sync_first {
  note "synchroniser first stage [dict get $domain_of $name] $name ($reason)"
}
note "[dict size $sync_first] synchroniser first stages, $structural of them also seen from their D input"

# ordering
set flop_by_name [dict create]
proc flop_points {insts} {
  set points {}
  foreach inst $insts {
    dict set ::flop_by_name [$inst getName] $inst
    lappend points [list [$inst getName] {*}[centre $inst]]
  }
  return $points
}

proc path_length {points} {
  set total 0.0
  set previous {}
  foreach point $points {
    if {[llength $previous]} {
      set total [expr {$total + abs([lindex $point 1] - [lindex $previous 1]) + abs([lindex $point 2] - [lindex $previous 2])}]
    }
    set previous $point
  }
  return $total
}

# an even number of columns walked up and down in turn, so the chain starts and ends at the south side
# where the scan ports are
proc snake {points columns} {
  set by_x [lsort -real -index 1 $points]
  set count [llength $by_x]
  set order {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set size [expr {$count / $columns + ($column < $count % $columns ? 1 : 0)}]
    set part [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
    lappend order {*}[lsort -real [expr {$column % 2 ? "-decreasing" : "-increasing"}] -index 2 $part]
  }
  return $order
}

proc snake_order {points} {
  set best [lsort -real -index 2 $points]
  set best_length [path_length $best]
  set limit [expr {min([llength $points], max(2, 2 * int(sqrt([llength $points]))))}]
  for {set columns 2} {$columns <= $limit} {incr columns 2} {
    set order [snake $points $columns]
    set length [path_length $order]
    if {$length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

# 2-opt over a sliding window, which takes out the crossings where the snake turns; the ends stay
set two_opt_window 30
set two_opt_passes 4
proc two_opt {points} {
  set count [llength $points]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  for {set pass 0} {$pass < $::two_opt_passes} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [expr {$i + 1}]
      set last [expr {min($count - 2, $i + $::two_opt_window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set b [expr {$j + 1}]
        lassign [list [lindex $xs $i] [lindex $ys $i] [lindex $xs $a] [lindex $ys $a]] xi yi xa ya
        lassign [list [lindex $xs $j] [lindex $ys $j] [lindex $xs $b] [lindex $ys $b]] xj yj xb yb
        set gain [expr {abs($xi - $xa) + abs($yi - $ya) + abs($xj - $xb) + abs($yj - $yb) \
                        - abs($xi - $xj) - abs($yi - $yj) - abs($xa - $xb) - abs($ya - $yb)}]
        if {$gain > 1e-6} {
          set xs [lreplace $xs $a $j {*}[lreverse [lrange $xs $a $j]]]
          set ys [lreplace $ys $a $j {*}[lreverse [lrange $ys $a $j]]]
          set points [lreplace $points $a $j {*}[lreverse [lrange $points $a $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $points
}

# core flops in vertical stripes of equal count, west to east
set core_points [lsort -real -index 1 [flop_points [dict get $domain_flops core_clk]]]
set core_count [llength $core_points]
set chains [dict create]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains ? 1 : 0)}]
  dict set chains $chain [two_opt [snake_order [lrange $core_points $start [expr {$start + $size - 1}]]]]
  incr start $size
}
dict set chains $fab_chain [two_opt [snake_order [flop_points [dict get $domain_flops fab_clk]]]]

# chain ends
set no_end $sync_first
foreach inst $flops {
  set qn [[$inst findITerm QN] getNet]
  if {$qn ne "NULL" && [llength [$qn getBTerms]]} {
    dict set no_end [$inst getName] "QN already drives port [[lindex [$qn getBTerms] 0] getName]"
  }
}
dict for {chain points} $chains {
  set last [lindex $points end 0]
  if {![dict exists $no_end $last]} continue
  for {set position [expr {[llength $points] - 2}]} {$position >= 0} {incr position -1} {
    set point [lindex $points $position]
    if {![dict exists $no_end [lindex $point 0]]} {
      dict set chains $chain [linsert [lreplace $points $position $position] end $point]
      note "chain $chain: [lindex $point 0] moved from position $position to the end, because $last is [dict get $no_end $last]"
      break
    }
  }
}
dict for {chain points} $chains {
  set last [lindex $points end 0]
  if {[dict exists $no_end $last]} {
    fail "chain $chain ends on $last, [dict get $no_end $last]"
  }
}
stop_on_errors

# scan_out ports off their tie cells and port buffers
set removed {}
set removed_handles [dict create]
set candidates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $bterm disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
stop_on_errors

while {[llength $candidates]} {
  set candidates [lassign $candidates inst]
  # one tie cell can be queued by several buffers
  if {[dict exists $removed_handles $inst]} continue
  set master [[$inst getMaster] getName]
  set loads 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      incr loads [signal_loads $net]
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$loads} continue
  if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
    note "[$inst getName] ($master) drove a scan_out port and is kept without loads"
    continue
  }
  lappend removed [$inst getName]
  dict set removed_handles $inst 1
  note "removed [$inst getName] ($master)"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    if {[signal_loads $net]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend candidates [$driver getInst]
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# stitching
foreach inst $flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
}

set created 0
proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set base "scan_q_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
    set name $base
    set suffix 0
    while {[$::block findNet $name] ne "NULL"} {
      set name "${base}_[incr suffix]"
    }
    set net [odb::dbNet_create $::block $name]
    $qn connect $net
    incr ::created
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [$block findNet "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    $in_port connect $net
  }
  foreach point [dict get $chains $chain] {
    set inst [dict get $flop_by_name [lindex $point 0]]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
}
if {$created} {
  note "$created flops without loads took a new output net"
}
stop_on_errors

global_connect

# every flop on exactly one chain of its own domain, core chains within one flop of each other
set seen [dict create]
set core_lengths {}
dict for {chain points} $chains {
  set domain [lindex $chain_domains $chain]
  foreach point $points {
    set name [lindex $point 0]
    if {[dict exists $seen $name]} {
      fail "$name is on chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    if {[dict get $domain_of $name] ne $domain} {
      fail "chain $chain ($domain) holds $name of [dict get $domain_of $name]"
    }
  }
  if {$domain eq "core_clk"} {
    lappend core_lengths [llength $points]
  }
}
if {[dict size $seen] != [llength $flops]} {
  fail "[dict size $seen] of [llength $flops] flops are on chains"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chain lengths $core_lengths differ by more than one"
}

# chain connections as the database holds them
set chain_lines {}
set total_flop_um 0.0
set total_port_um 0.0
dict for {chain points} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set expected [$in_port getNet]
  set flop_um 0.0
  set port_um 0.0
  set previous ""
  foreach point $points {
    set inst [dict get $flop_by_name [lindex $point 0]]
    set si [$inst findITerm SI]
    if {$previous eq ""} {
      set port_um [distance $in_port $si]
    } else {
      set flop_um [expr {$flop_um + [distance [$previous findITerm QN] $si]}]
    }
    if {[$si getNet] ne $expected} {
      fail "chain $chain: [$inst getName]/SI is on [net_name [$si getNet]], not on [net_name $expected]"
    }
    set previous $inst
    set expected [[$inst findITerm QN] getNet]
  }
  set last_qn [$previous findITerm QN]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL" || $out_net ne [$last_qn getNet]} {
    fail "chain $chain: scan_out\[$chain\] is on [net_name $out_net], not on the QN of [$previous getName]"
  } elseif {[net_driver $out_net] ne $last_qn || [llength [$out_net getBTerms]] != 1} {
    fail "chain $chain: scan_out\[$chain\] net [$out_net getName] has another driver or port"
  }
  set port_um [expr {$port_um + [distance $last_qn $out_port]}]
  set total_flop_um [expr {$total_flop_um + $flop_um}]
  set total_port_um [expr {$total_port_um + $port_um}]
  lappend chain_lines [format "chain %2d %-8s %5d %s %s %.1f %.1f" $chain [lindex $chain_domains $chain] [llength $points] \
    [lindex $points 0 0] [lindex $points end 0] $flop_um [expr {$flop_um + $port_um}]]
}

# scan enables, through the buffer tree that placement built on scan_en
set enable_sources [dict create]
set enable_depth 0
proc enable_source {net} {
  set walked {}
  set result ""
  set inversions 0
  for {set depth 0} {$depth < 10000 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::enable_sources $net]} {
      lassign [dict get $::enable_sources $net] result rest_inversions rest_depth
      incr inversions $rest_inversions
      incr depth $rest_depth
      break
    }
    lappend walked [list $net $inversions $depth]
    set result [input_port $net]
    if {$result ne ""} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach step $walked {
    lassign $step walked_net walked_inversions walked_depth
    dict set ::enable_sources $walked_net [list $result [expr {$inversions - $walked_inversions}] [expr {$depth - $walked_depth}]]
  }
  set ::enable_depth [expr {max($::enable_depth, $depth)}]
  return [list $result $inversions]
}

# every SDFH: SI from a scan flop's QN or a scan_in port, SE from scan_en
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/SI is open"
    continue
  }
  set driver [net_driver $net]
  set port [input_port $net]
  if {[regexp {^scan_in\[\d+\]$} $port]} {
    if {$driver ne "NULL"} {
      fail "[$inst getName]/SI net [$net getName] has both $port and a cell driver"
    }
  } elseif {$driver eq "NULL" || ![regexp {^SDFH} [[[$driver getInst] getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
    fail "[$inst getName]/SI is not driven by a scan flop's QN or a scan_in port"
  }
  lassign [enable_source [[$inst findITerm SE] getNet]] enable inversions
  if {$enable ne "scan_en" || $inversions % 2} {
    fail "[$inst getName]/SE comes from '$enable' through $inversions inversions, not from scan_en"
  }
}
note "scan_en reaches the scan enables through up to $enable_depth buffers in series"

# no open input, every loaded net driven once
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![signal_loads $net]} continue
  set drivers [expr {[input_port $net] ne "" ? 1 : 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    fail "net [$net getName] has $drivers drivers"
  }
}

# no cell moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    fail "$name appeared during stitching"
  } elseif {[dict get $placement_before $name] ne [placement $inst]} {
    fail "$name moved"
  }
}

lappend chain_lines [format "total %d chains %d flops, flop to flop %.1f um, with ports %.1f um, %d cells removed" \
  $chain_count [llength $flops] $total_flop_um [expr {$total_flop_um + $total_port_um}] [llength $removed]]
stop_on_errors

save_stage stitched
write_report

# chain listing for the shift simulation, flops from scan_in to scan_out under their database names
set listing [open $flow_dir/scan_chains.txt w]
puts $listing "# chain INDEX DOMAIN LENGTH, then LENGTH flops from scan_in\[INDEX\] to scan_out\[INDEX\]"
dict for {chain points} $chains {
  puts $listing "chain $chain [lindex $chain_domains $chain] [llength $points]"
  foreach point $points {
    puts $listing [lindex $point 0]
  }
}
close $listing
puts "stitch: [llength $flops] flops on $chain_count chains, flop to flop [format %.1f $total_flop_um] um"
