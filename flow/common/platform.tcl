# ASAP7 technology, cells and macros for OpenROAD, one corner per entry of $corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# layouts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Some cells carry a timing group on an output pin, which the reader skips.
suppress_message STA 1212

# Liberty, cells first so that the session takes their units (ps, fF)
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123} {
      set name asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
      read_liberty -corner $corner [lindex [glob $lib_dir/$name $lib_dir/$name.gz] 0]
    }
  }
}
# The register file has one typical view, read once for every corner.
# OpenSTA warns that the library exists already, and keeps one copy a corner.
suppress_message STA 1140
foreach corner $corners {
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
