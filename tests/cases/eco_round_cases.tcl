set source_db $::env(ECO_CASE_DB)
set case_dir $::env(ECO_CASE_DIR)
file mkdir $case_dir

read_db $source_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# logic cells with an SLVT twin
set logic {}
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr instance_count
  if {![regexp {^(.*)_L$} [$master getName]]} continue
  set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL"} {
    lappend logic [list $inst $master $twin]
  }
}
set over [expr {int(floor(0.03 * $instance_count)) + 1}]
puts "instances $instance_count, cells with an SLVT twin [llength $logic], over the bound $over"

proc swap {cells} {
  foreach cell $cells {
    lassign $cell inst master twin
    $inst swapMaster $twin
  }
}
proc restore {cells} {
  foreach cell $cells {
    lassign $cell inst master twin
    $inst swapMaster $master
  }
}
proc shift {inst microns} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($microns * $::dbu)}] $y
}
set mover [lindex $logic 100 0]
foreach cell [lrange $logic 200 end] {
  lassign $cell inst master twin
  if {[$master getName] eq "BUFx2_ASAP7_75t_L"} {
    set sized $inst
    break
  }
}

# two input pins of one gate trade nets
proc swap_inputs {inst} {
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  set net_a [$a getNet]
  set net_b [$b getNet]
  $a disconnect
  $b disconnect
  $a connect $net_b
  $b connect $net_a
}
foreach cell [lrange $logic 300 end] {
  lassign $cell inst master twin
  if {[string match NAND2x* [$master getName]] && [[$inst findITerm A] getNet] ne "NULL" && [[$inst findITerm B] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}

# round inside both bounds
swap [lrange $logic 0 49]
swap_inputs $gate
$sized swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
set added [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_case_buffer]
$added setLocation {*}[$mover getLocation]
$added setPlacementStatus PLACED
shift $mover 0.216
write_db $case_dir/small_round.odb
restore [lrange $logic 0 49]
swap_inputs $gate
$sized swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
odb::dbInst_destroy $added
shift $mover -0.216

# one cell moved 6 um
shift $mover 6.0
write_db $case_dir/move_6um.odb
shift $mover -6.0

# one swap over the bound
swap [lrange $logic 0 [expr {$over - 1}]]
write_db $case_dir/over_bound.odb
puts "cases in $case_dir: small_round.odb, move_6um.odb ([$mover getName]), over_bound.odb ($over swaps)"
