Top runs 75 to 81: the routed top timed as sign-off times it
=============================================================

Top run 69 (``top_11_closure.rst``) left two checks open in its whole
sign-off: ``electrical`` (8 scan-enable pins over their slew limit at SS,
worst ``max_length31/A`` 0.45 ns against 0.32) and ``clocks`` (clock-pin
slew up to 89.6 ps at TT at 64 pins, and ``u_core_reset_entry`` 61.4 ps
before the port registers' mean at SS, three registers at FF). These runs
take each of them at its cause. Every run is the whole top flow from the
floorplan with the partitions of slice run 18 and centre run 12, 8 threads
(run 80: 6), on the RTL of this commit.

Causes read from run 69
-----------------------

**Clock-pin slew.** The 64 pins are the 32 registers of each of two gates
(``u_ingress.u_port_data.g_group[0]`` and ``[8]``), all port registers, all
early by the same amount. The clock stage's port trim gave each set one
chain of ``BUFx4`` cells and hung all 32 registers, 44 um apart, on the
chain's last buffer. A chain that delays every register of a gate can stand
ahead of the gate instead, which then drives its registers as before.

**Port registers at FF.** The result port's reset entry
(``u_out_reset_entry``) is clocked behind 11 ``BUFx4`` pad buffers. Lightly
loaded, they take 40.8 ps each at SS and 18.4 ps at FF (0.45 of SS), while
the trunk, the tap buffers and the gates scale by about 0.59: the register
stood 10 ps before the mean at SS and 66 ps at FF. A trim measured at SS
alone can't see it. ``u_core_reset_entry`` stood 39 ps before the mean in
the clock stage's estimates and 61 ps in sign-off's extraction.

**Slew on the enable tree.** With ``scan_en`` held at 0 by case analysis,
the timer gives the held nets other slews: the flow's final report read
337 ps at ``max_length31/A``, the same session with the case lifted 488 ps,
and sign-off 449 ps. The ECO stage had repaired ``net31`` (behind
``max_length31``), which resized ``max_length31``, a load of ``net30``;
``net30`` was routed again, from 162 um of M7 to 180 um of M3, and went from
290 ps to 449 ps.

Runs
----

**Run 75.** The clock stage's port trim puts a chain ahead of the gate or
buffer whose registers it all delays, and splits other chains into groups
of at most 12 registers. The ECO stage measures the port registers again on
the extracted routes, at SS and FF, by the late clock arrival of each
register's hold check without the constraints' derates (in one corner the
late and early arrivals at a clock pin differ by up to 40 ps, and
sign-off's figures are the late ones), and gives each register more than
40.5 ps (the 55.5 ps window less 15) before the mean at either corner the
number of ``BUFx4`` cells that leaves it nearest the mean at both. It also
repairs the enable tree's nets over 70% of the slew limit, with the nets
that drive them, to a 30% margin. The flow read setup +7.0 ps at SS, hold
+21.1 / +13.6 ps and one pin over its slew limit. Sign-off (``routing,
parasitics, slack, clocks, electrical, corners``) read setup -21.5 ps at SS
(``rst_n`` to ``u_q_reset_entry``, 6 endpoints) and 10 pins over their slew
limit.

The same path in the flow's session, with the flow's SPEF: the last wire,
from ``rebuffer10557`` to ``u_q_reset_entry/D`` (55.4 fF), 81.1 ps and
249.7 ps of slew; with sign-off's SPEF in the same session: 112.9 ps and
340.9 ps. The timers agree on one SPEF (449.4 against sign-off's 449.5 ps at
``max_length31/A``); the extractions differ, with the same rules and the
same via resistances. OpenROAD, reading the layout as DEF and extracting it
as sign-off does (``flow/extract.tcl``, 33 s), gave setup -22.4 ps and the
same 10 pins as sign-off.

**Run 76.** Run 75 with the routed top extracted by OpenROAD
(``extract_in_openroad``). The flow's figures are now sign-off's: setup
-0.3 ps at SS (``u_ingress.query_load_valid`` into ``u_centre``), hold
+18.0 / +11.6 ps, 8 pins over their slew limit, the worst 464 ps. The pins
over are on 2-pin nets that run some 100 um along the west strip, from a
buffer at the north end to an inverter at the south, which the router took
round on up to 210 um of M7.

**Run 77.** Run 76 with a repeater every 60 um at most on the nets that the
ECO stage repairs for their limits, and the enable tree's margin applied to
its own nets alone. Flow: setup +0.6 ps, hold +18.1 / +13.2 ps, 6 pins over
(474 ps), no router violation. Sign-off (``routing, parasitics, slack,
clocks, electrical, corners``, 8 jobs)::

   PASS  parasitics, slack (36 of 36), corners, routing
   OPEN  electrical   slew/func/SS: 6 pins over; worst _09867_/A 0.4742 ns
   OPEN  clocks       port_skew/func/FF/core_clk 62.3 ps (at most 55.5),
                      u_regs.blocks[17]; 1 of 1204 port registers over
   figures: setup_slack_ns=0.000165 hold_slack_ns=0.013211 clock_slew_ps=54.267

The clock-pin slew passes (54.3 ps at TT, was 89.6), and the port registers
at SS and TT. ``u_regs.blocks[17]`` is the first register of a scan chain:
sign-off counts every input port but the clocks, so the chains' first and
last registers are port registers too (1,204; the flow counted 1,200).

**Run 78** (not kept). Run 77 with a second round in the ECO stage for the
limits alone: the 5 nets that the first round's routes left over were
repaired with a repeater every 40 um and 91 nets routed again (no router
violation). The repair strung up to 15 hold buffers (``HB1xp67``) as
repeaters on one net into a query column: setup -496.2 ps.

**Runs 79 and 80** (not kept). The port registers counted as sign-off counts
them, in the clock stage's trim and in the ECO stage, and hold buffers
barred from the repair of the limits; run 79 with the second round, run 80
without. Run 80's ECO stage missed setup by 224.1 ps: the repair's
``BUFx2`` repeaters in the crowded west strip drove up to 41 fF each (180 ps
of wire). Run 79 was stopped.

**Run 81** (not kept). Run 77 with the ECO stage's port registers counted
as sign-off counts them (the clock stage's trim as in run 77): 1,204
registers, five delayed (``u_regs.blocks[17]`` among them). The ECO's setup
repair reached +9.9 ps at SS on its estimates, but the routes of the
repaired nets cost up to 15 ps: setup -4.6 ps at SS (``u_ingress.desc_data[33]``
into ``u_centre``), 4 pins over their slew limit.

**Run 82.** Run 81 with a second, smaller round in the ECO stage on the
first round's routes (``eco_second_round``): the 4 nets still over a limit
repaired again (8 buffers), the one end under the margin (+5 ps) mended by
sizing one cell, 42 hold buffers, and 153 nets routed again (no router
violation after the fifth pass). Flow: setup +4.1 ps at SS, hold
+18.0 / +11.3 ps, 4 pins over their slew limit (the round's own buffers
among them). Sign-off (``parasitics, slack, clocks, electrical, corners``,
10 jobs)::

   PASS  parasitics, slack (36 of 36), corners
   OPEN  electrical   slew/func/SS: 4 pins over; worst load_slew29602/A 0.4066 ns
                      (TT and FF pass)
   PASS  clocks       (with the clocks row taken off the pending list): clock-pin
                      slew 54.3 ps at TT; port registers within 46.8 ps at SS,
                      44.2 ps at TT and 49.5 ps at FF of their mean (window 55.5)
   figures: setup_slack_ns=0.003858 hold_slack_ns=0.011302

Sign-off's only failing item in clocks was the pending row for it, which
no longer fails; the row is taken off ``signoff/pending``.

Run 82 is the top's layout of this commit. ``images/top_82_routed.png`` is
its routed top, and ``images/top_82_congestion_gr.png`` its congestion at
global route (1,161 tracks of overflow; 453 marked gcells up to 1.5 times
capacity and one up to 3 times).

What limits the electrical check
--------------------------------

Every pin left over its slew limit since run 75 lies in the west strip,
between y = 60 and 175 um: 2-pin nets of the ingress's datapath (row
registers at the north end, inverters at the south) and of the enable
tree, which the router takes round on up to 210 um of M7 for some 100 um
of distance. Each repair of them is routed again, and the new routes are
slower than the repair's estimates; a round on those routes leaves new
pins over (runs 73, 78 and 82). Room for repeaters in the west strip, or
these nets on a layer of their own, are what is left to try.
