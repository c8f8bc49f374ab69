Top runs 22 to 41: the centre partition, the channels and the clock tree
========================================================================

Runs 22 to 41 took the top from the layout of run 21 (``top_5_query_bus.rst``),
which missed setup by 525 ps after placement and overflowed by 192,496
tracks, to the centre partition of design-review finding L-3 and a placement
that meets timing. All runs used 8 threads. Congestion after placement is the
flow's ``congestion`` target on ``5_detail`` (global route of the placed
design, before the clock tree); "GR" is the flow's own global route stage
after the tree and its repair. Strip figures are tracks of overflow summed
along each strip (``reports/route_usage.rpt``).

The centre
----------

The softmax, the table and arbiter, the descriptor stage, the column sum
stages, the result order stage and the central query stage moved into
``kvb_centre`` (36 x 317.9 um, 20,054 cells at synthesis), which stands
between the middle slice columns and spans both rows and the middle channel.
The load and result chains of both rows cross it on M6 at the slice pins' own
heights. The slice became 144 x 153 um so that the top stays at 2:1 (683.4 x
341.7 um). The top's own netlist fell to 19,737 cells.

Placement and congestion
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS after placement and repair (ps)
     - overflow, total
     - west strip
     - middle channel
   * - 22
     - centre with chain feedthroughs
     - -118.2 (an output inverter 150 um from the egress; the score columns' FP32 adders -71)
     - 68,009
     - 11,743
     - 5,861
   * - 23
     - SLVT for repair, glue cells join their unit, query pins in the middle of the band
     - +37.7
     - 69,379
     - 12,514
     - 7,365
   * - 24
     - ingress within 20 um of its band
     - +54.1
     - 68,763
     - 10,360
     - 10,228
   * - 25
     - centre's descriptor, event, answer, register and result-order ports and scan pins on its south edge
     - +81.0
     - 41,399
     - 12,952
     - 2,348
   * - 26
     - fill bits j and j + 256 side by side, descriptor pins at the foot of the band
     - +96.8
     - 21,247
     - 1,752
     - 2,860
   * - 27
     - ties of partition pins moved beside them after the last repair
     - +56.8
     - 16,056
     - 171
     - 2,961
   * - 29
     - wide top registers gated in groups of 32 bits (RTL)
     - +62.4
     - 14,242
     - 63
     - 3,148

The west strip had carried all 512 fill bits up and down its length: the
port register and both rows' load registers of one bit stood apart, so the
strip's vertical tracks were used to 517 of 572 on average. With the pair of
fill pins that one load bit reads side by side and the ingress kept around
them, only the rows' load-chain wires leave the band. The middle channel had
carried the descriptors, events and answers between the ingress and the
centre beside the query bus; they now run along the empty south strip. An
inverter between an egress register and its port, left at the top level by
synthesis, had been placed in gap 3 and cost its output 118 ps; glue cells
now join the unit whose cells they alone connect.

The clock tree
--------------

Every register of the top is clocked as late as those inside the partitions,
whose views carry their own insertion delay (about 340 to 410 ps at SS), so
the top's tree is some 780 ps deep. Run 27's tree spread the top's registers
from 385 to 854 ps: the wide registers' single clock gates stood at leaves
with a tree of their own behind them, 330 ps late (design-review L-4).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 28
     - skew limit 50 to 100 ps (the tree builder kept 83 ps back and called 50 too small)
     - latency 442 to 909 ps, no gain; kept
   * - 29
     - one clock gate for each 32 bits of a wide register (RTL)
     - latency 407 to 839 ps; setup into the centre -219 ps at GR
   * - 30
     - gates of late registers moved up their branch after the tree
     - stream input hold -185 to -120 ps before repair; setup into the centre -6 ps before repair
   * - 31
     - reg_clk delayed by a chain of 20 buffers; repair on the global routes
     - reg_clk registers at 776 ps against 765 ps of core_clk in kvb_regs; repair on the routes added 7,980 hold buffers and the second global route overflowed by 192,093: repair on the routes is off again
   * - 32
     - leaf clusters of at most 16 sinks and 25 um
     - skew 219 ps, worse; not kept
   * - 34
     - port registers' gates moved 110 ps before the mean arrival
     - the far branch points' wires made them later (input hold -187 ps); not kept
   * - 35
     - the kit's hold buffers freed for the top's repair
     - hold buffers after the tree 8,253 to 2,575; GR overflow 27,647, setup -223.4 ps, hold -97.3 ps at FF

Hold at the stream inputs is the tree's depth itself: the ports' budgets
count from the register nearest the mean arrival, without credit for the
clock path that this register shares with the capturing one, so the 5%
derates take about 40 ps from each side of every input's hold check.

Run 36 repaired the global routes with the hold buffers freed: 7,527 more
hold buffers overflowed the second global route by 147,317 tracks. Run 37
routed run 35's global routes in detail and was stopped at the seventh
iteration with 39,031 violations, falling slowly. Two more tries at run 40
did not help and were not kept: freeing the hold buffers for hold repair
alone (they had also served repair as plain buffers, 2,085 of them) took
4,776 hold cells instead of 2,575, and keeping the egress around its pins'
band left its 1,501 hold cells as they were; global route overflowed by
35,203. Neither did a non-default rule on the clock's root nets only
(30,228).

Routing and sign-off
--------------------

Run 41 is run 35's placement with the reg_clk delay chain kept behind the
port's own net (in runs 38 and 39 the chain left a net named after the port
beside it, which a Verilog netlist cannot hold, and sign-off read an
undriven chain). The detailed route rests with 23,718 violations after two
starts in a row, and the flow's final stage writes the DEF, netlist and GDS
without timing them, because extraction refuses the layout (RCX-0577).

.. list-table::
   :header-rows: 1

   * - figure
     - top run 21
     - top run 41
   * - overflow after placement
     - 94,122 (with the centre, before feedthroughs)
     - 9,633
   * - WNS after placement and repair
     - -525.4 ps
     - -29.4 ps (+62.4 ps in run 29, before the hold buffers were freed)
   * - overflow at global route
     - 192,496
     - 27,647
   * - router violations
     - 235,214
     - 23,718
   * - open nets in sign-off
     - 2,015 of 75,088
     - 2 of 38,638
   * - LVS shorts
     - 932
     - 352

The whole sign-off of run 41 took 95 minutes, most of it the DRC deck on 483
windows, and ended::

  SIGNOFF FAIL kvb_top (not signed off): 13 passed; failed: mutants, record; open: equiv, rtl, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

Lock, size, structure, design, bench, coverage, gatesim, crossings,
placement, grid and macros passed. Sign-off's SPEF of the top again could not
be read by its timer, so no timing, power or drop was measured::

  error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 2529871, syntax error

The mutation check caught 25 of 30 mutants (83.3%, at least 85%); the
survivors lay in the softmax's max buffer, the ingress's fill cases, a query
stage's clock gate, the accumulator buffer's read enable and a rounding bit
of the block sum. Directed bench cases since then (a buffered running max
between -4 and -2, a block sum that rounds up only through its sticky bit,
a request that waits for an output credit with a fill pending) catch three
of them, and the top's check alone now catches 28 of 30. Equivalence still counts the partitions' rewired scan
inputs as changed macro inputs (36, the centre's four included), which is
the sign-off command's own limit (``[[inserted]]`` names top ports only).
