# hmb_top implementation settings

set design hmb_top
set sdc_file constraints/hmb_top_func.sdc

# slice views, one Liberty file per corner
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/hmb_slice/views"}]
set slice_lef $slice_views/hmb_slice.lef
set slice_lib(ss) $slice_views/hmb_slice_ss.lib
set slice_lib(tt) $slice_views/hmb_slice_tt.lib
set slice_lib(ff) $slice_views/hmb_slice_ff.lib

# synthesis
set synth_units {
  hmb_fab_ingress
  hmb_fab_egress
  hmb_link_egress
  hmb_link_ingress
  hmb_bisnp
  hmb_spine_relay
  hmb_ring_stop
}
set synth_vt {R L}
set synth_period 1000

# cell libraries: the first Vt gives the flops, taps and tie cells
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $synth_vt {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQNx1* DHL* DLL*}
# Repair may size a scan flop up within its own kind (SDFHx1 to x4), which
# synthesis cannot pick.
set repair_dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
lappend repair_dont_use SDFL*

# floorplan, in um. The slice outline comes from its view, and the die
# follows from it, the spine width, the bands and the channels.
set lef_file [open $slice_lef]
if {![regexp {MACRO hmb_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $lef_file] -> slice_width slice_height]} {
  error "no size for hmb_slice in $slice_lef"
}
close $lef_file

# The spine is as wide as its vertical wires need. At 70% use, M3, M5 and
# M7 in the spine (64 tracks per um) and M7 over the slices (3,250 tracks)
# carry 0.7 x (64.2 W + 3,250) nets across a horizontal cut. The worst cut
# crossed about 6,300 nets while the relays were spread over fixed regions,
# which needs W of 90 um or more, and 3,524 once global placement placed
# them, which needs 28 um. The width stays at 100 um until a routed top
# gives its own figure.
set spine_width 100
set band_height 30
set channel_height 10

# The die holds a whole number of sites in width, so that the east column
# lies inside the core. The spine takes up the rounding.
set site_width 0.054
set die_width [format %.3f [expr {ceil((2 * $slice_width + $spine_width) / $site_width - 1e-6) * $site_width}]]
set spine_width [expr {$die_width - 2 * $slice_width}]
set die_height [expr {2 * $band_height + 4 * $slice_height + 3 * $channel_height}]
set slice_halo {1.0 0.54}
set tap_distance 25

# pins
set pin_pitch_tracks 2
# The west pins take every fourth M6 track: at every second one, global
# routing had 659 units of overflow on M6 over the west slice beside them.
set west_pin_pitch_tracks 4
set west_pin_layer M6
set edge_pin_layer M5

# power grid: M5 pairs in the top's own areas, M8 and M9 pairs over the
# die. The pitch of both, about 8 um, divides the row pitch of the slices,
# so that an M8 pair straddles the middle of every channel and of every
# slice row. Over the slices a second set of M8 pairs lies half-way between.
# Sign-off's drop analysis feeds each slice's current into its M5 supply
# pins at the slice's middle, and the drop there is mostly along those
# 0.12 um pins to the nearest stack from M8 and in the stack itself: with
# one M8 pair every 8 um, 4 um apart, it read 3.13% (VDD) and 3.81% (VSS)
# on the tenth build. M8 straps must be 1 um apart (M8.S.8), so a pair of
# 1 um straps 2 um apart keeps both rails a micron from the middle.
set rail_pitch 0.54
set strap5_width 0.12
set strap5_spacing 0.072
set strap5_pitch 5.4
set row_pitch [expr {$slice_height + $channel_height}]
set strap89_pitch [expr {$row_pitch / round($row_pitch / 8.0)}]
set strap9_width 1.6
set strap8_width 1.0
set strap8_gap 2.0

# placement
set place_density 0.55
set min_route_layer M2
set max_route_layer M7
# A quarter of every layer's tracks is kept back in global routing, as in
# the platform's own setting. With the full capacity the spine's M3 looked
# half used, and the detailed router left 110,011 violations there.
set route_adjustment 0.25

# The H-tree balances the spine taps to the slices' own insertion delay.
# A view written after the slice's clock tree folds that delay into every
# arc, and placement, with ideal clocks, then moves the slices' clock pins
# back by it. Views of the placed slice have ideal clocks and need none.
set slice_clock_latency 0
