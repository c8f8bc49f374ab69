Top run 83: further limit rounds in the ECO stage
=================================================

Top run 82 (``top_12_extraction.rst``) left one check open in sign-off:
``electrical``, 4 pins over their slew limit at SS (none at TT and FF), the
worst ``load_slew29602/A`` at 0.41 ns against 0.32. Run 83 is run 82's flow
with one change in the ECO stage on the routed top, and the partitions of
this commit (slice and centre as in run 82). It was laid out from run 82's
routed database (``9_route``, the same stages before it), 8 threads.

Cause, read from run 82
-----------------------

The four pins lie on three 2-pin nets in the west strip (``x`` < 12 um),
each about 92 um long, all left by the ECO stage's second round:

.. list-table::
   :header-rows: 1

   * - net
     - driver (at um)
     - load (at um)
     - wire (um)
     - slew at the load
   * - ``net29602``
     - ``BUFx2`` (18.8, 162.5)
     - (8.6, 70.5)
     - 223.7
     - 406 ps
   * - ``net9647``
     - ``BUFx3`` (5.9, 156.9)
     - (5.8, 69.4)
     - 222.1
     - 363 ps
   * - ``net29601``
     - ``BUFx3`` (19.2, 162.3)
     - (1.2, 69.9)
     - 228.5
     - 336 ps

(``load_slew29605/Y``, 324 ps, is the driver of ``net29602`` seen from its
own pin.) The routed wire of ``net29602`` runs down M7 at ``x`` = 14.7 um,
over slice 7, whose abstract leaves M7 to the top, from ``y`` = 160 um to
10 um, the south channel, and back up the strip on M7 and M5 to its load
at ``y`` = 70 um: the slice blocks M1 to M6, so a wire on M7 over it can only
come down at the channels. Why the router left the strip's own vertical
tracks was not read; the strip's vertical tracks were 517 of 572 in use on
average in top run 22 (``flow/kvb_top/floorplan.tcl``). Each
net has 47 fF of wire for 92 um of distance.

The second round repaired the nets that the first round's routes left over
their limits with no longest wire, so its repeaters stood 92 um apart; the
first round has ``eco_max_wire`` (60 um).

Change
------

From the second round on, the ECO stage (``flow/route_eco.tcl``,
``limit_round``) repairs the nets over a limit with the first round's
longest wire, with hold buffers and ``BUFx2`` barred as repeaters
(``eco_repeater_dont_use``; run 78's round with hold buffers free strung 15
``HB1xp67`` on one net), and repeats the round for the limits alone while
nets stay over them, up to ``eco_limit_rounds`` = 4 rounds in all. The
second round keeps its setup repair by sizing.

Result
------

The ECO stage's log::

   Nets over a slew or capacitance limit before round 2: 4
     9 buffers in 8 nets, 5 cells resized; setup: 1 cell resized; 42 hold buffers
     Nets rerouted after the repair_round2: 159
   Nets over a slew or capacitance limit before round 3: 2
     6 buffers in 5 nets, 5 cells resized
     Nets rerouted after the repair_round3: 10
   Nets over a slew or capacitance limit before round 4: 0
   9_eco: ss setup WNS 4.3 ps, ff hold WNS 7.9 ps

No router violation after any round. The final stage's own report reads
setup -11.9 ps at SS on the output port ``q_tready``: that report times
the port budgets with both corners in one session, and so against another
reference register than sign-off's (``flow/README.rst``, ECO stage). In a
session of the slow corner alone the same path reads +49.0 ps.

Sign-off, ``signoff run -j 8 --only parasitics,slack,clocks,electrical,corners``
on run 83 (before the pending row was taken off)::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row kvb_top:electrical: remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.004729 hold_slack_ns=0.007924 port_skew_ns=0.0502 clock_slew_ps=54.267

Every slew, capacitance and fanout item passes at every corner and mode;
the only failing item is the pending row, which no longer fails, so it is
taken off ``signoff/pending``. Setup +4.7 ps at SS (``u_ingress.u_bus_data``
into ``g_query_column[1]``, as in run 82), hold +7.9 ps at FF (was +11.3:
the second round's 42 hold buffers and the rounds' new routes), port
registers within 50.2 ps of their mean (window 55.5).

Flat timing (``make flat-timing`` with sign-off's netlists and extraction of
run 83 and of this commit's slice and centre)::

   flat-timing: ss     func   sign-off        4.4 ps         0.0 ps      18.0 ps         0.0 ps
   flat-timing: ss     shift  sign-off     6106.5 ps         0.0 ps      18.0 ps         0.0 ps
   flat-timing: ff     func   sign-off      211.2 ps         0.0 ps       7.9 ps         0.0 ps
   flat-timing: ff     shift  sign-off     6529.7 ps         0.0 ps       7.9 ps         0.0 ps
   flat-timing: PASS worst setup 4.4 ps, worst hold 7.9 ps (sign-off)

The -9.3 ps of the clean run on run 82 (``signoff_run_2.rst``) is gone; its
path was not read, and run 83 changed the nets that run 82's second round
had repaired.

``images/top_83_routed.png`` is the routed top of run 83.

Not kept: port budgets set by corner
------------------------------------

A change that set every port delay again in the flow, ``-max`` against the
register nearest the mean at SS and ``-min`` against the one nearest at FF,
was tried on run 83's database in a probe. The place-and-route tool's form
of the reference-register search picked
``u_egress.g_south_queue[0].u_beat.g_group[7].bits[28]`` at SS
(``q_tready`` -16.3 ps) where, with the slow corner alone loaded, it
picked ``u_ingress.desc_data[11]`` (+49.0 ps), and sign-off picked
``u_egress.g_north_store[1].u_beat.g_group[7].bits[22]``: registers within
a fraction of a picosecond of the mean, whose common clock path with the
launching register differs by tens of picoseconds. The flow can't reproduce
sign-off's pick, so the change was not kept; the flow's port-path figures
stay estimates and sign-off's slack check is the figure.

Clock relation at the boundary (design review B-4)
--------------------------------------------------

``make clock-relation`` (``scripts/clock_relation.tcl``) times the
crossings between ``core_clk`` and ``reg_clk`` on run 83's routed top and
its extraction, one corner a session, with ``reg_clk``'s source latency
moved by each offset (a positive offset: ``reg_clk`` reaches its pin after
``clk``). Worst slack in ps::

   corner offset ps  core>reg setup  core>reg hold reg>core setup  reg>core hold
   ss     -60                 543.6          131.6          747.0            6.2
   ss     -40                 563.6          111.6          727.0           26.2
   ss     0                   603.6           71.6          687.0           66.2
   ss     40                  643.6           31.6          647.0          106.2
   ff     -60                 803.2           75.0          938.1          -20.9
   ff     -40                 823.2           55.0          918.1           -0.9
   ff     -30                 833.2           45.0          908.1            9.1
   ff     0                   863.2           15.0          878.1           39.1
   ff     10                  873.2            5.0          868.1           49.1
   ff     15                  878.2            0.0          863.1           54.1
   ff     20                  883.2           -5.0          858.1           59.1

Hold at FF bounds the relation: ``reg_clk`` may reach its pin from 39 ps
before to 15 ps after ``clk``. Setup keeps over 500 ps at every offset.
The constraints do not yet carry this range as a source latency on
``reg_clk``.
