Clock window ECO on the released top (release 1.2)
==================================================

Design review B-4 asks that the block carry the relation between ``clk`` and
``reg_clk`` at its pins. The plan (Clocks and resets) derives a window of
60 ps either way, and ``eco/clock_window/clock_window.sdc`` adds it to the
functional constraints as inter-clock uncertainty on the crossings (33 +
60 ps for setup, 8 + 60 ps for hold). Top run 84 showed that the window
can't go into the SDC that synthesis reads, so the ECO starts from the
routed top of release 1.1 (top run 83, ``10_final``, DEF sha256
``ded3fac6...``) and changes nothing ahead of it. Every run below is
``make BLOCK=kvb_top THREADS=8 clock-window``, and each takes about
4 minutes to the routed and extracted database and 4 more for the GDS.

Before the ECO
--------------

With the window, the released top misses hold on the crossings at TT and
FF, and nowhere else (``make reference-timing TIMING_STAGE=10_final`` with
the window's SDC added; ps)::

   10_final.window.ss: ss core_clk>reg_clk hold WNS 11.6 ps
   10_final.window.ss: ss reg_clk>core_clk hold WNS 6.2 ps
   10_final.window.tt: tt core_clk>reg_clk hold WNS -26.8 ps
   10_final.window.tt: tt reg_clk>core_clk hold WNS -5.7 ps
   10_final.window.ff: ff core_clk>reg_clk hold WNS -45.0 ps
   10_final.window.ff: ff reg_clk>core_clk hold WNS -20.9 ps
   10_final.window.ff: hold TNS -970.9 ps

At FF, 35 ends miss: 32 inputs of ``u_regs.axil_rdata`` from ``core_clk``,
and ``u_regs.clear_counters[0]`` to ``[2]``, clocked by ``core_clk`` and fed
by ``u_regs.command_level[0]`` of ``reg_clk``.

Port budgets as sign-off reads them
-----------------------------------

The ECO decides its repairs from its own timing, so that timing must read
the port budgets as sign-off does. On the released top the flow's own final
report read -11.9 ps at SS on ``q_tready`` where sign-off passed. Two
causes were found, with one corner loaded and sign-off's extraction:

* The layout tool's copy of the sign-off helper's search picks another
  register nearest the mean arrival (``u_ingress.desc_data[11]``) than
  sign-off (``u_egress.g_north_store[1].u_beat.g_group[7].bits[22]`` at SS,
  ``u_ingress.u_q_stage_data.g_group[1].bits[11]`` at FF). OpenROAD with
  the helper picks sign-off's register at SS, TT and FF
  (``flow/port_reference.tcl``).
* Given sign-off's register as ``-reference_pin``, the layout tool takes
  its early arrival (523.5 ps at SS) for the capture of an output and
  credits reconvergence, where sign-off takes the late arrival (649.8 ps)
  with no credit: ``q_tready`` read -16.1 ps against sign-off's +89.1 ps.
  ``reference_constraints`` (``flow/lib/timing.tcl``) therefore writes each
  budget against the clock itself, moved by the register's late arrival
  for ``-max`` and its early arrival for ``-min``, as sign-off times it.

``make reference-timing`` times a routed stage this way, one corner a
session. On the released top it agrees with the release run's sign-off:

.. list-table::
   :header-rows: 1

   * - figure (released top, top run 83)
     - flow, ``reference-timing``
     - sign-off (release 1.1 run)
   * - setup WNS at SS
     - +4.3 ps
     - +4.7 ps
   * - ``q_tready`` setup at SS
     - +88.9 ps
     - +89.1 ps
   * - setup WNS at TT, FF
     - +148.8, +217.8 ps
     - +148.7, +217.8 ps
   * - hold WNS at SS, TT, FF
     - +18.0, +18.1, +7.9 ps
     - +18.3, +18.1, +7.9 ps

ECO runs
--------

The window was 50 ps in the first run, which repaired 35 ends with 42
cells; the plan's derivation then gave 60 ps, and every later run uses it.

ECO run 2 let the stock hold repair work on the crossings at FF, the only
corner loaded. It added 57 cells and resized 12, and sign-off's timing of
that layout (``--only`` with frozen, slack and others) failed setup at SS
by 99.3 ps on 13 ends, the worst ``q_tvalid`` to ``u_ingress.kv_tready``
through hold cells, and the others at the ingress's ready and error
registers, the ends of the stream paths that are the top's slowest at SS.
A repair with FF alone loaded can't see setup at SS. The repair also took
the wires off 970 nets.

ECO run 3 delayed the output of ``command_level[0]`` instead and left the
register block's inputs to the stock repair with no cell made smaller or
moved. That repair added 165 cells, some on stream inputs that did not
miss hold (four hold cells in a row on ``desc_tdata[10]``), and the flow's
timing read setup -222.6 ps at SS.

ECO run 4, kept, adds each cell itself, in rounds until no crossing
misses: a hold cell after each ``reg_clk`` register that launches a miss
into ``core_clk``, and one ahead of each ``reg_clk`` register input that
misses from ``core_clk``, each the smallest of HB1 to HB4 that covers the
miss at FF. The hold check on the crossings aims 5 ps beyond the window.
The stage stops if any other end misses hold before or after. Three
rounds placed 46 cells::

   Crossing misses, round 1: 1 reg_clk launches, 32 reg_clk ends
   Hold cell HB3xp67_ASAP7_75t_R after u_regs.command_level[0]$_SDFF_PP0_ (-25.907409 ps)
   Hold cell HB4xp67_ASAP7_75t_R ahead of u_regs.axil_rdata[11]$_DFFE_PP_/D (-49.956634 ps)
   ...
   Crossing misses, round 2: 0 reg_clk launches, 13 reg_clk ends
   Crossing misses, round 3: 0 reg_clk launches, 0 reg_clk ends
   Cells added: 46, cells changed: 0, nets routed again: 79

Only the new cells are placed (every other cell is locked), the touched
nets lose their wires, and incremental global and detailed routing end with
no router violation. Fill is placed again.

.. list-table::
   :header-rows: 1

   * - crossing, check (ps, window of 60 ps)
     - released top, SS
     - ECO run 4, SS
     - released top, FF
     - ECO run 4, FF
   * - core to register, setup
     - 543.6
     - 446.2
     - 803.2
     - 760.7
   * - core to register, hold
     - 11.6
     - 129.1
     - -45.0
     - +7.1
   * - register to core, setup
     - 627.0
     - 548.5
     - 818.1
     - 782.1
   * - register to core, hold
     - 6.2
     - 61.3
     - -20.9
     - +6.2

The whole top at sign-off's port budgets (``make reference-timing``) keeps
setup +4.3 ps at SS, +148.8 ps at TT and +217.8 ps at FF, and hold +18.0 ps
at SS, +18.1 ps at TT and +6.2 ps at FF (a crossing). ``make
clock-relation`` passes with ``reg_clk`` at either edge of the window at SS
and FF, and fails at 70 ps (register to core hold -3.8 ps, core to register
hold -2.9 ps at FF), so the ECO's top keeps hold for ``reg_clk`` from 66 ps
before to 67 ps after ``clk``.

Sign-off of the ECO's configuration, frozen check, DRC and LVS are given in
``runs/signoff_run_5.rst``.

What is not checked here
------------------------

* The hold cells go on the inputs of the register block's read data and on
  one register's output; the register block's own paths are slower by
  them, with over 200 ps of setup slack left at SS (checked by the timing
  above, not by a separate report).
* The ECO runs of 50 ps and runs 2 and 3 were not kept; their databases
  were overwritten, and their figures above are from their logs.

.. figure:: images/top_eco_clock_window_routed.png

   The ECO's routed top (ECO run 4, ``11_clock_window``, picture by
   ``make BLOCK=kvb_top build/kvb_top/images/11_clock_window.png``). The 46
   hold cells stand at the register block by the north edge, between
   x = 320 and 354 um, and are too small to show at this scale.
