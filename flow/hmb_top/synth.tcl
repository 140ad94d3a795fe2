# Yosys synthesis of hmb_top with hmb_slice as a black box from its Liberty view
yosys -import

source flow/hmb_top/setup.tcl
set work_dir $::env(WORK_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $work_dir $report_dir

# Liberty at the slow corner. ABC fails when the INVBUF library comes first,
# so the simple gates lead the list.
set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt $synth_vt {
  set tag [string map {R RVT L LVT SL SLVT} $vt]
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set packed [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*]] 0]
    set lib $work_dir/[file rootname [file tail $packed]]
    if {[file extension $packed] eq ".gz"} {
      # ABC reads no compressed Liberty
      exec gzip -dc $packed > $lib
    } else {
      file copy -force $packed $lib
    }
    lappend cell_libs $lib
  }
}
set lib_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set flop_lib [lsearch -inline -glob $cell_libs *SEQ_[string map {R RVT L LVT SL SLVT} [lindex $synth_vt 0]]_*]

# Flops map to DFFHQNx1 alone (dont_use in the settings), whose scan twin
# SDFHx1 replaces it one to one after floorplan. DFFHQx4, which Yosys picks
# by default, has no scan twin.
set dont_use_args [concat {*}[lmap pattern $dont_use {list -dont_use $pattern}]]

# cells and the slice
foreach lib $cell_libs {
  read_liberty -lib $lib
}
read_liberty -lib $slice_lib(ss)

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design \
  --blackboxed-module hmb_slice {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The top's units stay modules, so that placement can find each one by its
# module instance. read_slang names a module after its instance
# (unit$top.instance), so a unit used once gets its plain name back.
synth -top $design -run :fine
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach unit $synth_units {
  set found [lsearch -all -inline -glob $modules "${unit}\$*"]
  if {[llength $found] == 1} {
    yosys rename [lindex $found 0] $unit
    chtype -map [lindex $found 0] $unit
    set found $unit
  }
  foreach module $found {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:check

chformal -remove
renames -wire
opt -purge

# mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
abc -D $synth_period {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# checks, cell count and netlist
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design {*}$lib_args -liberty $slice_lib(ss)
write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
