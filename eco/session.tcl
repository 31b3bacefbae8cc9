source flow/settings.tcl
source flow/corners.tcl
source flow/rvt.tcl
source eco/paths.tcl

set in_db $::env(ECO_IN)
set out_db $::env(ECO_OUT)
set period 890
if {[info exists ::env(ECO_PERIOD)]} {
  set period $::env(ECO_PERIOD)
}
if {[file normalize $in_db] eq [file normalize $out_db]} {
  error "the round would write over its own input $in_db"
}
if {![file readable $in_db]} {
  error "cannot read $in_db"
}
file mkdir [file dirname $out_db]
set block_start [clock seconds]

# parasitics
# The extraction runs in a session of its own, because OpenRCX rewrites the wires of the session that runs
# it. ECO_SPEF_DIR takes SS.spef, TT.spef and FF.spef from elsewhere instead, such as a sign-off run.
set spefs {}
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {ss tt ff} {
    dict set spefs $corner $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
  }
} else {
  set spef [file rootname $out_db]_input.spef
  exec env EXTRACT_DB=$in_db EXTRACT_SPEF=$spef openroad -no_splash -exit flow/extract.tcl \
    > [file rootname $spef]_extract.log 2>@1
  foreach corner {ss tt ff} {
    dict set spefs $corner $spef
  }
}
dict for {corner file} $spefs {
  if {![file readable $file]} {
    error "cannot read the $corner parasitics $file"
  }
}

# views and database
read_corner_views
foreach corner {ss tt ff} {
  foreach lib [rvt_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $in_db
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $rvt_lef
}
set block [ord::get_db_block]

proc read_parasitics {} {
  dict for {corner file} $::spefs {
    read_spef -corner $corner $file
  }
}
read_parasitics

# constraints at the revision's period
# The SDC takes the port budgets from the mean clock arrival at the port registers when it is read, so it is
# read on the extracted parasitics, and the SPEF is read again after it as in scripts/eco_budget.tcl.
set ::clock_tree_built 1
set ::core_period $period
read_sdc $sdc_file
read_parasitics
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set read_period [get_property [get_clocks core_clk] period]
if {abs($read_period - $period) > 0.001} {
  error "core_clk period is $read_period ps after reading $sdc_file, not $period ps"
}
puts "input $in_db"
puts "parasitics [join [dict values $spefs] { }]"
puts "constraints $sdc_file core_period $period ps"

# setup is chosen in sign-off's functional setting. Hold is kept with scan_en and scan_mode free, as in the
# repair stage, so that one timing run covers the shift mode's scan paths too: a faster launch flop
# shortens the hold path to its chain neighbour's scan input.
proc functional {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
proc scan_free {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc figures {} {
  functional
  dict set result setup_wns [sta::worst_slack -max -scene ss]
  dict set result setup_tns [sta::total_negative_slack -max -scene ss]
  dict set result failing [expr {[llength [core_endpoints 0 0 ss]] / 2}]
  foreach corner {ss tt ff} {
    dict set result hold_$corner [sta::worst_slack -min -scene $corner]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  scan_free
  foreach corner {ss tt ff} {
    dict set result scan_hold_$corner [sta::worst_slack -min -scene $corner]
  }
  lassign [census $::block] instances cells slvt
  dict set result instances $instances
  dict set result cells $cells
  dict set result slvt $slvt
  return $result
}

# hold endpoints under zero at each corner
proc hold_short {} {
  set short {}
  foreach corner {ss tt ff} {
    dict set short $corner {}
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set name [get_full_name [$end pin]]
      set slack [get_property $end slack]
      if {![dict exists $short $corner $name] || $slack < [dict get $short $corner $name]} {
        dict set short $corner $name $slack
      }
    }
  }
  return $short
}

# the SDC takes the port budgets from the register nearest the mean clock arrival, and sign-off reads it afresh
# at each corner
proc clock_means {} {
  functional
  set means {}
  foreach clock {core_clk fab_clk} {
    foreach corner {ss tt ff} {
      lappend means [format "%s %s %.4f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  return $means
}

# cells on clock nets stay as they are, flops included
# An SLVT flop's clock pin carries 3% more capacitance than the LVT one (SDFHx1: 0.476 against 0.462 fF at
# SS). On p09 the 199 flops of a first trial moved their leaves' latencies, the SDC's mean-arrival register
# changed, and every core_clk port budget moved 1.2 ps, which took hold at scan_in[12] from -5.11 to -6.27 ps
# in sign-off's setting. Without them the clock arrivals and the port budgets stay as signed off.
proc on_clock_net {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# before and after
proc print_figures {before after} {
  puts [format "%-28s %12s %12s" figure before after]
  foreach {key label digits} {
    setup_wns setup_wns_ss_ps 2 setup_tns setup_tns_ss_ps 1 failing failing_endpoints_ss 0
    hold_ss hold_wns_ss_ps 2 hold_tt hold_wns_tt_ps 2 hold_ff hold_wns_ff_ps 2
    scan_hold_ss scan_free_hold_wns_ss_ps 2 scan_hold_tt scan_free_hold_wns_tt_ps 2 scan_hold_ff scan_free_hold_wns_ff_ps 2
    slew slew_violations 0 capacitance capacitance_violations 0
  } {
    puts [format "%-28s %12.${digits}f %12.${digits}f" $label [dict get $before $key] [dict get $after $key]]
  }
  foreach figures [list $before $after] label {slvt_share_before slvt_share_after} {
    puts [format "%s %.4f (%d of %d standard cells)" $label \
      [expr {double([dict get $figures slvt]) / [dict get $figures cells]}] [dict get $figures slvt] [dict get $figures cells]]
  }
}
