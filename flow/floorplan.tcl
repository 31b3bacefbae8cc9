source flow/settings.tcl

read_libraries_and_lefs
read_verilog $flow_dir/synth.v
link_design $design
read_sdc $sdc_file

# scan netlist area: every flop is counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at rtl freeze: the frozen scan netlist's cells (12,654.4 um2) and macros (17,014.3 um2)
# over the core give 52% utilisation, 1.5 times as tall as wide, on the row and site grids
set width 194.940
set height 292.680
# the core sits two rows inside the die, so the outer rails keep their vias
set margin 0.54
initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set report [open $flow_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.3f" $width]
puts $report [format "core_height_um %.3f" $height]
puts $report [format "aspect %.4f" [expr {($height + 2 * $margin) / ($width + 2 * $margin)}]]
puts $report [format "utilisation %.4f" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report

save_stage floorplan
