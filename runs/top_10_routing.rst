Top runs 56 to 66: a top that routes
=====================================

Top run 52 (``top_8_clock_plan.rst``) reached GDS over 18,490 tracks of
global-route overflow, and the router rested at 9,091 violations with open
nets, so sign-off's extraction of the top could not be read. Runs 56 to 66
take the flow of that run and remove the causes of its overflow one at a
time, each judged at global route on the same netlist (19,748 cells), then
route the best. Every run used 8 threads; the flow from the floorplan to the
global route took about a minute, and detailed routing 5 to 15 minutes.

The overflow figures are the flow's own count at global route (tracks over
capacity plus marked places). Hold cells are those that the repair after the
clock tree put in; setup and hold are the flow's estimates on the global
routes, before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - hold cells
     - setup at SS / hold at FF at global route (ps)
     - router violations
   * - 52
     - before (run 51's flow, routed)
     - 18,490
     - 3,080
     - -161.2 / -56.2
     - 9,091
   * - 56
     - query stages of gaps 1 and 3 in their gap, 20 um up and down it
     - 15,341
     - 4,285
     - -305.2 / -103.1
     - not routed
   * - 57
     - and strip anchors every 20 um; delay buffers after a tap's first at the median first step
     - 13,463
     - 3,341
     - -238.5 / -46.7
     - 1,923
   * - 58
     - run 57 with the score columns over their slices' whole width less 3 um (not kept)
     - 246,797
     - 3,821
     - -1,475.6 / -217.1
     - not routed
   * - 59
     - run 57 and partition pins of one tie in runs of 16
     - 7,990
     - 3,345
     - -76.4 / -40.9
     - not routed
   * - 60
     - and placement without timing drive
     - 3,289
     - 3,116
     - -166.9 / -38.8
     - 478
   * - 61
     - run 60 with repair on the global routes (not kept)
     - 137,536
     - 3,116 + 4,236
     - -2,130.6 / -52.8
     - not routed
   * - 62
     - run 60 with nets over 60 um on M4 to M7 (not kept)
     - 2,795
     - not counted
     - -207.2 / -114.1
     - not routed
   * - 63
     - run 60 with the stages 2 um off the crossing of gap and channel, 30 um up and down the gap
     - 4,013
     - 3,559
     - -193.2 / -54.1
     - 0
   * - 64
     - run 63, scan-enable nets named apart from their buffers, repair of the extracted routes
     - as 63
     - 3,559 + 181
     - as 63
     - 0
   * - 65
     - run 64's flow with gated and ungated sinks on taps of their own and ICGx8DC gates (not kept)
     - 4,447
     - 3,963
     - -210.2 / -32.6
     - not routed
   * - 66
     - run 64's flow with ICGx8DC gates alone (not committed)
     - 3,743
     - 3,439
     - -175.6 / -39.5
     - not routed

What each run showed
--------------------

**Run 56.** In run 52 each query stage spread its 264 registers and their
buffers over 20 um of the middle channel on both sides of its gap, and the
bus ran to them and back: the congestion report's sum beside gap 1 (x 120 to
160 um) was 3,024 and beside gap 3 (x 480 to 520) 1,543. With the stages in
the gaps these fell to 239 and 83. The clock stage of the same run moved its
aim from 592 to 666 ps because one ingress tap (clock_tap_34, 233 registers)
came 703 ps late before any delay, which put the whole tree 64 ps later and
raised the hold cells to 4,285.

**Run 57.** That tap's tree took three BUFx12f levels for sinks spread over
40 um of the west strip. With a strip anchor every 20 um, the strip taps are
half as long. The run then showed why taps overshoot their aim, which the
round-by-round padding of run 50 had met too (finding B-2): the first delay
buffer of a tap fed by a long wire moves its arrival by only 1.5 to 16 ps,
because its small input takes the tap's large one off the end of that wire
and so speeds up the feeding stage; the old script took that reading as the
step of every further buffer and put taps up to 700 ps past the aim (taps 31
and 34 at 1,227 and 1,303 ps). Further buffers now take the median first step
(38.7 ps at SS): every tap ends between 560 and 652 ps. Routed, run 57 left
1,923 violations, most of them at the west mouth of the middle channel.

**Run 58** gave the score columns their slices' whole width, now that the
stages no longer stand beside the gaps. Placement pulled the columns' cells
apart and the global route overflowed by 246,797 tracks; the columns keep
their 20 um margins.

**Run 59.** 273 of the 651 nets that crossed the west mouth of the middle
channel were ties: the result-chain inputs of slices 3 and 7 (512 pins on
M6 along their west edges) each had a tie beside the edge and a via stack from
M1 to M6. Ties of one constant on one partition edge now hold runs of 16
pins, and their nets are kept from repair (48 ties in place of 538). The west
strip's congestion sum fell from 5,392 to 1,334.

**Run 60.** Timing-driven placement had kept the buffers of its own repair:
4,806 ``rebuffer`` cells at placement, 421% of the placed area, and 7,073
after the repairs. Along the middle channel the query bus then took 273 to
392 routed wires for its 264 signals (``flow/channel_budget.py``). Placed
without timing drive and repaired afterwards, the top overflowed by 3,289
tracks, and the repair after the tree met setup (+3.7 ps at SS). Routed, it
left 478 violations, 243 of them at the west mouth of gap 1, where the bus
enters the stage.

**Run 61** repaired run 60 on its global routes: the repair of slew and load
on those estimates put 14,694 buffers into 12,767 nets, the hold repair 4,236
more, and the route overflowed by 137,536 tracks. Repair on the global routes
stays off (as after runs 36 and 49).

**Run 62** held every signal net longer than 60 um to M4 to M7, the layers
that the placement's estimate assumes. The overflow fell by 494 tracks but the
clock nets, which share M4 to M7, took other routes and one chain of a score
column saw 230 ps of skew at global route; not kept.

**Run 63** keeps the stages 2 um off the crossing of the gap and the channel,
where the bus turns and the channel's other wires pass, and lets them reach
30 um up and down the gap. Its global route overflowed by 4,013 tracks, more
than run 60, but the overflow moved away from the crossings, and the router
finished with no violation. Sign-off's timing checks on it (``--only``) then
read its extraction, the first routed top whose extraction could be read;
they found the 263 nets of the scan-enable tree without parasitics, because
each net had the name of the buffer that drives it, and the worst setup path
-448 ps at SS.

**Run 64** names those nets apart and repairs the routed and extracted top
(``flow/route_eco.tcl``, ``repair_after_route``): 181 hold buffers and nine
resized cells, 354 nets routed again, no router violation, and the flow's own
extraction gives +6.7 ps of setup at SS and +6.3 ps of hold at FF.

**Runs 65 and 66.** Clock gates and registers on separate taps made the port
taps tight (spreads of 3 to 8 ps) but a one-sink gated tap read 696 ps before
delay and 571 ps after, so the aim moved 37 ps later and hold cells rose to
3,963; not kept. ICGx8DC_ASAP7_75t_L gates alone (run 66) kept the global
route near run 63 (3,743 tracks); their effect on the clock-pin slew was not
measured, and they are not in the flow.

Sign-off of run 64, timing checks only
--------------------------------------

``signoff run --only routing,parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions``
on run 64 (10.7 minutes, 8 jobs)::

   PASS  routing, parasitics, corners, sdc, constrained, exceptions
         (each failed only on its stale pending row, which has been removed)
   OPEN  slack        setup/func/SS -0.44792 ns, u_core_run.stage[4]$_DFF_P_/QN to
                      u_ingress.k_quiet$_SDFF_PP0_/D; 715 of 18595 endpoints miss
                      hold/func/FF -0.088665 ns, desc_tvalid to u_ingress.offer_seen$_SDFF_PP0_/D;
                      43 of 18595 endpoints miss
   OPEN  clocks       port_skew/func/SS 0.14377 ns (at most 0.05555), u_ingress.offer_slot[0];
                      30 of 1203 port registers over
                      slew/func/TT 116.97 ps (at most 60); 1157 of 5870 pins over
   OPEN  electrical   slew/func/SS: 1257 pins over; worst u_ingress.u_k_complete_delay.valid[9]/SE
                      4.938 ns, u_slice_7/scan_en 4.736 ns

The flow and sign-off disagree on the worst setup path by 455 ps: the flow's
own extraction of run 64 meets setup, sign-off's misses by 448 ps on a net of
about 300 um from the reset and run stages (south strip) to the ingress (west
strip), carried by ten small buffers. The cause of the difference was not
found in this session.

The scan-enable tree is timed by the flow only in the functional mode, where
``scan_en`` is a constant, so no repair buffers its root net, which spans the
die; sign-off checks slew on it in both modes.

Power, IR drop, LVS, DRC and the antenna check were not run on run 64 by
the time of this record; the release run (``release_1.rst``) runs them on the
same flow.

Pictures
--------

``images/top_64_routed.png`` is the routed top of run 64, and
``images/top_64_congestion_gr.png`` its congestion at global route (marked
gcells from ``reports/8_global_route.congestion.rpt``; yellow up to 1.5 times
capacity, orange to 3 times). The remaining marks lie in the middle channel
beside the west column's score adder (x 40 to 80 um) and in the west strip
beside the south slice's load-chain pins; the router closed both.
