Top runs 67 to 74: the flow times what sign-off times
=====================================================

Top run 64 (``top_10_routing.rst``) routed clean, but sign-off found setup
-448 ps at SS where the flow's own extraction of the same routes met setup
(+6.7 ps), hold -89 ps at FF on the stream inputs, slew up to 4.9 ns on the
scan-enable tree, port registers up to 144 ps from their mean, clock-pin
slew up to 117 ps at TT and 2.02% of static drop on VSS. Runs 67 to 69 find
the cause of each and fix it there. Every run used 8 threads on the
partitions of the release: the slice's DEF is unchanged, and the centre's
repair on its global routes, with ``scan_en``'s case lifted, gained one
buffer on a scan-enable net (centre run 11; signed off on this RTL as run
12 with ``--record``: SIGNOFF PASS, setup +28.1 ps, hold +8.8 ps). The
slice's whole sign-off on this RTL (run 18) passes as well.

Cause of the setup difference
-----------------------------

The flow reads the SLVT flavour, which only the top's repair may take, in its
single-corner sessions (placement, tree) but not in ``load_corners``, which
the repair, global-route, routing, ECO and final stages use with SS and FF
loaded. From the tree onwards every SLVT cell had no timing arc there, so
every path through one was untimed: the flow neither reported nor repaired
it. Sign-off's worst path of run 64 runs from ``u_core_run.stage[4]``
through ten SLVT buffers to ``u_ingress.k_quiet``, and the stream-input hold
path through the SLVT input buffer ``input122``. In a probe on run 64 the
flow's timer reported "No paths found" through ``_10515_/A``, whose pin
capacitance it read as 0.00. With the Liberty read (run 67) the repair stage
reads setup -232.2 ps at SS over 175 endpoints, the paths sign-off had
found.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree (flow, SS setup / FF hold, ps)
     - global route overflow (tracks)
     - flow after the ECO (SS setup / SS hold / FF hold, ps)
     - sign-off
   * - 64
     - before (release layout)
     - +15.7 / +6.7 (SLVT untimed)
     - 4,013
     - +7.3 / +12.9 / +6.1 (SLVT untimed)
     - setup -448, hold -111 SS / -89 FF; see ``top_10_routing.rst``
   * - 67
     - the flow reads SLVT in every session; repair of the limits on the
       global routes with scan_en's case lifted (not kept)
     - -232.2 / +6.5
     - not counted: the repair put 23,985 buffers into 20,358 nets
     - stopped in detailed routing
     - not run
   * - 68
     - run 67's timing fix; a copy of the reset and run stages for each unit
       (design review C-1); the enable tree in compact groups with repeaters
       every 80 um; ICGx8DC gates; M8 and M9 straps every 16.2 um
     - +4.5 / +6.9
     - 1,204
     - -9.2 / +15.3 / +5.4
     - setup met at every corner (+0.9 ps at SS); hold -5.1 ps at FF
       (16 endpoints); 504 slew pins over; port skew 91.7 ps; clock slew
       106 ps (91 pins); IR 1.81%
   * - 69
     - port registers trimmed into the window; gates over 50 um on a tree;
       the ECO stage repairs the limits on the nets that break them, and
       hold to 15 ps; enable repeaters placed on M2's resistance
     - +0.5 / +6.4
     - 1,297
     - -0.8 / +22.9 / +9.4
     - setup +2.3 ps at SS, hold +0.4 ps at FF: slack passes; 8 slew pins
       over; port skew 61.4 ps (1 register at SS, 3 at FF); clock slew
       89.6 ps (64 pins); IR 1.75%
   * - 70
     - run 69 with a trim limit of 25 ps, a tap buffer at the end of wide
       trim chains, and the enable tree's nets repaired to 20% under the
       slew limit in the ECO stage (not kept)
     - as 71
     - as 71
     - stopped: 591 buffers in 538 nets, and the router left 64 violations
     - not run
   * - 71
     - run 70 without the 20% margin, and a second round of the ECO stage
       that repairs the limits the first round's routes broke
     - +6.0 / +6.5
     - 1,320
     - stopped: round 2 (18 buffers, 59 nets) left 8 router violations
     - not run
   * - 72
     - run 71, and the nets of any violation the router leaves routed
       again, up to three times (not committed)
     - as 71
     - 1,320
     - -20.8 / +20.8 / +3.0, no router violation after the third try
     - not run
   * - 73
     - run 69's trim limit (35 ps) with run 72's ECO stage and a tap buffer
       at the end of wide trim chains (not committed)
     - +2.5 / +6.5
     - 1,325
     - stopped: the third try of round 2 left 6 router violations
     - not run
   * - 74
     - run 69's flow with enable repeaters every 60 um and a tap buffer at
       the end of wide trim chains (not committed)
     - +5.0 / +6.5
     - 1,519
     - -1.6 / +24.0 / +6.2
     - setup -30.3 ps at SS (6 endpoints); 5 slew pins over (0.395 ns);
       port skew 61.1 ps (2 registers at SS); clock slew 65.0 ps (36 pins)

What each run showed
--------------------

**Run 67.** With the SLVT Liberty read, the repair stage after the tree
missed setup by 232.2 ps at SS. By startpoint, the 175 failing endpoints
were: the result port's reset entry ``u_out_reset_entry`` (46 endpoints,
-156.6 ps), the core reset ``u_core_reset`` (23, -232.2 ps), the score
columns' adder delay registers (about 50, up to -164.1 ps, a 1.0 ns FP32
add between columns 3 and 2 with the capture register 100 ps earlier than
the launch), the query stages' data into the centre (about 30, up to
-121.3 ps) and a few stream and partition pins. The two reset registers
sat at the middle of the die and at the result port, and their nets crossed
the die through some 30 buffers (1.1 ns). The same run tried repairing the
limits on the global routes with the case of ``scan_en`` lifted: the repair,
free to touch every net, added 23,985 buffers to 20,358 nets, most of them
within their limits, and the run was stopped.

**Run 68.** Each unit takes its reset and run flag from copies of its own
(design review C-1). The enable tree groups its loads by halving the die
and has repeaters every 80 um on its nets alone (81 on 21 nets). The repair
stage then meets setup at SS (+4.5 ps). Global-route overflow fell from
4,013 to 1,204 tracks, and the router ended with no violation. Sign-off
(``routing, parasitics, slack, clocks, electrical, corners, sdc,
constrained, exceptions, power, ir, grid``, 17.5 minutes, 8 jobs)::

   PASS  power        519.17 mW (each slice and the centre counted with its own run)
   PASS  grid, parasitics, corners, exceptions, constrained, sdc, routing
   OPEN  slack        setup +0.881 ps at SS, +161.6 at TT, +237.9 at FF;
                      hold -5.14 ps at FF, u_regs.pairs[24] to u_regs.axil_rdata[24];
                      16 of 18625 endpoints miss, by 32.1 ps in all
   OPEN  electrical   slew/func/SS: 504 pins over; worst load_slew59/A 0.951 ns,
                      u_column_1.column_valid[0]/SE 0.779 ns
   OPEN  clocks       port_skew/func/SS/core_clk 91.7 ps (at most 55.5),
                      u_egress.info_read[1] at 493.3 ps, mean 585.0 ps; 68 of 1204 over
                      slew/func/TT 106.17 ps (at most 60); 91 of 5885 pins over
   PASS  ir           VSS 1.81%, VDD 1.31% (at most 2%); failed only on its stale pending row

The slew misses lie on the enable tree's nets (502 of 504 pins; the other
two on one scan-in net behind a hold buffer): its repeaters were placed on
the placement estimate's M5 resistance, and the router put the untimed nets
on the lower layers. The clock slew misses lie behind three gates whose 32
registers spread over 57 to 100 um. The port registers outside the window
stand early, none late.

**Run 69.** The port trim delayed 65 port registers on 3 chains, and the
flow's estimate put all 1,200 within 55.5 ps of their mean (566.5 to
646.8 ps around 605.3 ps). The ECO stage found 40 nets over a limit (160
buffers in 119 nets), put in 2,540 hold buffers at its 15 ps margin and
routed 5,652 nets again, with no router violation. Sign-off's timing checks
(``routing, parasitics, slack, clocks, electrical, corners, sdc,
constrained, exceptions, ir``, 14.4 minutes, 4 jobs)::

   PASS  slack        setup +2.3 ps at SS, +174.3 at TT, +250.1 at FF;
                      hold +19.2 ps at SS, +17.3 at TT, +0.4 at FF; both modes
                      (failed only on its stale pending row)
   PASS  ir           VSS 1.75% (failed only on its stale pending row)
   OPEN  electrical   slew/func/SS: 8 pins over; worst max_length31/A 0.4495 ns,
                      load_slew7012/A 0.3675 ns (1 pin at TT and FF)
   OPEN  clocks       port_skew/func/SS/core_clk 61.4 ps (at most 55.5),
                      u_core_reset_entry at 527.5 ps, mean 588.9 ps; 1 of 1204 over
                      (1 at TT; 3 at FF, u_out_reset_entry 66.5 ps)
                      slew/func/TT 89.6 ps (at most 60),
                      u_ingress.u_port_data.g_group[0].bits[29]/CLK; 64 of 5885 pins over
   PASS  parasitics, corners, sdc, constrained, exceptions, routing

The eight slew pins lie on the enable tree's nets that the ECO stage routed
again after its repair of the limits; the port registers outside the window
are the stream-input reset entries, which the flow's estimate put within
its 35 ps limit; the clock-slew pins lie behind one trim chain whose last
``BUFx4`` drives a gate's 32 port registers.

**Runs 70 and 71.** A trim limit of 25 ps delayed 193 port registers on 7
chains, each chain of more than eight registers ending in the tap buffer.
Repairing every enable-tree net to 20% under the slew limit in the ECO
stage put 591 buffers into 538 nets, and the router left 64 violations that
extraction refused (run 70). Without it, a second round of the ECO stage
repairs only what the first round's routes broke: 9 nets, 18 buffers, 59
nets routed again; the router then left 8 shorts and cut spacings among 12
nets in the west strip beside the stream pins (run 71).

**Runs 72 and 73.** Routing again the nets of any violation the router
leaves, up to three times, closed run 71's routes (run 72: 15, 16 and 11
nets, then no violation), but its 193 delayed port registers cost setup on
the ingress's paths into the centre: the flow's extraction read -20.8 ps at
SS (``u_ingress.k_quiet`` to ``u_centre``). With run 69's trim limit
(65 registers on 3 chains) and a tap buffer at the end of each chain of
more than eight registers (run 73), round 1 closed after two tries, but
round 2 (3 nets over a limit, 8 buffers, 39 nets routed again) grew from 16
to 29 nets of violations and ended its third try with 6, which extraction
refuses. These changes are not in the flow: the ECO stage's second round and
the retries did not converge in the crowded west strip, where the stream
pins' nets, the trim chains and the enable repeaters meet. Run 69 stays the
top's layout.

**Run 74.** Run 69's flow with the enable tree's repeaters every 60 um
(113 on 21 nets) and the tap buffer at the end of wide trim chains. Sign-off
(``routing, parasitics, slack, clocks, electrical, corners``, 8 jobs): the
tap buffer brings the clock-pin slew from 89.6 to 65.0 ps (36 pins over, on
a score column's adder registers), the enable tree leaves 5 pins over
(0.395 ns), but setup misses by 30.3 ps at SS on the ingress's descriptor
registers into the centre (6 endpoints), and two port registers stand
outside the window (``u_q_reset_entry`` 61.1 ps after the mean). Global
route overflow rose to 1,519 tracks. Not kept; the tap buffer at the end of
wide trim chains is the part worth taking up again.

Whole sign-off of run 69
------------------------

``signoff run -j 8 signoff/kvb_top.toml --record`` on top run 69, with the
slice's run 18 and the centre's run 12 (both SIGNOFF PASS, on the same RTL)
under ``build/signoff``; 82.7 minutes, DRC 4,955 s of it::

   PASS  lock, size, structure, equiv, crossings, bench, rtl, design,
         placement, gatesim, coverage, grid, parasitics, slack, corners,
         power, exceptions, constrained, sdc, macros, mutants, ir, lvs,
         routing, drc, levels, goals
   OPEN  electrical   slew/func/SS: 8 pins over; worst max_length31/A 0.4495 ns
   OPEN  clocks       port_skew/func/SS/core_clk 61.4 ps (at most 55.5); 1 of 1204 over
                      slew/func/TT 89.6 ps (at most 60); 64 of 5885 pins over
   N/A   frozen, rebuilt, antenna, faults, record (17 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.002308 hold_slack_ns=0.000421 power_mw=519.11
            synth_cells=19620 cell_area_um2=4848.5 wire_length_um=9.1051e+05
   SIGNOFF OPEN kvb_top (not signed off): 27 passed; open: clocks, electrical

DRC ran on 456 of the die's 2,278 windows, as sign-off draws them. IR drop
reads 1.38% on VDD and 1.75% on VSS. Flat timing across the hierarchy on the
same layouts (``make flat-timing``) passes: setup +2.9 ps at SS, hold
+0.4 ps at FF, both modes. The scan shift, four-state reset, SLVT share
(8.92%), released-macro and floorplan checks pass on them.

Run 69 was laid out by commit 06b1711's flow.

Pictures
--------

``images/top_69_routed.png`` is the routed top of run 69, and
``images/top_69_congestion_gr.png`` its congestion at global route (746
marked gcells up to 1.5 times capacity and 15 up to 3 times, in the west
strip beside the stream pins and at the middle channel's crossings).
