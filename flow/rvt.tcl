# regular-vt views
# The routed database takes RVT cells only where the repair stage slows a short path by a threshold swap, so
# these views are read from that stage on, and the stages before it keep reading LVT and SLVT alone.
set rvt_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# the kit's newer FF view of the SIMPLE cells lacks arcs of the 2021 views, so the 2021 set is read at every
# corner
proc rvt_libs {corner} {
  set libs {}
  set tag [string toupper $corner]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $::lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_*.lib*]]
    lappend libs [lindex $files 0]
  }
  return $libs
}
