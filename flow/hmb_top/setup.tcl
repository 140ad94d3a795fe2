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

# floorplan, in um
set die_width 270
set die_height 594
set band_height 30
set spine_width 62
set slice_width 104
set slice_height 126
set channel_height 10
set slice_halo {1.0 0.54}
set tap_distance 25

# pins
set pin_pitch_tracks 2
set west_pin_layer M6
set edge_pin_layer M5

# power grid: M5 pairs in the top's own areas, M8 and M9 pairs over the
# die. The M8 pitch divides the row pitch of the slices (136 um), so that a
# pair lies in the middle of every channel.
set rail_pitch 0.54
set strap5_width 0.12
set strap5_spacing 0.072
set strap5_pitch 5.4
set strap89_width 1.6
set strap89_pitch 8.0

# placement
set place_density 0.55
set relay_density 0.6
set min_route_layer M2
set max_route_layer M7

# The H-tree balances the spine taps to the slices' own insertion delay.
# A view written after the slice's clock tree folds that delay into every
# arc, and placement, with ideal clocks, then moves the slices' clock pins
# back by it. Views of the placed slice have ideal clocks and need none.
set slice_clock_latency 0
