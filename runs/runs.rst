kvb layout runs
===============

Each row is a run that decided something, with its record beside it. WNS and
TNS are setup figures at SS (0.63 V, 100 C) with scan flops, clock gates, OCV
derates and uncertainty in, from parasitics estimated on the placement and
ideal clocks. "Placed" is after global placement and scan stitching
(``4_scan_stitch``), "repaired" after legalization and repair
(``5_detail``). Hold, overflow and DRC are given only where they were measured.
Area is the utilization that ``scripts/check_floorplan.py`` reports (cells,
taps and macros over the core) for the slice, and the top's own standard cell
area. The RTL changed between most runs, so the cell count of each netlist is
given.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - cells (synthesis)
     - stage reached
     - WNS / TNS placed (ps)
     - WNS / TNS repaired (ps)
     - hold
     - overflow (tracks)
     - DRC
     - area
   * - slice 1
     - ``slice_1_sizing.rst``
     - 53,417
     - 5_detail
     - -139.7 / -5,052
     - -55.4 / -192
     - not run
     - not run
     - not routed
     - 39.1% of 171 x 168 um
   * - slice 2
     - ``slice_2_outline.rst``
     - 54,224
     - 5_detail
     - -57.5 / -1,024
     - 50.1 / 0
     - not run
     - not run
     - not routed
     - 51.3% of 150 x 147 um
   * - slice 3
     - ``slice_3_end_unit.rst``
     - 47,928
     - 5_detail
     - -62.6 / -1,203
     - 60.1 / 0
     - not run
     - not run
     - not routed
     - 47.8%
   * - slice 5
     - ``slice_3_end_unit.rst``
     - 48,023
     - 5_detail
     - -159.9 / -1,113
     - -57.9 / -106
     - not run
     - not run
     - not routed
     - 47.0%
   * - slice 6
     - ``slice_4_current_rtl.rst``
     - 48,105
     - 5_detail
     - -183.8 / -2,968
     - -78.6 / -155
     - not run
     - 51
     - not routed
     - 47.8%
   * - top 1
     - ``top_1_unit_regions.rst``
     - 46,665
     - 4_scan_stitch
     - -1233.8 / -1,768,647
     - detailed placement failed
     - not run
     - not run
     - not routed
     - 7,300 um2 synthesized
   * - top 2
     - ``top_2_centre_free.rst``
     - 46,665
     - 5_detail
     - -1271.6 / -512,126
     - -829.2 / -165,036
     - not run
     - not run
     - not routed
     - 7,300 um2 synthesized
   * - top 3
     - ``top_3_congestion.rst``
     - 38,509
     - global route
     - -1956.7 / -382,474
     - -324.4 / -58,718
     - not run
     - 478,912
     - not routed
     - not measured
   * - top 5
     - ``top_3_congestion.rst``
     - 38,065
     - global route
     - -1237.9 / -120,872
     - -697.8 / -37,112
     - not run
     - 468,102
     - not routed
     - 7,545 um2 placed
   * - top 6
     - ``top_3_congestion.rst``
     - 38,065
     - 5_detail
     - -739.5 / -114,763
     - -712.3 / -40,571
     - not run
     - not run
     - not routed
     - 8,454 um2 repaired
   * - top 7
     - ``top_4_routing_budget.rst``
     - 36,673
     - global route
     - -4230.7 / -286,213
     - -694.2 / -123,009
     - not run
     - 506,065
     - not routed
     - not measured
   * - top 8
     - ``top_4_routing_budget.rst``
     - 36,673
     - global route
     - -1156.0 / -93,262
     - -703.4 / -84,310
     - not run
     - 131,489
     - not routed
     - not measured
   * - top 9
     - ``top_4_routing_budget.rst``
     - 36,673
     - global route
     - -947.9 / -127,817
     - -540.0 / -36,073
     - not run
     - 124,566
     - not routed
     - not measured
   * - top 10
     - ``top_4_routing_budget.rst``
     - 36,673
     - global route
     - -1031.1 / -75,478
     - -268.2 / -74,110
     - not run
     - 135,891
     - not routed
     - not measured
   * - top 11
     - ``top_4_routing_budget.rst``
     - 36,673
     - global route
     - -820.5 / -409,731
     - -222.2 / -13,303
     - not run
     - 228,885
     - not routed
     - not measured
   * - top 12
     - ``top_4_routing_budget.rst``
     - 36,673
     - global route
     - as top 9
     - as top 9
     - not run
     - 97,064
     - not routed
     - not measured
   * - top 13
     - ``top_4_routing_budget.rst``
     - 37,927
     - global route
     - -1030.1 / -144,313
     - -282.9 / -33,864
     - not run
     - 105,967
     - not routed
     - not measured
   * - slice 7
     - ``slice_5_signoff.rst``
     - 48,105
     - 10_final, sign-off
     - -134.9 / -1,572
     - -288.4 after the tree (SS, estimated)
     - -6.1 ps at SS (sign-off)
     - 0
     - 0 router, 0 DRC
     - 49.6%
   * - slice 8
     - ``slice_6_inputs.rst``
     - 48,135
     - 8_global_route
     - not kept
     - -220.9 after the tree (SS, estimated)
     - -33.5 ps at SS (estimated)
     - 4 to 8
     - not routed
     - not measured
   * - slice 13
     - ``slice_6_inputs.rst``
     - 48,413
     - 10_final, sign-off
     - +41.2 / 0
     - -0.1 routed (SS, extracted)
     - +8.3 ps at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 50.8%
   * - slice 14
     - ``slice_6_inputs.rst``
     - 48,413
     - 10_final, SIGNOFF PASS
     - +41.5 / 0 (5_detail)
     - +1.7 routed (SS, sign-off)
     - +3.8 ps at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 50.4%
   * - top 14
     - ``top_5_query_bus.rst``
     - 38,118
     - 5_detail
     - -1464.4 / -133,619
     - -638.1 / -84,703
     - not run
     - not run
     - not routed
     - not measured
   * - top 19
     - ``top_5_query_bus.rst``
     - 39,157
     - 8_global_route
     - -1029.8 / -53,913
     - -585.6 / -31,727; -762.9 after the tree
     - -34.5 ps at FF after the tree (estimated)
     - 208,474
     - not routed
     - not measured
   * - top 20
     - ``top_5_query_bus.rst``
     - 39,157
     - 9_route
     - as top 19
     - -1374.8 at global route, unrepaired
     - -246.6 ps at FF at global route
     - 228,474
     - 274,791 router violations
     - not measured
   * - top 21
     - ``top_5_query_bus.rst``
     - 39,157
     - 10_final, sign-off
     - -1198.9 / -69,697
     - -525.4 / -27,703; -619.3 after the tree
     - -187.4 ps at SS after the tree (estimated)
     - 192,496
     - 235,214 router violations
     - not measured
   * - slice 15
     - ``top_6_centre.rst``
     - 48,413
     - 10_final, sign-off
     - -7.7 / -7.7
     - 45.9 / 0
     - +4.3 ps at FF in sign-off
     - none
     - routing clean in sign-off
     - 48.8% of 144 x 153 um
   * - centre 2
     - ``centre_1_partition.rst``
     - 20,269
     - 10_final
     - -165.1 / -2,101
     - -28.3 / -343
     - +4.6 ps at FF
     - none
     - none
     - not measured
   * - centre 4
     - ``centre_1_partition.rst``
     - 20,269
     - 10_final
     - 42.3 / 0
     - 42.8 / 0
     - +4.3 ps at FF
     - none
     - none
     - not measured
   * - centre 7
     - ``centre_1_partition.rst``
     - 20,054
     - 10_final, sign-off
     - -5.3 / -5
     - 49.8 / 0
     - +7.1 ps at FF in sign-off
     - none
     - routing clean in sign-off
     - cells 4,186 um2 of 11,048 um2
   * - top 22
     - ``top_6_centre.rst``
     - 19,737
     - 5_detail
     - -481.5 / -27,640
     - -118.2 / -1,950
     - not run
     - 68,009
     - not routed
     - not measured
   * - top 26
     - ``top_6_centre.rst``
     - 19,737
     - 5_detail
     - -483.8 / -49,223
     - 96.8 / 0
     - not run
     - 21,247
     - not routed
     - not measured
   * - top 29
     - ``top_6_centre.rst``
     - 19,737
     - 8_global_route
     - -385.6 / -13,155
     - 62.4 / 0; -219 at global route
     - -102 ps at global route
     - 14,242 placed; 39,771 at global route
     - not routed
     - not measured
   * - top 35
     - ``top_6_centre.rst``
     - 19,737
     - 8_global_route
     - -466.1 / -17,343
     - -29.4 / -220; -223.4 at global route
     - -97.3 ps at FF at global route
     - 9,633 placed; 27,647 at global route
     - not routed
     - not measured
   * - top 41
     - ``top_6_centre.rst``
     - 19,737
     - 10_final, sign-off
     - -466.1 / -17,343
     - -29.4 / -220; -223.4 at global route
     - -97.3 ps at FF at global route
     - 27,647
     - 23,718 router violations
     - not measured
   * - slice 16
     - ``slice_8_outline.rst``
     - 48,420
     - 10_final
     - 51.6 / 0
     - 44.8 / 0
     - +5.1 ps at FF (flow)
     - none
     - none (router)
     - 51.8% of 139.4 x 148.4 um
   * - slice 17
     - ``slice_7_clock_insertion.rst``
     - 48,420
     - 10_final, sign-off
     - 51.6 / 0
     - 44.8 / 0
     - +11.4 ps at FF in sign-off
     - none
     - routing clean in sign-off
     - 51.8% of 139.4 x 148.4 um
   * - centre 9
     - ``slice_7_clock_insertion.rst``, design-review A-2
     - 20,301
     - 10_final, sign-off
     - 33.3 / 0
     - 58.3 / 0
     - +7.1 ps at FF (flow)
     - none
     - routing clean in sign-off
     - 36 x 308.7 um
   * - top 44
     - ``top_8_clock_plan.rst``
     - 19,748
     - 8_global_route
     - not recorded
     - not recorded
     - -106.0 ps at FF at global route
     - 25,398 at global route
     - not routed
     - not measured
   * - top 46
     - ``top_8_clock_plan.rst``
     - 19,748
     - 8_global_route
     - -648.0 / -30,227 (scan paths)
     - 48.4 / 0
     - -81.4 ps at FF at global route
     - 21,051 at global route
     - not routed
     - not measured
   * - top 48
     - ``top_8_clock_plan.rst``
     - 19,748
     - 10_final, sign-off
     - -648.0 / -30,227 (scan paths)
     - 48.4 / 0; +27.6 after the tree, -144.5 at global route
     - -44.9 ps at FF at global route
     - 8,569 placed; 18,921 at global route
     - 9,799 router violations
     - not measured
   * - top 49
     - ``top_8_clock_plan.rst``
     - 19,748
     - 8_global_route (repair on routes)
     - as 48
     - -1,100 at global route
     - -119.1 ps at FF
     - 198,837
     - not routed
     - not measured
   * - top 52
     - ``top_8_clock_plan.rst``
     - 19,748
     - 10_final, sign-off, hand-off views
     - as 48
     - +4.9 after the tree, -161.2 at global route
     - -56.2 ps at FF at global route
     - 18,490 at global route
     - 9,091 router violations
     - not measured
   * - top 55
     - ``top_8_clock_plan.rst`` (not kept)
     - 19,748
     - 10_final
     - as 48
     - +0.6 after the tree, -131.6 at global route
     - -56.6 ps at FF at global route
     - 29,777 at global route
     - 24,547 router violations
     - not measured
   * - top 56
     - ``top_10_routing.rst``
     - 19,748
     - 8_global_route
     - not taken
     - -305.2 at global route
     - -103.1 ps at FF at global route; 4,285 cells
     - 15,341 at global route
     - not routed
     - not measured
   * - top 57
     - ``top_10_routing.rst``
     - 19,748
     - 10_final
     - not taken
     - -238.5 at global route
     - -46.7 ps at FF at global route; 3,341 cells
     - 13,463 at global route
     - 1,923 router violations
     - not measured
   * - top 58
     - ``top_10_routing.rst`` (not kept)
     - 19,748
     - 8_global_route
     - not taken
     - -1,475.6 at global route
     - -217.1 ps at FF at global route
     - 246,797 at global route
     - not routed
     - not measured
   * - top 59
     - ``top_10_routing.rst``
     - 19,748
     - 8_global_route
     - not taken
     - -76.4 at global route
     - -40.9 ps at FF at global route; 3,345 cells
     - 7,990 at global route
     - not routed
     - not measured
   * - top 60
     - ``top_10_routing.rst``
     - 19,748
     - 10_final, timing checks
     - not taken
     - +3.7 after the tree, -166.9 at global route
     - -38.8 ps at FF at global route; 3,116 cells
     - 3,289 at global route
     - 478 router violations
     - not measured
   * - top 61
     - ``top_10_routing.rst`` (not kept)
     - 19,748
     - 8_global_route (repair on routes)
     - not taken
     - -2,130.6 at global route
     - -52.8 ps at FF; +4,236 cells
     - 137,536 at global route
     - not routed
     - not measured
   * - top 62
     - ``top_10_routing.rst`` (not kept)
     - 19,748
     - 8_global_route
     - not taken
     - -207.2 at global route
     - -114.1 ps at FF at global route
     - 2,795 at global route
     - not routed
     - not measured
   * - top 63
     - ``top_10_routing.rst``
     - 19,748
     - 10_final, timing checks
     - not taken
     - -193.2 at global route; -448 in sign-off
     - -54.1 ps at FF at global route; 3,559 cells
     - 4,013 at global route
     - 0 router violations
     - not measured
   * - top 64
     - ``top_10_routing.rst``
     - 19,748
     - 10_final after repair of the routes, timing checks
     - not taken
     - +6.7 by the flow's extraction, -447.9 in sign-off
     - +6.3 ps at FF by the flow, -88.7 ps in sign-off; 3,740 cells
     - 4,013 at global route
     - 0 router violations
     - not measured
   * - top 65
     - ``top_10_routing.rst`` (not kept)
     - 19,748
     - 8_global_route
     - not taken
     - -210.2 at global route
     - -32.6 ps at FF at global route; 3,963 cells
     - 4,447 at global route
     - not routed
     - not measured
   * - top 66
     - ``top_10_routing.rst`` (not committed)
     - 19,748
     - 8_global_route
     - not taken
     - -175.6 at global route
     - -39.5 ps at FF at global route; 3,439 cells
     - 3,743 at global route
     - not routed
     - not measured
   * - top 67
     - ``top_11_closure.rst`` (stopped)
     - 19,748
     - 9_route (stopped)
     - not taken
     - -232.2 after the tree, with SLVT cells timed
     - +6.5 ps at FF after the tree
     - not counted (23,985 buffers from the repair of the limits on the routes)
     - not routed
     - not measured
   * - top 68
     - ``top_11_closure.rst``
     - 19,629
     - 10_final, sign-off timing, power, ir and grid checks
     - not taken
     - +4.5 after the tree; -9.2 by the flow's extraction, +0.9 in sign-off
     - -5.1 ps at FF in sign-off (16 endpoints)
     - 1,204 at global route
     - 0 router violations
     - not measured
   * - top 69
     - ``top_11_closure.rst``
     - 19,629
     - 10_final, whole sign-off with ``--record``
     - not taken
     - -0.8 by the flow's extraction, +2.3 in sign-off
     - +0.4 ps at FF in sign-off
     - 1,297 at global route
     - 0 router violations
     - not measured
   * - top 70
     - ``top_11_closure.rst`` (not kept)
     - 19,629
     - 9_eco (stopped)
     - not taken
     - +6.0 after the tree
     - +6.5 ps at FF after the tree
     - 1,320 at global route
     - 64 router violations after the ECO
     - not measured
   * - top 71
     - ``top_11_closure.rst`` (not kept)
     - 19,629
     - 9_eco (stopped)
     - not taken
     - +6.0 after the tree
     - +6.5 ps at FF after the tree
     - 1,320 at global route
     - 8 router violations after the ECO's second round
     - not measured
   * - top 72
     - ``top_11_closure.rst`` (not committed)
     - 19,629
     - 10_final
     - not taken
     - -20.8 by the flow's extraction
     - +3.0 ps at FF by the flow
     - 1,320 at global route
     - 0 router violations
     - not measured
   * - top 73
     - ``top_11_closure.rst`` (not committed)
     - 19,629
     - 9_eco (stopped)
     - not taken
     - +2.5 after the tree
     - +6.5 ps at FF after the tree
     - 1,325 at global route
     - 6 router violations after the ECO's second round
     - not measured
   * - centre 11
     - ``top_11_closure.rst``
     - 20,301
     - 10_final, sign-off with ``--record`` (as run 12)
     - not taken
     - +28.1 in sign-off
     - +8.8 ps at FF in sign-off
     - none (0 at the end of global route)
     - routing clean in sign-off
     - 36 x 308.7 um
   * - top 74
     - ``top_11_closure.rst`` (not committed)
     - 19,629
     - 10_final, sign-off timing checks
     - not taken
     - -1.6 by the flow's extraction, -30.3 in sign-off
     - +6.2 ps at FF by the flow
     - 1,519 at global route
     - 0 router violations
     - not measured

   * - top 75
     - ``top_12_extraction.rst`` (not kept)
     - 19,620
     - 10_final, sign-off timing checks
     - not taken
     - +7.0 by the flow's extraction, -21.5 in sign-off
     - +13.6 ps at FF by the flow
     - 1,161 at global route
     - 0 router violations
     - not measured
   * - top 76
     - ``top_12_extraction.rst`` (not kept)
     - 19,620
     - 10_final
     - not taken
     - -0.3 by OpenROAD's extraction
     - +11.6 ps at FF
     - 1,161 at global route
     - 0 router violations
     - not measured
   * - top 77
     - ``top_12_extraction.rst``
     - 19,620
     - 10_final, sign-off timing checks
     - not taken
     - +0.2 in sign-off
     - +13.2 ps at FF in sign-off
     - 1,161 at global route
     - routing clean in sign-off
     - not measured
   * - top 78
     - ``top_12_extraction.rst`` (not kept)
     - 19,620
     - 10_final
     - not taken
     - -496.2
     - +8.8 ps at FF
     - 1,161 at global route
     - 0 router violations
     - not measured
   * - top 80
     - ``top_12_extraction.rst`` (not kept)
     - 19,620
     - 10_final
     - not taken
     - -224.1 at the ECO stage
     - -5.0 ps at FF
     - not measured
     - 0 router violations
     - not measured
   * - top 81
     - ``top_12_extraction.rst`` (not kept)
     - 19,620
     - 10_final
     - not taken
     - -4.6
     - +11.0 ps at FF
     - 1,161 at global route
     - 0 router violations
     - not measured
   * - top 82
     - ``top_12_extraction.rst``
     - 19,620
     - 10_final, sign-off timing checks
     - not taken
     - +4.1 by the flow (OpenROAD's extraction)
     - +11.3 ps at FF by the flow
     - 1,161 at global route
     - 0 router violations
     - not measured
   * - top 83
     - ``top_13_limit_rounds.rst``
     - 19,620
     - 10_final, sign-off timing and electrical checks
     - not taken
     - +4.3 by the flow at the ECO stage; +4.7 in sign-off
     - +7.9 ps at FF in sign-off
     - 1,161 at global route
     - 0 router violations
     - not measured
   * - top 84
     - ``top_14_clock_window.rst`` (not kept)
     - 18,629
     - 10_final
     - -4,576.6 / -464,398.9
     - +84.1 / 0.0; -506.4 at the final stage
     - +2.2 ps at FF by the flow
     - 5,136 at global route
     - 1,700 router violations left
     - not measured
   * - clock window ECO 2 on top run 83
     - ``top_15_clock_window_eco.rst`` (not kept)
     - 19,620
     - 11_clock_window, sign-off timing checks
     - not taken
     - -99.3 at SS in sign-off (13 ends)
     - met at FF with the 60 ps window, by the flow
     - not measured
     - 0 router violations
     - +57 cells
   * - clock window ECO 3 on top run 83
     - ``top_15_clock_window_eco.rst`` (not kept)
     - 19,620
     - 11_clock_window
     - not taken
     - -222.6 at SS by the flow at sign-off's port budgets
     - +6.0 ps at FF by the flow
     - not measured
     - 0 router violations
     - +166 cells
   * - clock window ECO 4 on top run 83 (release 1.2)
     - ``top_15_clock_window_eco.rst``, ``signoff_run_5.rst``
     - 19,620
     - 11_clock_window, sign-off
     - not taken
     - +4.3 by the flow at sign-off's port budgets
     - +6.2 ps at FF by the flow, window of 60 ps
     - not measured
     - 0 router violations
     - +46 cells
   * - slice functional ECO on slice run 18 (release 1.3)
     - ``functional_eco_1.rst``
     - 48,304 (patched RTL)
     - 11_functional, sign-off
     - not taken
     - +10.0 by the flow; +4.6 in sign-off
     - +11.7 ps at FF by the flow; +11.4 in sign-off
     - not measured
     - 0 router violations
     - +7 cells, -1
   * - centre functional ECO on centre run 12 (release 1.3)
     - ``functional_eco_1.rst``
     - 20,454 (patched RTL)
     - 11_functional, sign-off
     - not taken
     - +26.0 by the flow (+3.1 with the first patch); +27.3 in sign-off
     - +6.8 ps at FF by the flow; +8.8 in sign-off
     - not measured
     - 0 router violations
     - +50 cells
   * - top functional ECO on clock window ECO 4 (release 1.3)
     - ``functional_eco_1.rst``
     - 19,784 (patched RTL)
     - 12_functional, sign-off
     - not taken
     - +4.3 by the flow at sign-off's port budgets; +4.7 in sign-off
     - +6.3 ps at FF by the flow, window of 60 ps; +6.3 in sign-off
     - not measured
     - 0 router violations
     - +4 cells (+50 on release 1.1's top)
