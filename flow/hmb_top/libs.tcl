# Liberty of one corner for timing in a flow session; corner defaults to ss
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach vt $synth_vt {
  set tag [string map {R RVT L LVT SL SLVT} $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner_tag}_nldm_2*.lib*]] 0]
  }
}
read_liberty $slice_lib($corner)
