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

Run 20 leaves the routes unrepaired and routes with the overflow, so that
the top reaches GDS and its first whole sign-off.
