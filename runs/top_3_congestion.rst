Top runs 3 to 6: congestion and the paths that cross the die
============================================================

Runs 3 to 6 placed three successive netlists of the revised top RTL (38,000
to 38,500 cells, about 10,150 flops) with the settings of run 2. The global
route of the placed top was read after runs 3 and 5, as the congestion check
at the first top placement asks.

Congestion
----------

.. image:: images/top_5_congestion.png

The map shows the router's congested places (yellow up to 1.5 times the
capacity, orange up to 3 times, red beyond) over the slices (blue). The
report holds its first 20,000 places only, of about 260,000 congested gcell
edges::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             1050232        657924           62.65%            53 /  0 / 141940
  M4             1051339        711350           67.66%            15 /  0 / 121466
  M6              663480        493483           74.38%            14 /  0 / 116265
  M7             3483984        639176           18.35%             0 /  5 /  45256
  Total          8629683       3560812           41.26%            82 / 16 / 468102

By the router's summary, 13.7% of the die asks for more tracks than it has,
and the worst gcell, at (644.1, 314.6) um in the north-east corner, asks for
27 times its capacity.

.. list-table::
   :header-rows: 1

   * - place
     - direction
     - congested gcells
     - overflow (tracks)
   * - south strip
     - horizontal
     - 4,969
     - 83,143
   * - north strip
     - horizontal
     - 2,982
     - 62,377
   * - west strip
     - vertical
     - 6,567
     - 42,403
   * - over the slices
     - horizontal and vertical
     - 4,103
     - 31,682
   * - middle channel
     - both
     - 76
     - 446

The middle channel, which the design review expected to overflow, is nearly
clear. The congestion sits at the four corners of the die, where the ingress
turns the query buses and load chains into the outer strips and the egress
collects the result chains, and along the outer strips. Over the slices only
M7 is free, so horizontal wires that the router pushes over a slice have no
capacity at all. Run 3 gave the same picture (overflow 478,912 tracks, 13.3%
of the die above capacity). This top will not route as placed: the outer
strips need to be wider than 12 um where the query buses run, or the buses
must move into the slices' pass-through chains.

Timing
------

.. image:: images/top_6_placement.png

The placed top of run 6 (above) has the ingress and egress in the west and
east strips and the score columns in the middle channel. The softmax and
arbiter, left to the placer, fill the column gaps over their whole height.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
     - run 5
   * - cells after synthesis
     - 38,509
     - 37,983
     - 38,065
   * - WNS / TNS after global placement (ps)
     - -1797.9 / -245,668
     - -488.5 / -87,030
     - -718.9 / -92,928
   * - WNS / TNS after stitching (ps)
     - -1956.7 / -382,474
     - -1306.2 / -167,362
     - -1237.9 / -120,872
   * - WNS / TNS after repair (ps)
     - -324.4 / -58,718
     - -683.3 / -146,266
     - -697.8 / -37,112

The worst paths of run 5, and their causes in the RTL::

  -718.9  u_ingress.block_event -> u_regs.blocks[31]               (placement)
  -655.2  u_core_reset_entry.stage -> desc_tready                   (placement)
  -550.7  u_ingress.desc_valid -> u_ingress.fill_queue[8][1]        (placement)
  -523.6  u_softmax.pv_next_token[3] -> u_softmax.pv_slot[1]        (placement)
  -1237.9 scan_in[3] -> u_egress.south_queue[972]                   (stitching)
  -697.8  u_core_reset_entry.stage -> q_tready                      (repair)
  -508.4  desc_tdata[1] -> u_ingress.k_quiet                        (repair)

* ``blocks`` and the other event counters in ``kvb_regs`` are incremented
  from events that travel from the west strip to the middle of the north strip
  in the same cycle. The event needs a register next to the counters.
* ``q_tready`` and ``desc_tready`` are gated by the reset entry flop, which
  the placer puts near the middle of its fanout, 300 um from the west edge.
  The ingress needs its own registered copy of the reset for its ready
  outputs, or the ready outputs must come straight from flops.
* ``desc_valid`` to the fill queue and ``desc_tdata`` to ``k_quiet`` are
  decoded in one cycle across the ingress. The ingress is 4,200 cells in an
  11.9 x 330 um strip, so even its internal paths span up to 300 um.
* ``u_softmax`` (12,400 cells) is spread along the channels, and its own
  paths lose 300 to 500 ps to wire.
* Chain 3 started at the south end of the east strip, 400 um from its scan
  pin on the north edge. In run 6 the top's part of each chain starts and
  ends at the north edge, which took the stitched WNS from -1237.9 to
  -739.5 ps (TNS -120,872 to -114,763) on the same placement.
* In run 6 the query bus of the north row appears among the worst paths
  (``u_ingress.g_row[0].row_hold[107]`` to ``u_slice_0``, -654.5 ps): it is
  broadcast from the west strip to all four slices of the row, 600 um, in one
  cycle. The slice takes a query beat up to 4 cycles after it arrives, so a
  register stage in the north and south strips would be within the contract.

The top stays far from the -56 ps target. The budget split between the top
and the slices holds for the chain hops, but not for the long paths inside the
top's own strips.

Not checked
-----------

Hold, detailed routing and the grid's drop were not looked at. The slice views
that the top reads come from the placed slice with ideal clocks.
