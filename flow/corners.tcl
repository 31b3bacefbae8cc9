# slow, typical and fast views, for the stages that repair hold at every corner
proc corner_libs {corner} {
  set libs {}
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach file [glob $::lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      if {![regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_} $file]} continue
      lappend libs $file
    }
  }
  lappend libs $::lib_dir/fakeram7_128x64.lib $::lib_dir/fakeram_256x128.lib
  return [lsort $libs]
}

proc read_corner_views {} {
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage_corners {stage} {
  read_corner_views
  read_db $::flow_dir/$stage.odb
  read_sdc $::sdc_file
}

