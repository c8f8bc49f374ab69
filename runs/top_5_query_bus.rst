Top runs 14 to 20: one query bus, pipelined broadcasts and the first routed top
==============================================================================

Run 13 (``top_4_routing_budget.rst``) showed that the west strip cannot carry
one row's fill and query traffic at once. Runs 14 to 20 moved the query bus
to the middle channel and took the top through the clock tree, routing and
GDS for the first time. Every run used 6 or 8 threads on the slice of the
same day (``slice_6_inputs.rst``).

One query bus in the middle channel
-----------------------------------

Both rows now take their beats from one bus that runs along the middle
channel, and the slices have their query pins on the inner edge (design
review L-1). The west strip's cut between the two rows' inputs then carries
one row's fill. The route budget of run 14's placement shows the effect::

  strip    layer   usable   mean   overflow beyond usable
  west     all       572     556     17303     (run 13: 624 mean)
  middle   all       548     342        18
  north    all       548     154       317     (run 13: 324 mean)
  south    all       551     121       438     (run 13: 296 mean)

The bus is a chain with one register in each gap between slice columns, so
that no hop is longer than a slice. Column ``c`` sees a beat ``c`` cycles
late, which never delays a complete query (doc/plan.rst, Data flow).

Timing after placement and repair
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS placed (ps)
     - WNS repaired (ps)
     - worst paths after repair
   * - 14
     - one bus, one register beside the west pins
     - -1464.4
     - -638.1
     - centre adder spread over the die, query bus to slices 0 and 4
   * - 15
     - centre adder in its own region, port buffers in their units' regions
     - -588.5
     - -852.7
     - scan ports in functional mode, reset into the egress
   * - 16
     - query stage a column, top wires estimated on M5
     - not kept
     - -545.3
     - grant into the egress, descriptor into the table
   * - 17
     - descriptor and result-order stages, scan chains reordered, softmax
       in the central gap
     - -522.7
     - -669.7
     - softmax stages (-451), ingress to the arbiter (-544)
   * - 18
     - softmax left to the placer
     - -620.5
     - -652.6
     - as run 16 without the grant and descriptor paths
   * - 19
     - query stages in the middle channel
     - -1029.8
     - -585.6
     - scan ports, query bus into slice 3, softmax operand

The detailed placer refused run 15 at first (DPL-0036, 1,031 sites short),
because the new regions overlapped the score columns' regions. Kept apart,
the regions placed. Keeping the softmax in the central gap (run 17) stretched
each of its FP32 stages over half the die's height and was dropped.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - latency at SS (ps)
     - skew (ps)
   * - 16
     - stock buffers, no skew limit
     - 387 to 1,375
     - 988
   * - 18
     - ``BUFx24`` root, ``BUFx8`` to ``BUFx16f``, limit 50 ps
     - 424 to 1,585
     - 1,160
   * - 19
     - as run 18, query stages in the middle channel
     - 411 to 972
     - 560
   * - 21
     - as run 19, on the signed-off slice
     - 378 to 948
     - 570

The tree builder reports that its limit holds, but the registers of the
ingress behind their clock gates are clocked up to a nanosecond after the
slices' clock pins. Their gated subtrees span up to 160 um of the west strip,
and the softmax and arbiter registers spread over half the die (x 165 to 490
um and 15 to 268 um), so no tree built from one root reaches them all within
a skew that timing allows. After the tree, run 19 missed setup by 763 ps and
hold by 35 ps after repair.

Routing
-------

Run 19's global route overflowed by 208,474 tracks. The query stages, placed
in the gaps in run 18, crowded the gaps' crossings with the middle channel,
and in run 19 the softmax and arbiter cells took their place there::

  count of overflowing gcells by 50 um square (x, y)
  3585 300,100     central gap under the middle channel
  3138 150,100     gap 1 under the middle channel
  1895   0,150     west strip, middle

First routed top
----------------

Runs 20 and 21 leave the routes unrepaired and route with the overflow, so
that the top reaches GDS and its first whole sign-off. Run 21 is run 20 on
the slice views of slice run 14, which signs off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - WNS after placement repair (ps)
     - -585.6
     - -525.4
   * - WNS / hold after the tree and repair, SS (ps)
     - -762.9 / -20.1
     - -619.3 / -187.4
   * - WNS / hold at global route, SS (ps)
     - -1374.8 / -236.7
     - -1000.9 / -338.7
   * - global route overflow (tracks)
     - 228,474
     - 192,496
   * - router violations after detailed route
     - 274,791
     - 235,214

The routed layout has faults that extraction refuses (RCX-0577, 22,933 in
run 20), so the flow's final stage writes the DEF, netlist and GDS without
timing them.

Sign-off of run 20
------------------

The whole run took 21 minutes and ended ``SIGNOFF FAIL``. Lock, size,
design, bench, coverage (lines and branches over 90%) and mutants (26 of 30,
control 16 of 20) passed. Sign-off's own extraction wrote a SPEF that its
timer could not read (STA-1670, a syntax error at line 3,334,954), so every
timing, clock, electrical, power and drop check ended in error. LVS and DRC
found the four mirrored slices one slice height below their places in the
GDS::

  fail gds/cells: 8 cells differ between the GDS and the database: u_slice_4 (kvb_slice) is not at its place in the GDS, ...
  fail opens: 2015 of 75088 signal nets open: scan_en (rebuffer2/A on M1 at 324.945 260.415 um does not reach port scan_en), ...

The DEF reader of the GDS merge placed a flipped instance at its DEF location
without the flip's offset. The merge now sets every flipped or rotated block
instance from the DEF, and the slice's own GDS did not change. Sign-off also
listed the register port's constant OKAY responses and the reserved
descriptor bits, which are now allowed with their reasons, and the slices'
scan inputs, which scan insertion rewires.

Sign-off of run 21
------------------

The whole run took 46 minutes with 10 jobs, most of it in DRC on 621 of the
die's 3,102 windows, and ended::

  SIGNOFF FAIL kvb_top (not signed off): 7 passed; failed: gatesim, structure, crossings, placement, macros, grid, antenna, sdc, constrained, exceptions, levels; open: equiv, rtl, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical

Gate-level simulation, structure, crossings, placement, macros, grid and
antenna now pass, and failed only on pending rows of run 20 under which
nothing failed. The slices stand at their places, and LVS now traces the
layout: 932 shorts and 1,899 open nets, from the unclosed route. The SPEF
is still unreadable, so every timing check ends in error as before::

  fail shorts: 932 shorts: VDD to VSS to _00014_ to _00015_, axil_rdata[17] to clknet_leaf_6_reg_clk, ...
  fail opens: 1899 of 75090 nets open: scan_en (rebuffer2/A on M1 at 324.954 260.478 um does not reach port scan_en), ...

An entry that named the slices' scan inputs as rewired is not accepted,
because ``[[inserted]]`` takes only the top's ports, so those 32 pins stay
open as a fault of the command's configuration ('tool:' row in the pending
list), with the scan shift simulation through every chain standing in. The
levels check failed because the slice's GDS had been written again, with a
new date, after its own run. The GDS merge now writes no date, and the slice
was signed off again on that GDS.

Project checks
--------------

The project's own checks ran on the layouts of slice run 14 and top run 20::

  release:   fakeram_256x64             32
  release:   fakeregfile_64x64          24
  release: PASS
  check-vt: PASS kvb_top SLVT 0.00% of 69131 cells (limit 32%)
  check-reset-x: PASS 0 of 2600 control output samples unknown after reset
  scan-shift: PASS kvb_slice 4 of 4 chains shift, longest 1750 flops (2 s)
  scan-shift: PASS kvb_top 5 of 5 chains shift, longest 16825 flops (8 s)
  check_floorplan: 37 passed, 0 failed
  flat-timing: FAIL top parasitics build/signoff/kvb_top/parasitics/slow.spef not found

Not checked
-----------

No timing of the routed top exists, so flat timing across the hierarchy
(``make flat-timing``) cannot run and fails for want of the top's SPEF.
The top's power and drop were not measured.
