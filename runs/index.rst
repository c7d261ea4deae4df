Runs
====

One row for each run that decided something. WNS and TNS are setup at SS
and hold is the worst hold slack at FF, all with 5% OCV and the
specification's uncertainty, ideal clocks before the clock tree. The
record of each run is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``bfc669c``
     - ``grf_bank``
     - synthesis
     - +45.0
     - 0
     - not run
     - not run
     - not run
     - 5,996
     - ``r01_first_synthesis.rst``
   * - 1
     - ``bfc669c``
     - ``grf``
     - synthesis
     - -2.2
     - -70.2
     - not run
     - not run
     - not run
     - 5,341
     - ``r01_first_synthesis.rst``
   * - 2
     - ``2695175``
     - ``grf_bank``
     - placement
     - -138.2
     - -153,284
     - +13.6
     - not run
     - not run
     - 5,683 (cells)
     - ``r02_bank_placement.rst``
   * - 3
     - ``7203319``
     - ``grf_bank``
     - placement
     - -94.7
     - -64,993
     - +13.0
     - not run
     - not run
     - 5,457 (cells)
     - ``r02_bank_placement.rst``
   * - 4
     - ``7203319``
     - ``grf_bank``
     - placement
     - -65.1
     - -21,324
     - +6.1
     - 346,817
     - not run
     - 5,442 (cells)
     - ``r02_bank_placement.rst``
   * - 5
     - ``8f4172f``
     - ``grf_bank``
     - placement
     - +4.2
     - 0
     - +10.7
     - 12,435
     - not run
     - 5,566 (cells)
     - ``r03_placement_buffering.rst``
   * - 6
     - ``4d54897``
     - ``grf_bank``
     - placement
     - -44.9
     - -4,058
     - +11.5
     - 3,085
     - not run
     - 5,696 (cells)
     - ``r03_placement_buffering.rst``
   * - 7
     - ``416c5f3``
     - ``grf_bank``
     - placement
     - -0.7
     - -1.7
     - +10.6
     - 1,164
     - not run
     - 5,721 (cells)
     - ``r04_bank_halves.rst``
   * - 8
     - ``3c41922``
     - ``grf``
     - placement
     - -143.6
     - -95,752
     - -5.5
     - 194,079
     - not run
     - 8,696 (cells)
     - ``r05_top_placement.rst``
   * - 9
     - ``039bfb1``
     - ``grf_bank``
     - route (10 rounds), final
     - -496.1
     - -49,875
     - -2.6
     - 0
     - 4,279
     - 6,219 (cells)
     - ``r06_bank_first_layout.rst``
   * - 10
     - ``c180a48``
     - ``grf_bank``
     - placement
     - -0.1
     - -0.1
     - +10.2
     - 13
     - not run
     - 5,748 (cells)
     - ``r07_bank_clean_route.rst``
   * - 10
     - ``c1ca01f``
     - ``grf_bank``
     - route
     - -32.1 (global route)
     - -752
     - -7.9
     - 0
     - 0 router markers
     - 6,436 (cells)
     - ``r07_bank_clean_route.rst``
   * - 10
     - ``f7ca4df``
     - ``grf_bank``
     - ECO, final
     - -102.3
     - -13,178
     - -17.9
     - 0
     - 0 router markers; sign-off routing and DRC fail (patches dropped)
     - 6,512 (cells)
     - ``r07_bank_clean_route.rst``
   * - 12
     - ``d1abcd0``
     - ``grf``
     - placement
     - -130.3
     - -64,013
     - -42.8
     - 7,298
     - not run
     - 8,024 (cells)
     - ``r08_top_spine_and_bypass.rst``
   * - 11
     - ``ff1ed92``
     - ``grf_bank``
     - route, ECO, swaps, final
     - -68.2
     - -1,609
     - +10.0
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 6,560 (cells)
     - ``r07_bank_clean_route.rst``
   * - 13
     - ``fae5185``
     - ``grf_bank``
     - placement
     - +0.3
     - 0
     - +9.8
     - 29
     - not run
     - 5,635 (cells)
     - ``r09_bank_late_hold.rst``
   * - 14
     - ``937451f``
     - ``grf_bank``
     - route, ECO, swaps, final, sign-off
     - +0.8
     - 0
     - +4.3
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 6,513 (cells)
     - ``r10_bank_route_late_hold.rst``
   * - trial
     - ``937451f`` and a trial RTL
     - ``grf``
     - placement (bank views of run 14's tree)
     - -358.9
     - -128,403
     - -144.4
     - 7,036
     - not run
     - 49,437 (synthesized cells)
     - ``r11_top_stall_copies.rst``
   * - 15
     - ``937451f``
     - ``grf``
     - placement
     - -130.6
     - -66,705
     - -41.8
     - 6,178
     - not run
     - 8,029 (cells)
     - ``r12_top_first_route.rst``
   * - 15
     - ``937451f``
     - ``grf``
     - clock tree
     - -213.2
     - -238,362
     - +7.1
     - not run
     - not run
     - 8,148 (cells)
     - ``r12_top_first_route.rst``
   * - 15
     - ``970f9fd``
     - ``grf``
     - global route, no repair
     - -598.5
     - -438,034
     - -60.8
     - 4,410
     - not run
     - 8,148 (cells)
     - ``r12_top_first_route.rst``
   * - 15
     - ``970f9fd``
     - ``grf``
     - detailed route (3 rounds), final, GDS
     - -803.4
     - -523,021
     - -62.7
     - not run
     - 27,835 router violations
     - 8,148 (cells)
     - ``r12_top_first_route.rst``
   * - 16
     - ``c633407``
     - ``grf``
     - placement (density 0.42)
     - -142.7
     - -56,709
     - -42.4
     - 5,648
     - not run
     - 8,128 (cells)
     - ``r13_top_spread_and_repair.rst``
   * - 16
     - ``c633407``
     - ``grf``
     - clock tree
     - -224.5
     - -204,890
     - +7.9
     - not run
     - not run
     - 8,242 (cells)
     - ``r13_top_spread_and_repair.rst``
   * - 16
     - ``c633407``
     - ``grf``
     - repair on placement estimates, global route
     - -457.0
     - -341,641
     - -28.2
     - 5,969
     - not run
     - 8,581 (cells)
     - ``r13_top_spread_and_repair.rst``
   * - 16
     - ``c633407``
     - ``grf``
     - detailed route (8 rounds), final, GDS
     - -543.2
     - -428,990
     - -32.6
     - not run
     - 401 router violations
     - 8,520 (cells)
     - ``r13_top_spread_and_repair.rst``
   * - 17
     - ``b50b05b``
     - ``grf_bank``
     - scan-enable ECO on run 14's route, final, GDS
     - +0.6
     - 0
     - +4.3
     - not run
     - 0
     - 6,513
     - ``r14_bank_scan_enable_eco.rst``
   * - 18
     - ``61d91e3``
     - ``grf_bank``
     - run 17 again in the main build folder, sign-off
     - +0.6
     - 0
     - +4.3
     - not run
     - 0
     - 6,513
     - ``r14_bank_scan_enable_eco.rst``
   * - 19
     - ``61d91e3``
     - ``grf``
     - placement with a tie cell for each load, clock tree
     - -224.5
     - not kept
     - +7.9
     - not run
     - not run
     - not kept
     - ``r15_top_short_global_route.rst``
   * - 19
     - ``80d4fe5``
     - ``grf``
     - repair on placement estimates, global route, repair on its parasitics, global route
     - -264.7
     - -275,805
     - +8.8
     - 7,159
     - not run
     - not kept
     - ``r15_top_short_global_route.rst``
   * - 19
     - ``80d4fe5``
     - ``grf``
     - detailed route (16 rounds)
     - not run
     - not run
     - not run
     - not run
     - 34 router violations
     - not kept
     - ``r15_top_short_global_route.rst``
   * - 20
     - ``e9cb98e``
     - ``grf_bank``
     - run 18 again in an empty build folder, sign-off
     - +0.6
     - 0
     - +4.3
     - not run
     - 0
     - 6,513
     - ``r15_top_short_global_route.rst``
   * - 22
     - ``9ba37e6``
     - ``grf_bank``
     - clock leaf ECO on run 20's ``5_fix``, final, GDS, views, sign-off
     - +0.6
     - 0
     - +7.5
     - not run
     - 0
     - 6,513
     - ``r16_bank_clock_leaf.rst``
   * - 21
     - ``e9cb98e``
     - ``grf``
     - placement, clock tree (as run 19)
     - -224.5
     - -204,889
     - +7.9
     - not run
     - not run
     - 8,243 (cells)
     - ``r15_top_short_global_route.rst``
   * - 21
     - ``e9cb98e``
     - ``grf``
     - repair on placement estimates, global route, repair on its parasitics, global route (as run 19)
     - -264.7
     - -275,806
     - +8.8
     - 7,159
     - not run
     - 8,668 (cells)
     - ``r15_top_short_global_route.rst``
   * - 21
     - ``e9cb98e``
     - ``grf``
     - detailed route (16 rounds on fourteen threads, as run 19)
     - not run
     - not run
     - not run
     - not run
     - 34 router violations
     - 8,668 (cells)
     - ``r15_top_short_global_route.rst``
   * - 21
     - ``e9cb98e``
     - ``grf``
     - final, GDS, sign-off
     - -345.5
     - -361,127
     - +5.4
     - not run
     - 34 router violations, 37 routing markers, 6 LVS shorts
     - 8,606
     - ``r15_top_short_global_route.rst``
   * - 23
     - ``936a8e6``
     - ``grf``
     - placement (bank views of run 20)
     - -80.5
     - -18,884
     - -39.8
     - not run
     - not run
     - 8,219 (cells)
     - ``r17_top_late_count.rst``
   * - 23
     - ``936a8e6``
     - ``grf``
     - clock tree
     - -146.4
     - -158,337
     - +8.5
     - not run
     - not run
     - 8,317 (cells)
     - ``r17_top_late_count.rst``
   * - 23
     - ``936a8e6``
     - ``grf``
     - repair on placement estimates, global route, repair on its parasitics, global route
     - -190.0
     - -194,012
     - -5.7
     - 8,406
     - not run
     - 8,743 (cells)
     - ``r17_top_late_count.rst``
   * - 24
     - ``edaa0ce``
     - ``grf``
     - placement, clock tree, global route (bank views of run 22; as run 23)
     - -190.0
     - -194,011
     - -5.7
     - 8,406
     - not run
     - 8,743 (cells)
     - ``r17_top_late_count.rst``
   * - 24
     - ``edaa0ce``
     - ``grf``
     - detailed route (16 rounds on fourteen threads)
     - not run
     - not run
     - not run
     - not run
     - 284 router violations
     - 8,743 (cells)
     - ``r17_top_late_count.rst``
   * - 24
     - ``edaa0ce``
     - ``grf``
     - final (flow SDC; no GDS or sign-off)
     - -321.1
     - -262,828
     - -9.6
     - not run
     - 284 router violations
     - 8,743 (cells)
     - ``r17_top_late_count.rst``
   * - 25
     - ``4f76b9b``
     - ``grf_bank``
     - RTL to GDS and views in an empty build folder (as run 22), sign-off: SIGNOFF PASS
     - +0.6
     - 0
     - +7.5
     - not run
     - 0
     - 6,513
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 26
     - ``6a54d54``
     - ``grf``
     - placement study on the bank's placed views, control pins at 0.128 um (not kept)
     - -110.6
     - -20,701
     - not run
     - 5,530
     - not run
     - 8,248
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 27
     - ``a8cfdf3``
     - ``grf``
     - placement study as run 26, control pins at 0.384 um, bank clocks early (not kept)
     - -206.8
     - not kept
     - not run
     - 7,037
     - not run
     - not kept
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 27
     - ``a8cfdf3``
     - ``grf``
     - clock tree, global route, detailed route (16 rounds on five threads; not kept)
     - -221.3
     - -248,750
     - -39.9
     - 8,720
     - 16 router violations
     - not kept
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 28
     - ``a8cfdf3``
     - ``grf``
     - placement study as run 27, control pins at 0.256 um (not kept)
     - -206.2
     - not kept
     - not run
     - 6,041
     - not run
     - not kept
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 29
     - ``4f76b9b``
     - ``grf``
     - placement (bank views of run 25)
     - -109.8
     - -51,948
     - not run
     - 6,298
     - not run
     - 8,198
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 29
     - ``4f76b9b``
     - ``grf``
     - clock tree
     - -165.8
     - -186,898
     - +1.9
     - not run
     - not run
     - 8,321
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 29
     - ``4f76b9b``
     - ``grf``
     - repair on placement estimates, global route, repair on its parasitics, global route
     - -211.1
     - -274,724
     - +9.0
     - 8,117
     - not run
     - 8,750
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 29
     - ``4f76b9b``
     - ``grf``
     - detailed route (16 rounds on ten threads)
     - not run
     - not run
     - not run
     - not run
     - 30 router violations
     - 8,750
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 29
     - ``4f76b9b``
     - ``grf``
     - final (flow SDC), on ``5_route`` without the ECO stage
     - -313.7
     - -340,722
     - -1.5
     - not run
     - 30 router violations
     - 8,750
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 29
     - ``b33a31f``
     - ``grf``
     - GDS, sign-off: SIGNOFF FAIL (clocks; open: routing, LVS 3 shorts, slack, electrical)
     - -313.7
     - -326,800
     - +0.5
     - not run
     - 30 markers, 0 judged deck markers
     - 8,689
     - ``r18_top_pins_and_bank_clocks.rst``
   * - 30
     - ``ae264f5`` (bank clock latency alone)
     - ``grf``
     - placement (bank views of run 25)
     - -77.2
     - -56,231
     - -275.8 (latency before the tree)
     - 6,259
     - not run
     - 8,149
     - ``r19_top_placement_target.rst``
   * - 31
     - ``ae264f5`` (without the register move)
     - ``grf``
     - placement (bank views of run 25 with the transition limit)
     - -74.5
     - -56,577
     - -277.1 (latency before the tree)
     - not read
     - not run
     - not kept
     - ``r19_top_placement_target.rst``
   * - 32
     - ``ae264f5``
     - ``grf``
     - placement (bank views of run 25 with the transition limit)
     - -39.0
     - -2,891
     - -277.1 (latency before the tree)
     - 4,461
     - not run
     - 8,313
     - ``r19_top_placement_target.rst``
   * - 32
     - ``ae264f5``
     - ``grf``
     - clock tree
     - -119.0
     - -128,175
     - +7.6
     - not run
     - not run
     - 8,434
     - ``r19_top_placement_target.rst``
   * - 32
     - ``ae264f5``
     - ``grf``
     - repair on placement estimates, global route, repair on its parasitics, global route
     - -167.9
     - -189,610
     - +8.4
     - 6,348
     - not run
     - 8,856
     - ``r19_top_placement_target.rst``
   * - 32
     - ``ae264f5``
     - ``grf``
     - detailed route (16 rounds on ten threads)
     - not run
     - not run
     - not run
     - not run
     - 7 router violations
     - 8,856
     - ``r19_top_placement_target.rst``
   * - 32
     - ``ae264f5``
     - ``grf``
     - final (flow SDC)
     - -327.7
     - -261,587
     - +5.6
     - not run
     - 7 router violations
     - 8,856
     - ``r19_top_placement_target.rst``
   * - 32
     - ``ae264f5``
     - ``grf``
     - GDS, sign-off: SIGNOFF FAIL (drc; open: routing, LVS 2 shorts, slack, clocks, electrical)
     - -327.7
     - -252,200
     - +5.6
     - not run
     - 8 markers; 2 deck markers (M7.S.1)
     - 8,795
     - ``r19_top_placement_target.rst``
   * - 32
     - ``4ae1e64``
     - ``grf``
     - routed ECO trial (``make eco-grf``): repair on extracted wires, touched nets routed again
     - -184.3 (repair's estimate)
     - not run
     - not run
     - not run
     - 0 router violations after 15 rounds
     - not run
     - ``r20_top_correlation_and_eco.rst``
   * - 33
     - ``4ae1e64`` with changes not kept
     - ``grf``
     - placement with the fabric fence, M7 pairs on the track grid, bank write registers half way
     - -62.6
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r20_top_correlation_and_eco.rst``
   * - 34
     - ``874ebff``
     - ``grf``
     - trial placement on the placed bank's views, correlated estimates
     - -308.5
     - -407,159
     - -155.7 (before the tree)
     - not run
     - not run
     - 12,732 (cells)
     - ``r20_top_correlation_and_eco.rst``
   * - 34
     - ``874ebff``
     - ``grf``
     - trial clock tree on the placed bank's views
     - -393.6
     - -661,497
     - -5.5
     - not run
     - not run
     - 13,052 (cells)
     - ``r20_top_correlation_and_eco.rst``
   * - 34
     - ``874ebff``
     - ``grf``
     - trial repair on placement estimates and first global route on the placed bank's views
     - -405.4 (before the global route)
     - -655,894
     - +22.7
     - 109,359
     - not run
     - not run
     - ``r20_top_correlation_and_eco.rst``
   * - 34
     - ``428bbdb``
     - ``grf_bank``
     - final layout and sign-off, SIGNOFF PASS with 28 checks (figures of run 25)
     - +0.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,512.9 (cells)
     - ``r21_bank_signoff_and_taller_spine.rst``
   * - 35
     - ``8591cac``
     - ``grf``
     - trial placement on the placed bank's views, spine 90.92 um
     - -350.0
     - -364,977
     - -148.3 (before the tree)
     - 4,146 (placement's estimate)
     - not run
     - 12,895 (cells)
     - ``r21_bank_signoff_and_taller_spine.rst``
   * - 35
     - ``8591cac``
     - ``grf``
     - trial clock tree on the placed bank's views
     - -444.6
     - -599,364
     - -12.1
     - not run
     - not run
     - 13,335 (cells)
     - ``r21_bank_signoff_and_taller_spine.rst``
   * - 35
     - ``8591cac``
     - ``grf``
     - trial repair and global route on the placed bank's views
     - -336.4
     - -486,543
     - -13.0
     - 5,723
     - not run
     - 13,876 (cells)
     - ``r21_bank_signoff_and_taller_spine.rst``
   * - 35
     - ``b91f658``
     - ``grf``
     - global route of the trial's tree database, M7 at no adjustment, no repair
     - not timed
     - not timed
     - not timed
     - 619
     - not run
     - 13,335 (cells)
     - ``r21_bank_signoff_and_taller_spine.rst``
   * - 36
     - ``8591cac``
     - ``grf``
     - placement through make on the final bank's views
     - -351.0
     - -455,814
     - -427.5 (before the tree)
     - 3,931 (placement's estimate)
     - not run
     - 12,829 (cells)
     - ``r21_bank_signoff_and_taller_spine.rst``
   * - 37
     - ``1d998bc``
     - ``grf``
     - placement through make on the final bank's views
     - -351.0
     - -455,814
     - -427.5 (before the tree)
     - not run
     - not run
     - 12,829 (cells)
     - ``r22_top_through_make.rst``
   * - 37
     - ``547a198``
     - ``grf``
     - clock tree with delay stages from the bank's view, hold repair
     - -437.1
     - -583,814
     - +5.4
     - not run
     - not run
     - 13,042 (cells)
     - ``r22_top_through_make.rst``
   * - 37
     - ``547a198``
     - ``grf``
     - global route after repair
     - -321.6
     - -449,891
     - -28.3
     - 646
     - not run
     - 13,432 (cells)
     - ``r22_top_through_make.rst``
   * - 37
     - ``547a198``
     - ``grf``
     - detailed route, sixteen rounds
     - not timed
     - not timed
     - not timed
     - not applicable
     - 274 router violations
     - not recorded
     - ``r22_top_through_make.rst``
   * - 37
     - ``547a198``
     - ``grf``
     - routed and extracted, before the ECO repair (flow constraints)
     - -294.4
     - -372,522
     - -19.4
     - not applicable
     - 274 router violations
     - 13,432 (cells)
     - ``r22_top_through_make.rst``
   * - 38
     - ``a782815``
     - ``grf_bank``
     - rebuilt from RTL on a new machine, final layout (figures of run 34)
     - +0.6
     - 0
     - +7.5
     - 0
     - 0
     - 6,512.9 (cells)
     - ``r23_port_repairs_and_shift_clocks.rst``
   * - 38
     - ``01f0a6b``
     - ``grf_bank``
     - sign-off with the shift mode timing the flops behind the clock gates, SIGNOFF PASS with 28 checks
     - +0.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,512.9 (cells)
     - ``r23_port_repairs_and_shift_clocks.rst``
   * - 39
     - ``01f0a6b``
     - ``grf``
     - placement of the repaired RTL on run 38's bank views, eight threads
     - -303.4
     - -513,980
     - -164.8 (before the tree)
     - not run
     - not run
     - 13,048.9 (cells)
     - ``r23_port_repairs_and_shift_clocks.rst``
   * - 39
     - ``01f0a6b``
     - ``grf``
     - clock tree after repair
     - -337.5
     - -605,140
     - -2.8
     - not run
     - not run
     - 401 hold cells
     - ``r23_port_repairs_and_shift_clocks.rst``
   * - 39
     - ``01f0a6b``
     - ``grf``
     - global route after repair
     - -286.3
     - -417,463
     - -4.7
     - 528
     - not run
     - 13,698.6 (cells)
     - ``r23_port_repairs_and_shift_clocks.rst``
   * - 40
     - ``01f0a6b``
     - ``grf``
     - detailed route of run 39's global route, twelve threads, routed and extracted (flow constraints)
     - -256.0
     - -345,657
     - -4.9
     - 528 (global route)
     - 0
     - 13,698.6 (cells)
     - ``r24_top_routed_and_signed.rst``
   * - 40
     - ``01f0a6b``
     - ``grf``
     - routed ECO (2,783 cells, 6,450 nets routed again), then the final stage; left out of the chain
     - -613.5
     - -453,592
     - +4.3
     - not run
     - 0
     - not read
     - ``r24_top_routed_and_signed.rst``
   * - 40
     - ``bb2e9f8``
     - ``grf``
     - final stage on the routed database
     - -256.0
     - -345,657
     - -4.9
     - not run
     - 0
     - 13,698.6 (cells)
     - ``r24_top_routed_and_signed.rst``
   * - 40
     - ``bb2e9f8``
     - ``grf``
     - sign-off, SIGNOFF FAIL (ir, and four checks on stale pending rows; open: slack, electrical, size)
     - -257.4
     - -335,600
     - -5.1
     - not run
     - 0
     - 13,612.4 (cells)
     - ``r24_top_routed_and_signed.rst``
   * - 40
     - ``0daabcc``
     - ``grf``
     - routed ECO, hold only (2 hold buffers, 20 nets routed again), before repair
     - -256.0
     - -345,657
     - -4.9
     - 0 (incremental)
     - 0
     - not read
     - ``r24_top_routed_and_signed.rst``
   * - 40
     - ``93a748a``
     - ``grf``
     - final stage on the hold-only ECO
     - -256.0
     - -345,404
     - +4.3
     - not run
     - 0
     - not read
     - ``r24_top_routed_and_signed.rst``
   * - 40
     - ``93a748a``
     - ``grf``
     - sign-off, SIGNOFF OPEN (open: size, ir, slack, electrical)
     - -257.4
     - -335,300
     - +4.1
     - not run
     - 0
     - 13,613 (cells)
     - ``r24_top_routed_and_signed.rst``
