source flow/settings.tcl

if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
} else {
  set check_db $flow_dir/final.odb
}
proc finish {reason} {
  if {$reason eq ""} {
    puts "check_vt: PASS"
    exit 0
  }
  puts "check_vt: FAIL $reason"
  exit 1
}

# limit, at most the 25% ceiling
set ceiling 0.25
set limit $slvt_share_limit
if {[info exists ::env(VT_LIMIT)]} {
  set limit $::env(VT_LIMIT)
}
if {![string is double -strict $limit] || $limit < 0 || $limit > $ceiling} {
  finish "VT_LIMIT '$limit' is not a share from 0 to $ceiling"
}

if {![file readable $check_db] || [catch {read_db $check_db}]} {
  finish "cannot read $check_db"
}
set block [ord::get_db_block]

# count by threshold voltage
# Taps (TAPCELL*), fill (FILLER*) and decap (DECAP*) are physical cells and are left out, as are the macros.
set physical [dict create TAPCELL 0 FILLER 0 DECAP 0]
set vt_counts [dict create L 0 SL 0 R 0 SRAM 0]
set unknown {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
    dict incr physical $kind
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> vt]} {
    dict incr vt_counts $vt
  } elseif {$name ni $unknown} {
    lappend unknown $name
  }
}
set slvt [dict get $vt_counts SL]
set share [expr {$cells ? double($slvt) / $cells : 0.0}]

set figures [list \
  cells $cells \
  slvt_cells $slvt \
  lvt_cells [dict get $vt_counts L] \
  rvt_cells [dict get $vt_counts R] \
  sram_vt_cells [dict get $vt_counts SRAM] \
  slvt_share [format %.4f $share] \
  slvt_limit $limit \
  taps_left_out [dict get $physical TAPCELL] \
  fill_left_out [dict get $physical FILLER] \
  decap_left_out [dict get $physical DECAP]]
puts "database $check_db"
set report [open $flow_dir/vt.rpt w]
foreach {key value} $figures {
  puts "$key $value"
  puts $report "$key $value"
}
close $report

if {!$cells} {
  finish "no standard cells in $check_db"
}
if {[llength $unknown]} {
  finish "no threshold voltage in the name of [join [lrange $unknown 0 4] {, }]"
}
if {$share > $limit} {
  finish [format "SLVT share %.2f%% (%d of %d cells) is above %.2f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $limit}]]
}
finish ""
