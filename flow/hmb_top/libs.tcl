# Liberty for timing in a flow session: one corner ($CORNER, default ss), or
# several ($CORNERS, such as "ss ff"), each read under its own name
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM

proc read_corner_libs {corner args} {
  global platform_dir lib_dir synth_vt slice_lib
  set corner_tag [dict get {ss SS tt TT ff FF} $corner]
  foreach vt $synth_vt {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$args [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner_tag}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty {*}$args $slice_lib($corner)
}

if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libs $corner -corner $corner
  }
  set corner [lindex $corners 0]
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
  read_corner_libs $corner
}
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
