source flow/settings.tcl
source flow/rvt.tcl

if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
} else {
  set check_db $flow_dir/final.odb
}
set corners {ss tt ff}
set skew_limit 30.0

# one session for each corner
# Without CORNER the script runs itself once for every corner and merges their reports, because a
# session holds the Liberty of a single corner.
if {![info exists ::env(CORNER)]} {
  set failed {}
  set report [open $flow_dir/clock_tree.rpt w]
  foreach corner $corners {
    set corner_report $flow_dir/clock_tree_$corner.rpt
    file delete $corner_report
    set status [catch {exec env CORNER=$corner timeout 900 [info nameofexecutable] -no_splash -exit [info script] >@stdout 2>@stderr}]
    if {![file readable $corner_report]} {
      lappend failed "$corner did not finish"
      continue
    }
    set file [open $corner_report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    puts $report [join $lines "\n"]
    if {$status || [lindex $lines end] ne "${corner}_verdict PASS"} {
      lappend failed "$corner failed"
    }
  }
  close $report
  if {[llength $failed]} {
    puts "check_clock_tree: FAIL [join $failed {, }]"
    exit 1
  }
  puts "check_clock_tree: PASS"
  exit 0
}

set corner $::env(CORNER)
set figures {}
proc figure {key value} {
  puts "$key $value"
  lappend ::figures "${::corner}_$key $value"
}
proc finish {reason} {
  set verdict [expr {$reason eq "" ? "PASS" : "FAIL"}]
  lappend ::figures "${::corner}_verdict $verdict"
  if {[file isdirectory $::flow_dir]} {
    set report [open $::flow_dir/clock_tree_$::corner.rpt w]
    puts $report [join $::figures "\n"]
    close $report
  }
  puts [string trimright "check_clock_tree $::corner: $verdict $reason"]
  exit [expr {$reason ne ""}]
}
if {$corner ni $corners} {
  puts "check_clock_tree: FAIL CORNER is '$corner', not one of $corners"
  exit 1
}
figure corner $corner
figure database $check_db

# views of the corner
# The SRAM Liberty has one view, which stands in at every corner.
foreach lib [concat [lmap lib $slow_libs {string map [list _SS_ _[string toupper $corner]_] $lib}] [rvt_libs $corner]] {
  if {![file readable $lib] || [catch {read_liberty $lib}]} {
    finish "cannot read $lib"
  }
}
if {![file readable $check_db] || [catch {read_db $check_db}]} {
  finish "cannot read $check_db"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  finish "cannot read $sdc_file: $message"
}
foreach clock {core_clk fab_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    finish "$clock is not propagated"
  }
}

# parasitics
# a SPEF_DIR that is named must hold the corner's SPEF under sign-off's name (SS.spef)
set spef ""
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set spef $::env(SPEF_DIR)/[string toupper $corner].spef
  if {![file readable $spef]} {
    finish "cannot read $spef"
  }
}
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    finish "cannot read $spef: $message"
  }
  figure parasitics $spef
} else {
  # clock nets are routed on M4 to M7, as the flow estimates them
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  figure parasitics placement_estimate
}

# clock sinks by group
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}
set registers [dict create core_clk {} fab_clk {}]
set sram_pins [dict create]
foreach clock {core_clk fab_clk} {
  if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
    finish "$clock has falling-edge registers, which this check does not measure"
  }
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    foreach side {min max} {
      if {![string is double -strict [arrival $pin $side]]} {
        finish "[get_full_name $pin] has no $side clock arrival"
      }
    }
    set inst [$pin instance]
    if {[string match fakeram* [get_property $inst ref_name]]} {
      dict set sram_pins [get_full_name $pin] $pin
    } else {
      dict set registers $clock [get_full_name $inst] $pin
    }
  }
}

# registers fed from the clock port itself mean that no tree was built
foreach clock {core_clk fab_clk} {
  foreach pin [get_fanout -from [get_ports $clock] -pin_levels 1 -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $clock $name]} {
      finish "$name is clocked straight from the $clock port, so $clock has no tree"
    }
  }
}

# port registers
# The *_tx_ready inputs have no flop at the edge and reach the transmitters' hold enables through a
# buffer tree, so their fanout is reported beside the port registers and not held to the limit.
set port_registers [dict create]
set ready_registers [dict create]
set unregistered_ports {}
set other_sinks 0
foreach port [get_ports {host_* cable_* irq status_*}] {
  set port_name [get_full_name $port]
  set ready [string match *_tx_ready $port_name]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set found 0
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers core_clk $name]} {
      incr other_sinks
    } elseif {$ready} {
      dict set ready_registers $name [dict get $registers core_clk $name]
    } else {
      dict set port_registers $name [dict get $registers core_clk $name]
      set found 1
    }
  }
  if {!$found && !$ready} {
    lappend unregistered_ports $port_name
  }
}
foreach name [dict keys $port_registers] {
  dict unset ready_registers $name
}

proc spread {pins side} {
  set arrivals [lmap pin $pins {arrival $pin $side}]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# port skew, late and early
figure port_registers [dict size $port_registers]
figure ports_without_register [llength $unregistered_ports]
figure port_endpoints_left_out $other_sinks
if {![dict size $port_registers]} {
  finish "no port register found"
}
set outliers {}
set outlying_registers [dict create]
foreach {side label} {max late min early} {
  lassign [spread [dict values $port_registers] $side] low mean high
  figure ${label}_port_arrival_mean_ps [format %.1f $mean]
  figure ${label}_port_arrival_min_ps [format %.1f $low]
  figure ${label}_port_arrival_max_ps [format %.1f $high]
  set worst -1.0
  dict for {name pin} $port_registers {
    set offset [expr {[arrival $pin $side] - $mean}]
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_register $name
    }
    if {abs($offset) > $skew_limit} {
      lappend outliers [format "%s %s %+.1f" $label $name $offset]
      dict set outlying_registers $name 1
    }
  }
  figure ${label}_port_deviation_ps [format %.1f $worst]
  figure ${label}_port_deviation_register $worst_register
  set port_mean($side) $mean
}
figure port_registers_over_limit [dict size $outlying_registers]
foreach outlier [lrange $outliers 0 9] {
  figure port_outlier_ps $outlier
}

# tx_ready fanout against the port mean, late
figure ready_registers [dict size $ready_registers]
if {[dict size $ready_registers]} {
  set worst -1.0
  dict for {name pin} $ready_registers {
    set offset [expr {[arrival $pin max] - $port_mean(max)}]
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_register $name
    }
  }
  figure ready_deviation_ps [format %.1f $worst]
  figure ready_deviation_register $worst_register
}

# insertion delay, late
foreach clock {core_clk fab_clk} {
  figure ${clock}_registers [dict size [dict get $registers $clock]]
  if {![dict size [dict get $registers $clock]]} {
    finish "no register on $clock"
  }
  lassign [spread [dict values [dict get $registers $clock]] max] low mean high
  figure ${clock}_arrival_min_ps [format %.1f $low]
  figure ${clock}_arrival_mean_ps [format %.1f $mean]
  figure ${clock}_arrival_max_ps [format %.1f $high]
}
figure sram_clock_pins [dict size $sram_pins]
if {[dict size $sram_pins]} {
  lassign [spread [dict values $sram_pins] max] low mean high
  figure sram_arrival_min_ps [format %.1f $low]
  figure sram_arrival_mean_ps [format %.1f $mean]
  figure sram_arrival_max_ps [format %.1f $high]
}

if {[llength $outliers]} {
  finish [format "%d of %d port registers beyond %.0f ps of their mean, first %s ps" \
    [dict size $outlying_registers] [dict size $port_registers] $skew_limit [lindex $outliers 0]]
}
finish ""
