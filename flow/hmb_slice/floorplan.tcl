# hmb_slice floorplan: outline, macro row, scan swap, taps, power grid and pins

source flow/hmb_slice/setup.tcl
set build $::env(BUILD_DIR)
set corners {SS}
set input $build/1_synth.v
source flow/common/open.tcl

# Outline from the plan. The core is inset by the power ring, rounded to
# whole sites and rows.
set site_width 0.054
set row_height 0.27
set ring_width 0.44
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {ceil($ring_width / $site_width) * $site_width}]
set core_y0 [expr {ceil($ring_width / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_x1 - $ring_width - $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_y1 - $ring_width - $core_y0) / $row_height) * $row_height}]
initialize_floorplan -die_area $die_area -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macro row
# The five register files sit in a row along the north edge, from the outer
# (west) edge, mirrored so that their pins face the spine. The gaps between
# them are pin channels and hold no rows. Each macro is flush with the core's
# north edge to within a row, and its y is on the M4 track grid so that its
# pins line up with the tracks. The macro pitch is a whole number of M5
# strap pitches, so that the straps cross every macro's supply bars alike,
# and leaves a channel of at least 7 um.
set channel 7.0
set strap_pitch 5.4
set halo 1.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set x $core_x0
foreach inst $macro_insts {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($core_y1 - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set macro_row_x1 [expr {$x + $width}]
  set x [expr {$x + ceil(($width + $channel) / $strap_pitch) * $strap_pitch}]
}
set macro_row_y0 $y
puts "macro row: [llength $macro_insts] macros from x $core_x0 to $macro_row_x1, y $macro_row_y0 to $core_y1"

# The whole macro row, channels and halo included, is kept free of cells.
# The channels have no rows, but global placement sees only blockages.
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round(($macro_row_y0 - $halo) * $dbu)}] \
  [expr {round(($macro_row_x1 + $halo) * $dbu)}] [expr {round($core_y1 * $dbu)}]

# Taps and end caps. Rows left in the pin channels would be too short for a
# tap, so rows under 14 um are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

# scan flops
source flow/scan_swap.tcl

# power grid
source flow/hmb_slice/pdn.tcl

# Pins
# Every signal pin and both clocks are on the east edge on M4, in one segment
# per interface from north to south. The right column of slices is mirrored
# about the y axis, which keeps this order in every position. Data buses take
# every second track and the rest every third. The clock pins keep five clear
# tracks on either side. The edge left over is shared out as spare room at
# the south end of each segment, so that a segment can grow without moving
# the others.
set track_pitch 0.048
set track_offset 0.012
set pin_length 0.2
set gap_tracks 10
set segments {
  {t2s_dat {t2s_dat_*} 2 0}
  {s2t_dat {s2t_dat_*} 2 0}
  {core_clk {core_clk} 1 5}
  {core_rst {core_rst_n} 3 0}
  {t2s_req {t2s_req_*} 3 0}
  {t2s_rsp {t2s_rsp_*} 3 0}
  {t2s_snp {t2s_snp_*} 3 0}
  {t2s_credit {t2s_credit_*} 3 0}
  {s2t_req {s2t_req_*} 3 0}
  {s2t_rsp {s2t_rsp_*} 3 0}
  {s2t_snp {s2t_snp_*} 3 0}
  {s2t_credit {s2t_credit_*} 3 0}
  {scan {scan_*} 3 0}
  {ring_rst {ring_rst_n} 3 0}
  {ring_clk {ring_clk} 1 5}
  {ring_in {ring_in_*} 3 0}
  {ring_out {ring_out_*} 3 0}
}

set needed 0
foreach segment $segments {
  lassign $segment name patterns tracks guard
  set ports {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend ports [$term getName]
        break
      }
    }
  }
  dict set segment_ports $name [lsort -dictionary $ports]
  incr needed [expr {[llength $ports] * $tracks + 2 * $guard + $gap_tracks}]
}
set top_track [expr {int(floor(($die_y1 - 0.5 - $track_offset) / $track_pitch))}]
set bottom_track [expr {int(ceil((0.5 - $track_offset) / $track_pitch))}]
set spare [expr {double($top_track - $bottom_track + 1) / $needed}]
if {$spare < 1.0} {
  error "pins: the east edge holds [expr {$top_track - $bottom_track + 1}] tracks, the segments need $needed"
}

set pin_table {}
set track $top_track
foreach segment $segments {
  lassign $segment name patterns tracks guard
  set ports [dict get $segment_ports $name]
  set allotted [expr {int(floor(([llength $ports] * $tracks + 2 * $guard + $gap_tracks) * $spare))}]
  set first $track
  set pin_track [expr {$track - $guard}]
  foreach port $ports {
    set y [expr {$track_offset + $pin_track * $track_pitch}]
    place_pin -pin_name $port -layer M4 -location [list [expr {$die_x1 - $pin_length / 2}] $y] \
      -pin_size [list $pin_length 0.024]
    incr pin_track -$tracks
  }
  set track [expr {$first - $allotted}]
  set capacity [expr {($allotted - 2 * $guard - $gap_tracks) / $tracks}]
  lappend pin_table [list $name \
    [format %.3f [expr {$track_offset + ($track + 1) * $track_pitch}]] \
    [format %.3f [expr {$track_offset + $first * $track_pitch}]] \
    [llength $ports] [format %.3f [expr {$tracks * $track_pitch}]] $capacity]
}

set unplaced [lmap term [$block getBTerms] {expr {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins: no segment for [join $unplaced]"
}

# Room for the t2s_dat inputs
# Each t2s_dat input gets a port buffer and the hold cells that its minimum
# input delay calls for, all next to its pin. At full density the corner
# where the bus enters overflowed in global routing, so placement keeps the
# strip along its segment at half density.
set input_strip 18.0
lassign [lindex $pin_table 0] name strip_y0
create_blockage -region [list [expr {$die_x1 - $input_strip}] $strip_y0 $core_x1 $core_y1] -max_density 50

file mkdir $build/reports
set report [open $build/reports/pins.txt w]
puts $report [format "%-12s %9s %9s %5s %7s %8s" segment y_min y_max pins pitch capacity]
foreach row $pin_table {
  puts $report [format "%-12s %9s %9s %5s %7s %8s" {*}$row]
}
close $report

write_db $build/2_floorplan.odb
