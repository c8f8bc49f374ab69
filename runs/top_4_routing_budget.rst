Top runs 7 to 13: routing capacity against demand
=================================================

Runs 7 to 12 placed one frozen top netlist (36,673 cells, synthesized after
the ingress and reset changes of the same morning) on the placed slice of
slice run 6, so that each floorplan change was judged at global route
against the same logic. Run 13 is the flow as committed, on the top RTL that
registers each fill beat beside the west pins (37,927 cells). Every run used
6 threads, and ``make BLOCK=kvb_top congestion`` gave the figures below
(``reports/route_budget.rpt`` and ``reports/route_usage.rpt``).

Capacity of the strips
----------------------

The router works on 0.57 um gcells. A channel 11.9 um wide holds the tracks
below in its through direction. "Supply" is the share of them that rails,
straps and via stacks block, counted by the gcells they touch as the router
counts them, and "usable" is what is left after the router's layer
adjustment. Over the slices only M7 is left, and nothing horizontal.

.. list-table::
   :header-rows: 1

   * - strip
     - layer
     - tracks
     - supply
     - usable at 0.25
     - usable (run 13)
   * - north, middle, south
     - M2 / M4 / M6
     - 308 / 248 / 186
     - 39 / 0 / 24
     - 201 / 186 / 121 (508)
     - 201 / 210 / 137 (548)
   * - west, east, gaps
     - M3 / M5 / M7
     - 331 / 248 / 186
     - 17 / 17 / 20
     - 235 / 173 / 124 (532)
     - 235 / 196 / 141 (572)
   * - over one slice
     - M7
     - 2,344
     - 280
     - 1,548
     - 1,754

The router cannot use M7 over the slices for the west strip's traffic. To
reach M7 over slice 3 or 7 a wire must first run east, and no horizontal
layer crosses a slice edge, so the only way is through the middle channel or
an outer strip and back. Cell pins in the channels take no capacity in the
router's model, which is why M2 and M3 keep the full 0.25 adjustment.

Cause
-----

In run 7 (the committed flow) the ingress and egress registers stood in the
outer strips and at the four corners of the die, far from their pins::

  Total          8629347       3732102           43.25%            92 / 18 / 506065
  Tightest area (644.1, 314.6) (646.4, 316.9) um: 2507% of what detailed routing can fill; 13.9% of the die is above 100%.

The scan swap replaces every flop by a new instance, and a new instance
belongs to no placement group. All 10,200 top flops had therefore left their
regions (2,186 of the ingress, 2,186 of the egress, 208 of the registers and
75 or 150 of each score column), and the placer pulled them toward the
softmax and arbiter cells in the outer strips. The floorplan check now
checks every unit's cells against its region, and it failed on run 7::

  FAIL top region of u_egress: 2147 cells inside, 2186 outside
  FAIL top region of u_ingress: 1865 cells inside, 2186 outside

Fixes
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - die over 100%
     - west / north / south overflow beyond usable
     - WNS / TNS placed (ps)
     - WNS / TNS repaired (ps)
   * - 7
     - committed flow
     - 506,065
     - 13.9%
     - 49,784 / 42,687 / 85,398
     - -4230.7 / -286,213
     - -694.2 / -123,009
   * - 8
     - swapped flops kept in their groups
     - 131,489
     - 6.8%
     - 58,760 / 463 / 3,803
     - -1156.0 / -93,262
     - -703.4 / -84,310
   * - 9
     - and stream pins in the band between the load-chain inputs
     - 124,566
     - 6.5%
     - 59,417 / 1,308 / 1,725
     - -947.9 / -127,817
     - -540.0 / -36,073
   * - 10
     - and no M5 or M6 straps in the channels, rails joined to M7
     - 135,891
     - 6.0%
     - 61,863 / 647 / 1,549
     - -1031.1 / -75,478
     - -268.2 / -74,110
   * - 11
     - and the ingress also in the west 60 um of the three strips
     - 228,885
     - 12.3%
     - not taken
     - -820.5 / -409,731
     - -222.2 / -13,303
   * - 12
     - run 9 placement, adjustment 0.15 on M4 to M7
     - 97,064
     - 6.3%
     - 40,449 / 607 / 658
     - as run 9
     - as run 9
   * - 13
     - committed flow (runs 8, 9 and 12), later RTL
     - 105,967
     - 6.8%
     - 40,243 / 717 / 881
     - -1030.1 / -144,313
     - -282.9 / -33,864

Keeping the flops in their groups (run 8) cleared the corners and the outer
strips. The north and south strips now carry 324 and 296 wires on average
against 548 usable tracks, and the middle channel, the east strip and the
column gaps are clear.

The stream pins used to be spread over the whole west edge in port order, so
the query pins sat low and the fill pins high. In run 9 they are interleaved
between the load-chain inputs of slices 3 and 7 (91 to 238 um), and the
result pins stand in the same band on the east edge beside the result-chain
ends. That took 5% off the overflow and about 200 ps off the placed WNS.

Taking the M5 and M6 straps out of the channels (run 10) freed 15 M6 tracks
in each horizontal strip, but the stacked vias from the rails to the
0.544 um M7 straps block 32 M3 and 24 M5 tracks in each vertical strip
against 17 and 17 before, so the west strip lost 16 usable tracks. The grid
was kept as it was. Extending the ingress region into the strips beside the
west corner (run 11) let it spread its logic into the middle channel and
nearly doubled the overflow, so it was dropped. The adjustment of run 12 adds
no tracks: it stops counting the supply shapes twice on the upper layers,
and detailed routing must confirm it.

What remains is the west strip. In run 13 it carries 624 wires on average
and 747 at its peak against 572 usable tracks, and nearly all the overflow
sits in it and where the router pushes its wires over the edges of slices 3
and 7::

  west     M3        235     278     333     27643
  west     M5        196     202     243      7388
  west     M7        141     144     171      5212

Why the floorplan cannot clear the west strip
---------------------------------------------

Every fill bit and every query bit feeds both rows. Each row needs 256 fill
wires and 11 control wires into the west edge of its slice 3 or 7, and 264
query wires to its outer strip. Wherever the pins and registers stand, a cut
across the west strip between the two rows' inputs is crossed by at least one
row's traffic, 531 wires, against 572 usable tracks. The ingress's own logic
(4,400 cells in the strip) needs about 90 more on average, which is what the
router measures. The nets across the cuts of run 13 confirm it (165 um is the
middle of the band)::

  y 244 west       total                       416
  y 165 west       total                       693
  y 85 west        total                       609

The query chain
---------------

Carrying each row's query beats through the slices as a third pass-through
chain, west in and east out with one register stage per slice, has these
effects, from the figures of run 13 and of the slice's own global route:

* The north and south strips lose their 264-wire query bus. Their mean
  demand falls from 324 and 296 to about 60 and 35 wires of 548, and each
  vertical cut through a slice column loses 225 to 310 nets (the bus and its
  repair buffers).
* The query beat for slice j reaches it after j + 1 hops in its row. The last
  beat of a query is for slice 7, which is first in the south chain, so the
  query-last latency does not change. The north query bus path that now
  misses by 871 ps at placement becomes a chain hop.
* Each slice edge carries 788 chain pins instead of 524, of about 1,000 pin
  places on M6. Inside the slice, 264 more wires cross 150 um on M6. The
  slice's global route measures 132,553 of 342,958 M6 resources used, and
  the chain adds about 69,500, so M6 rises from 39% to 59%.
* The west strip does not change, because both rows still take every query
  bit there.

To clear the west strip, one row's traffic across the middle of the west
strip must shrink. The smallest change found is to send the far row's query
beats at half width (128 bits, two cycles a beat, with a buffer of two
beats). Because the far row takes beats 0 to 3 of a query, which arrive
first, the last beat is delayed by about one cycle in the query-last case.
The cut then carries about 400 wires plus the ingress's own, about 490
against 572 usable tracks. With the query-last latency close to the 104-cycle bound,
this needs the architecture review and a latency run before it is taken.

Timing
------

The placed top of run 13 still misses at placement by paths that cross the
die in one cycle (``u_ingress.desc_data[10]`` to ``u_slice_0``, -1030.1 ps,
and the north query bus to ``u_slice_0``, -870.7 ps). After repair the worst
path runs from the partial score of ``u_slice_7`` into the FP32 adder of
``u_column_3`` (-282.9 ps).

.. image:: images/top_13_placement.png

.. image:: images/top_13_congestion.png

The congestion map of run 7, for comparison:

.. image:: images/top_7_congestion.png

Not checked
-----------

Detailed routing was not run, so the adjustments of run 12 rest on global
route alone. The drop of the grid was not measured for run 10, because that
grid was not kept. Runs 7 to 12 used a netlist that was not committed as a
whole, and their frozen netlist and slice views stand outside the flow's
build folders. Placement changes from run to run move the overflow by about
10%, so only the changes in the table above that exceed that were taken.
Before run 13, the same two changes were tried on the earlier netlist of
run 6 through make: 442,619 tracks with the flow as committed, and 510,866
with the pin band alone, because the stray flops still sat in the corners.
