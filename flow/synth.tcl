# Yosys synthesis of one hardened level, run as: yosys -c flow/synth.tcl
yosys -import

set block $::env(BLOCK)
source flow/$block/setup.tcl
set work_dir $::env(WORK_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $work_dir $report_dir

# Liberty at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt $synth_vt {
  set tag [string map {R RVT L LVT SL SLVT} $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set packed [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*]] 0]
    set lib $work_dir/[string map {.gz {}} [file tail $packed]]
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

# Flops map to DFFHQNx1 of the first threshold voltage listed, the one plain
# flop that has a scan twin (SDFHx1), so that the swap after floorplan is one
# to one. DFFHQx4, the platform's default, has none.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQNx1* DHL* DLL*}
set dont_use_args [concat {*}[lmap pattern $dont_use {list -dont_use $pattern}]]
set flop_lib [lindex $cell_libs 0]

# cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design \
  {*}[concat {*}[lmap macro $macros {list --blackboxed-module $macro}]] {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The modules that the top instantiates are its units. They stay modules, so
# that their cells keep the unit's name in the placed design. Wrappers and
# small modules below them are flattened into their parents. read_slang names a
# module after its instance (unit$top.instance), so a unit that is used once
# gets its own name back.
synth -top $design -run :fine
set units [split [string trim [tee -q -s result.string select -list-mod $design/c:* %M =A:blackbox %d]] "\n"]
foreach module $units {
  set unit [lindex [split $module $] 0]
  if {[llength [lsearch -all -glob $units "${unit}\$*"]] == 1 && $module ne $unit} {
    yosys rename $module $unit
    chtype -map $module $unit
    set module $unit
  }
  setattr -mod -set keep_hierarchy 1 $module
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
# ORFS's delay script restructures and sizes the logic. The default script
# left the arbiters' wide OR reductions as ripple chains of about 25 gates,
# which were the slice's worst paths after placement.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# checks, cell count and netlist
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design {*}$lib_args \
  {*}[concat {*}[lmap macro $macros {list -liberty $lib_dir/$macro.lib}]]
write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
