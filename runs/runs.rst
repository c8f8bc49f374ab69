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
