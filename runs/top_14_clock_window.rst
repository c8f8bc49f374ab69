Top run 84: the clk/reg_clk window in the constraints (trial, not kept)
=======================================================================

Design review B-4 asks that the constraints carry the clock relation that
the integrator must keep at ``clk`` and ``reg_clk``. Top run 84 tried it on
the flow and partitions of release 1.1 (commit 7149ab4; slice run 18 and
centre run 12, whose views and DEF came out byte for byte as in the release
run), 8 threads, with one change in
``constraints/kvb_top.func.sdc``, after the clocks' own uncertainty::

   # Skew between clk and reg_clk at the pins (design review B-4)
   foreach {from to} {core_clk reg_clk reg_clk core_clk} {
     set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 53
     set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 28
   }

That is a skew of up to 20 ps either way between the two pins, added to the
33 ps / 8 ps that every path carries, on the crossings only. On top run 83's
routed database the change reads as expected in ``make clock-relation``
(offset 0): core to register hold at FF -5.0 ps (+15.0 ps without it),
register to core hold +19.1 ps (+39.1 ps), setup over 580 ps at SS.

Result
------

The run did not converge and is not kept; the constraints of the release
stay as they are, and B-4 stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 83 (release 1.1)
     - top run 84
   * - synthesis: cells, estimated spare at 1,111 ps
     - 19,629, 4 ps
     - 18,629, 21 ps
   * - WNS placed (``4_scan_stitch``)
     - not taken
     - -4,576.6 ps
   * - global-route overflow
     - 1,161 tracks
     - 5,136 tracks
   * - ECO stage: nets over a limit before rounds 2, 3, 4
     - 4, 2, 0
     - 28, 20, 13
   * - ECO stage: router violations left
     - 0
     - 1,700
   * - final stage: setup at SS, hold at FF (the flow's figures)
     - -11.9 ps (``q_tready``, see ``top_13_limit_rounds.rst``), +7.9 ps
     - -506.4 ps, +2.2 ps

The synthesis reads the functional SDC, and with the crossing lines in it
gave a netlist 1,000 cells smaller, so every stage after it took another
course. The worst path at the end runs from the ingress's query-bus register
``u_ingress.u_bus_data.g_group[7].bits[16]`` to ``u_slice_3/qb_data[240]``,
through a chain of repeaters of which one ``BUFx3`` drives 77.6 fF (491 ps
at SS), a wire the ECO stage's limit rounds left routed round the congested
west strip.

Next, untried: give the synthesis and the stages up to the clock tree the
SDC as it is now, and add the crossing lines only from the repair stage on,
so that the netlist and placement of run 83 stay and only hold repair on the
crossings (the register block's read paths) changes.

The run's folder was not kept; its SDC change is the one quoted above.
