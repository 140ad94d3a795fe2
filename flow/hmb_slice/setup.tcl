# hmb_slice implementation settings

set design hmb_slice
set macros {fakeregfile_64x64}
set sdc_file constraints/hmb_slice_func.sdc

# synthesis
set synth_vt {R L SL}
set synth_period 1000

# floorplan and power grid
set die_area {0 0 104 134}
set max_layer M5

# placement
set place_density 0.62
set place_setup_margin 0
# Two single-load nets of 85 um from a BUFx2 routed to 297 ps of slew at SS
# after their global-route estimate had met the slew margin. Repair buffers
# every wire longer than this, in um.
set max_wire_length 50

# clock tree
# The sixth build met hold at FF by 1.3 ps in sign-off after a 10 ps margin
# here, and a block's hold reads 4 to 6 ps worse in flat timing than alone.
set clock_hold_margin 16
