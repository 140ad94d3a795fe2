Runs
====

One row for each flow run that decided something. Timing is at SS with the
5% derates, 30 ps of setup uncertainty, scan flops and clock gates, and ideal
clocks before the clock tree. Area is standard-cell area without macros.
"Commit" is the commit whose RTL, constraints and scripts the run used.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 10 8 8 10 12

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um²)
     - commit
   * - `Slice placement <slice_place.rst>`__, after repair_design
     - 3_2_repair
     - -45.3
     - -915
     - not run
     - not run
     - not run
     - 5,623
     - 273869a
   * - `Slice placement <slice_place.rst>`__
     - 3_place
     - +0.6
     - 0
     - not run
     - not run
     - not run
     - 5,623
     - 273869a
   * - `Slice clock-tree trial <slice_place.rst>`__
     - 4_cts
     - -21.6
     - -182
     - +9.6
     - not run
     - not run
     - 6,444
     - earlier RTL
   * - `Top placement <top_place.rst>`__
     - 3_place
     - -475.1
     - -994,535
     - not run
     - not run
     - not run
     - 13,239
     - df794f2
   * - `Top placement, second <top_place.rst>`__
     - 3_place
     - -483.0
     - -1,113,700
     - not run
     - 770,660
     - not run
     - not measured
     - a2cd709
   * - `Top placement, third <top_place.rst>`__
     - 3_place
     - -56.2
     - -130
     - not run
     - about 457,000
     - not run
     - 12,894
     - 3e0f768
   * - `Top placement, fourth <top_place.rst>`__ (100 um spine, rows 1 and 3 flipped, scan)
     - 3_place
     - +14.3
     - 0
     - not run
     - 582
     - not run
     - 12,951
     - 178184f
   * - `Top clock tree <top_clock.rst>`__
     - 4_cts
     - -33.9
     - -53.5
     - +9.8
     - 678 (with clocks)
     - not run
     - 13,888
     - 178184f
   * - `Slice routing <slice_route.rst>`__, 104 x 126 um
     - 5_1_grt
     - -3.4 (at 4_cts)
     - not run
     - +8.3
     - 2,772 after 5 iterations
     - not run
     - not measured
     - 178184f
   * - `Slice routing <slice_route.rst>`__, 104 x 134 um
     - 5_1_grt
     - -2.3
     - -8.0
     - +9.4
     - 0
     - 3,579 (third pass, unfinished)
     - 6,147
     - 178184f
   * - `Top placement, fifth <top_place.rst>`__ (104 x 134 um slice, 308 x 626 um die)
     - 3_place
     - +1.1
     - 0
     - not run
     - 431
     - not run
     - 13,478
     - b8ec351
   * - `Slice routing <slice_route.rst>`__, detailed route and finish
     - 6_final
     - -21.9
     - -757.7
     - +4.3
     - 0
     - 0 (router)
     - 6,147
     - 680e298
   * - `Slice ECO and whole sign-off <slice_signoff.rst>`__, first whole run
     - signoff
     - -21.9
     - -757.7
     - +4.3 (functional), -167.2 (shift)
     - 0
     - 2 rules, 82 shorts
     - 6,147
     - c6ac698
   * - `Slice ECO and whole sign-off <slice_signoff.rst>`__, third whole run
     - signoff
     - +10.0 (-0.3 on ``scan_out[6]``)
     - 0
     - +4.3
     - 0
     - 0
     - 6,147
     - ad67f6a
   * - `Top placement, sixth <top_place.rst>`__ (band readies registered)
     - 3_place
     - +0.8
     - 0
     - not run
     - 604
     - not run
     - 14,032
     - d9060a1
   * - `Top clock tree, second <top_clock.rst>`__
     - 5_1_grt, detailed route stopped for memory
     - +0.3 (4_cts), -176.4 (5_1_grt)
     - 0 (4_cts)
     - repaired (4_cts)
     - 823
     - not run
     - 14,984 (4_cts)
     - ad67f6a
   * - `Slice ECO and whole sign-off <slice_signoff.rst>`__, fourth whole run
     - signoff (electrical fails)
     - +11.4
     - 0
     - +4.3
     - 0
     - 0
     - 6,147
     - a5905a2
   * - `Slice routing <slice_route.rst>`__, fifth build (LVT tree, slew margin)
     - 5_2_route; first detailed route stopped at 166 violations, second clean
     - -4.6
     - -41.8
     - +8.6
     - 0
     - 0 (router, second detailed route)
     - 6,107
     - 8abd127
   * - `Top router memory trials <top_clock.rst>`__ (placed slice views)
     - 5_1_grt, detailed route stopped near 13 GB
     - not judged
     - not judged
     - not judged
     - 4,405
     - not run
     - not measured
     - 481b7a3
   * - `Slice ECO and whole sign-off <slice_signoff.rst>`__, fifth whole run
     - signoff (clocks fails, electrical open)
     - +20.0
     - 0
     - +0.8
     - 0
     - 0
     - 6,054
     - 8abd127
   * - `Top, sparse rail vias <top_clock.rst>`__ (fifth slice build's views)
     - 5_2_route, first pass (175,530 violations), peak 37.7 GB
     - -23.0 (3_place), -534.2 (5_1_grt)
     - -24.6 (3_place)
     - not read
     - 959
     - 175,530 (router, first pass)
     - 16,283 (4_cts)
     - eed970a
   * - `Top, east column moved <top_clock.rst>`__ (scratch, two builds)
     - 5_1_grt
     - -341.4 and -363.2 (5_1_grt)
     - not judged
     - not read
     - 1,000 and 977
     - not run
     - 16,233 (4_cts)
     - eed970a with the spine widened
   * - `Top GDS and first whole sign-off <top_signoff.rst>`__
     - 5_2_route (two passes), GDS, signoff (fails)
     - -652.6 (sign-off), -736.3 (flat)
     - -109,704 (flat)
     - -186.1 at FF (sign-off)
     - 959
     - 110,011 (router), 2,850 LVS shorts
     - 16,004 (routed, own check)
     - b776404
   * - `Top, relay regions, global route with a quarter held back <top_congestion.rst>`__ (scratch)
     - 5_1_grt (stopped in its rip-up rounds after 90 min)
     - not reached
     - not reached
     - not read
     - not reached
     - not run
     - 16,004 (4_cts)
     - b776404 with the adjustment
   * - `Top, relays by global placement <top_congestion.rst>`__ (scratch)
     - 5_1_grt
     - -14.6 to a D pin (4_cts), -187.5 with scan hops (5_1_grt)
     - -489.4 (5_1_grt)
     - not read
     - 615
     - not run
     - 14,153 (4_cts)
     - 1c7cdb8 on the fifth slice's views
   * - `Slice, sixth build and whole sign-off <slice_signoff.rst>`__
     - 6_final, GDS, signoff (SIGNOFF PASS)
     - +20.0 (sign-off)
     - 0
     - +1.3 at FF (sign-off)
     - 0
     - 0
     - 5,917 (routed)
     - 3e64eb4
   * - `Top, relays by global placement, detailed route <top_congestion.rst>`__ (scratch)
     - 5_2_route, first pass (stopped in the second)
     - not read
     - not read
     - not read
     - 615
     - 31,383 (router)
     - 14,153 (4_cts)
     - 1c7cdb8 on the fifth slice's views
   * - `Top on the sixth slice <top_congestion.rst>`__
     - 5_2_route (0 violations after 33 passes), GDS, signoff (stopped with
       the machine)
     - -135.0 (5_1_grt, scan hop)
     - -334.1
     - -46.7 (flat, SS)
     - 692
     - 0 (router)
     - 14,215 (4_cts)
     - e5a2af9 (1c7cdb8 to global route) on the sixth slice's views
   * - `Slice trial, 104 x 129.5 um <slice_outline.rst>`__ (scratch)
     - 4_cts (stopped: 55.2%)
     - not read
     - not read
     - -45.3 before repair
     - not run
     - not run
     - not read
     - 5f5796d with the outline and a 16 ps hold margin
   * - `Slice, seventh build and whole sign-off <slice_outline.rst>`__
     - 6_final, GDS, signoff (fails on one slew pin)
     - +19.8 (sign-off)
     - 0
     - +12.3 at FF (sign-off)
     - 0
     - 0
     - 6,083 (sign-off)
     - 44e43d6
   * - `Slice, slew margin 30% <slice_outline.rst>`__ (scratch)
     - 6_final (four slew pins)
     - +20.0 (6_final)
     - 0
     - +13.0 (6_final)
     - 0
     - 0
     - 6,158.1 (6_final)
     - 44e43d6 with the margin
   * - `Top on the seventh slice, frozen RTL <top_signoff.rst>`__
     - 5_2_route (0 violations after 55 passes), GDS, signoff (fails 8)
     - -192.3 (sign-off, scan hop), -209.1 (flat)
     - -757.2 (flat)
     - -28.0 at FF (sign-off), -44.0 at SS (flat)
     - 684
     - 0 (router); 60 routing shorts, 2 LVS shorts
     - 13,802 (sign-off)
     - 4e9492c on the seventh slice's views
   * - `Top, ninth build: pins clear of the grid, hold at SS and FF <top_signoff.rst>`__
     - detailed route, pass 18 (tail of 6), machine stopped
     - +9.3 (5_1_grt)
     - 0
     - -31.5 after repair (4_cts, SS and FF)
     - 0
     - 6 (router, pass 18)
     - 14,907 (4_cts)
     - e2fed2d on the seventh slice's views
   * - `Top, tenth build <top_signoff.rst>`__, detailed route
     - 5_route after pass 4 (the next pass stops with a C++ error)
     - +6.3 (5_1_grt)
     - 0
     - -33.4 after repair (4_cts, SS and FF)
     - 0
     - 33 (router, pass 4)
     - 14,811.0 (4_cts)
     - d049545 to global route, 1bc03d9 for the route
   * - `Top, tenth build, finished without its ECO, whole sign-off <top_signoff.rst>`__
     - 6_final and GDS from 5_route, signoff (fails rtl on a stale pending row, routing, clocks, record)
     - -13.9 (sign-off), -21.7 (flat)
     - -61.6 (flat)
     - -45.1 at FF (sign-off), -14.5 at SS (flat)
     - 0
     - 33 (router); 5 routing and LVS shorts between signals
     - 14,532 (sign-off)
     - 1bc03d9 on the seventh slice's views
   * - `Top, tenth build, ECO stage <top_signoff.rst>`__
     - repairs and legalization (5_3_eco_placed); its detailed route stopped for memory
     - +6.5 (flow, extracted)
     - not read
     - +3.0 at FF (flow, extracted)
     - not run
     - not run
     - not read
     - 1bc03d9
   * - `Top, tenth build, ECO route <top_signoff.rst>`__
     - 5_3_eco_placed routed again with every wire cleared; stopped after pass 1 (32,436; 6,570) for the eleventh build
     - not read
     - not read
     - not read
     - not run
     - 6,570 (router, pass 1)
     - not read
     - 6f8e3a1
   * - `Top, eleventh build, ECO, whole sign-off <top_signoff.rst>`__
     - 6_final and GDS after route (7 violations), ECO repair and ECO route (14); signoff --record (fails drc on a stale pending row)
     - -27.0 (sign-off and flat)
     - -398.6 (sign-off)
     - -14.2 at FF in shift mode (sign-off), +1.0 at FF (flat)
     - 179 (5_1_grt)
     - 14 (router); 4 routing and LVS shorts between signals
     - 14,683 (sign-off)
     - 6f8e3a1 on the seventh slice's views
   * - `Top, twelfth build, trial to global route <top_signoff.rst>`__
     - select copies in the output stages, half-way buffers on the slices' ring_clk pins, balance trim; through 5_1_grt only
     - -0.4 (flow, 5_1_grt)
     - not read
     - not read
     - 130 (5_1_grt)
     - not run
     - not read
     - this commit's RTL and flow on the seventh slice's views
   * - `Slice, eighth build <closure_builds.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF PASS
     - +11.7 (sign-off)
     - 0.0 (flow)
     - +12.9 at FF (sign-off)
     - not read
     - 0 (router, after the ECO's second route)
     - 6,116.6 (sign-off)
     - 1ccb55e
   * - `Top, twelfth build, trials to global route <closure_builds.rst>`__
     - west pins and slice latency; then the group trim and a ring_clk balance; 5_1_grt
     - -12.7; -9.4 (flow, 5_1_grt)
     - not read
     - not read
     - 0; 167 (5_1_grt)
     - not run
     - not read
     - flow of 1ccb55e in parts, on the seventh slice's views
   * - `Slice, ninth build <closure_builds_13.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF PASS, no second route
     - +20.4 (sign-off)
     - 0.0 (flow)
     - +8.4 at FF (sign-off)
     - not read
     - 0 (router)
     - 6,116.5 (sign-off)
     - e880b54
   * - `Top, thirteenth build <closure_builds_13.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF FAIL (ir row, lvs, clocks; routing, drc, slack, electrical open)
     - -11.8 (sign-off)
     - -11.8 (sign-off)
     - -13.5 at FF (sign-off)
     - 0 (5_1_grt)
     - 1 (router); 7 rules (sign-off, 391 windows)
     - 14,645.7 (own check)
     - 344f593 on the ninth slice
   * - `Top, thirteenth build, clock trials to global route <closure_builds_13.rst>`__
     - a leaf per slice (BUFx16f, then with the relay pass ahead of the balance, then BUFx4f); 5_1_grt
     - -3.4; not read; -4.5 (flow, 5_1_grt)
     - not read
     - not read
     - 0 (5_1_grt)
     - not run
     - not read
     - fcda42b in parts, on the ninth slice's views
   * - `Top, thirteenth build, swap stage again <closure_builds_13.rst>`__
     - swap stage of e896f04 by hand, 6_final, GDS; sign-off routing, drc, lvs, slack, electrical, clocks
     - -9.4 (sign-off)
     - -9.4 (sign-off)
     - -20.0 at FF (sign-off)
     - 0 (5_1_grt)
     - 1 (router and sign-off); M4.W.3 only (sign-off, 391 windows)
     - not read
     - e896f04 on the thirteenth top's ECO route
   * - `Slice, eleventh build, ECO route on a fresh global route <closure_builds_15.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF FAIL (slack, clocks, electrical)
     - +16.2 (flow)
     - 0.0 (flow)
     - -19.1 at FF (sign-off)
     - 0 (5_1_grt)
     - 0 (router)
     - 6,224.5 (sign-off)
     - 4fb6154
   * - `Slice, eleventh build, ECO route on the ECO's guides <closure_builds_15.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF FAIL (clocks)
     - +21.8 (flow)
     - 0.0 (flow)
     - +10.6 at FF (flow)
     - 0 (5_1_grt)
     - 0 (router)
     - 6,277.3 (flow)
     - 17f42ed
   * - `Slice, eleventh build, slew repaired again at global route <closure_builds_15.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF FAIL (clocks), no second route
     - +17.5 (sign-off)
     - 0.0 (flow)
     - +10.6 at FF (sign-off)
     - 0 (5_1_grt)
     - 0 (router)
     - 6,227.7 (sign-off)
     - the commit of its record
   * - `Top, fifteenth build, clock-stage trial <closure_builds_15.rst>`__
     - 4_1 on placed slice views with the clock pin capacitance set to 1 fF
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - 54d5587
   * - `Top, fifteenth build, to global route <closure_builds_15.rst>`__
     - 5_1_grt on the first final views of the eleventh slice
     - +6.8 (flow, 5_1_grt)
     - 0.0 (flow)
     - not read
     - 0 (5_1_grt)
     - not run
     - 15,337.3 (flow)
     - 54d5587
   * - `Slice, twelfth build, clock relays in the ECO <closure_builds_16.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF PASS
     - +22.4 (sign-off)
     - 0.0 (flow)
     - +12.0 at FF (sign-off)
     - 0 (5_1_grt)
     - 0 (router)
     - 6,228.0 (sign-off)
     - b0278c9
   * - `Top, sixteenth build, clock-stage trials <closure_builds_16.rst>`__
     - 4_1 on copies of the placement, before and with the clock gate buffers
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - f00fe4a
   * - `Top, sixteenth build, clock gate buffers, ECO, whole sign-off <closure_builds_16.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF OPEN (slack, electrical, routing, lvs, drc, size)
     - -23.7 (sign-off)
     - not read
     - -10.2 at FF (sign-off)
     - 0 (5_1_grt)
     - 18 (sign-off routing)
     - 15,116.6 (sign-off)
     - f00fe4a
   * - `Top, seventeenth build, port stages' selects, whole sign-off <closure_builds_17.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF OPEN (slack, electrical, routing, lvs, drc); size passes
     - -43.8 (sign-off)
     - -163.9 (sign-off)
     - -7.2 at FF (sign-off)
     - 0 (5_1_grt)
     - 1 (sign-off routing)
     - 14,808.8 (sign-off)
     - 50b27a4
   * - `Top, eighteenth build, ECO stage run again on the seventeenth top's first route, whole sign-off <closure_builds_18.rst>`__
     - 6_final, GDS, whole sign-off: SIGNOFF FAIL on two stale pending rows, then OPEN (slack, electrical, drc) with --only; setup, routing and lvs pass
     - +9.0 (sign-off)
     - 0 (sign-off)
     - -3.8 at FF (sign-off)
     - 0 (5_1_grt)
     - 0 (sign-off routing)
     - 14,878.3 (sign-off)
     - ab434d8
