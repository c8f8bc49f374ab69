Release 1.2: make signoff from a clean checkout, with the clock window ECO
==========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RUN="signoff run -j 12
--record"`` ran on a fresh clone of commit 7d3126b with an empty ``build/``
and an empty HOME, from 21:38 to 23:23 (104.6 minutes). Beside it ran the
sign-off of the ECO's configuration on the work tree's build (``--record``
without DRC, then ``--release``) and, for a while, a CI trial. Its summary
(``build/signoff/steps/summary.txt``)::

   step                         result        min  verdict
   layout-kvb_slice             pass          4.4
   layout-kvb_centre            pass          3.1
   layout-kvb_top               pass         77.7
   signoff-kvb_slice            pass         76.8  SIGNOFF PASS kvb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-kvb_centre           pass         54.0  SIGNOFF PASS kvb_centre: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-kvb_top_clock_window fail (137)   16.4  no verdict line in its log
   handoff                      pass          6.4
   check-release-check          pass          0.2
   check-released-top           pass          0.0
   check-check-vt               pass          0.2
   check-check-reset-x          pass          0.1
   check-scan-shift             pass          1.0
   check-flat-timing            pass          2.9
   check-clock-relation         pass          0.6
   check-floorplan-check        pass          0.2
   wall time: 104.6 min
   signoff: FAIL, 1 step(s) did not pass: signoff-kvb_top_clock_window

The sign-off of the ECO's configuration was killed by the kernel for want of
memory 16 minutes in (status 137; its process held 16.4 GB, beside the work
tree's ``--release`` run of the same configuration, 12.6 GB, and the CI
trial's Verilator builds on a 47 GB machine). That step was run again on the
same build with the command that ``make signoff`` gives it, ``signoff run -j 8
--record signoff/kvb_top_clock_window.toml``, after the CI trial was
stopped; its result is under "The ECO's sign-off" below. ``make signoff``
was not run a second time as a whole.

The layouts
-----------

The layouts were rebuilt from committed files and came out as in release
1.1: the slice's and the centre's ``10_final.def`` and the slice's timing
views are byte for byte those of the release 1.1 run, and the top's
``10_final.def`` has release 1.1's sha256 ``ded3fac6...``
(``make released-top`` passes). The ECO then gave the figures of
``top_15_clock_window_eco.rst`` (46 cells, 79 nets routed again; three
rounds), and its ``11_clock_window.def`` (sha256 ``c1d71878...``) equals
the work tree's, on which the ``--release`` run below ran. Its timing at
sign-off's port budgets passes at SS, TT and FF (setup +4.3 ps at SS, hold
+6.2 ps at FF).

The project's own checks
------------------------

- Flat timing across the hierarchy on the ECO's top, with the window's SDC
  in the functional mode: setup +4.4 ps at SS, hold +6.2 ps at FF (func),
  shift +6,040.7 ps and +7.9 ps (PASS). It read the netlist and extraction
  that the killed sign-off run had already written.
- Clock relation: PASS at SS and FF with ``reg_clk`` at -60 and +60 ps
  (worst hold +6.2 ps at FF); the released top fails it at the same window
  (hold -45.0 ps and -20.9 ps at FF, ``make clock-relation
  CLOCK_STAGE=10_final`` in the work tree), and the ECO's top fails at 70 ps.
- Scan shift: all 7 chains of the top shift, on the released and on the
  ECO's netlist (longest 15,398 flops).
- Four-state reset: 0 of 2,600 control output samples unknown, on the RTL
  and the synthesis netlist, with all seven scan outputs.
- SLVT share: 8.18% of the ECO top's 39,013 cells (limit 32%).
- Floorplan and scan: pass. Released macros: only ``fakeram_256x64`` (32)
  and ``fakeregfile_64x64`` (24).
- Hand-off: every view of the three levels, the top's from the ECO's
  database, and a manifest of all 57 files of the folder.

The ECO's sign-off
------------------

After the kill, ``signoff run -j 8 --record signoff/kvb_top_clock_window.toml``
was started again on the same build at 23:24, beside the work tree's
``--release`` run. Both reached DRC by about 00:00, and at 6 and 8 jobs
DRC's 456 windows of about 3.5 minutes each would have run past 02:30, so
both were stopped. A run of every check but DRC, with ``--record``, then
ran on the clean build alone but for a CI trial (``signoff run -j 9
--record --only`` with every check except ``drc``, 00:00 to 00:55)::

   PASS  frozen       7 of 7 items passed, 718 s
   PASS  slack        36 of 36 items passed, 1919 s
   PASS  mutants      2 of 2 items passed, 2111 s
   PASS  lvs          7 of 7 items passed, 2809 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL kvb_top_clock_window (not signed off): 28 passed; not applicable: lock, antenna, rebuilt, faults, record; not run: drc

The 17 figures that it wrote to ``runs/signoff.csv`` equal those of the
same run on the work tree's build. ``lock`` is not applicable in a clone;
``signoff lock`` passes in the work tree.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO top (release 1.2)
     - released top (release 1.1)
   * - setup slack at SS, TT, FF (func)
     - +4.7, +148.7, +217.8 ps
     - +4.7, +148.7, +217.8 ps
   * - hold slack at SS, TT, FF (func)
     - +18.3, +18.1, +6.1 ps (the window's crossings)
     - +18.3, +18.1, +7.9 ps (no window)
   * - frozen against the released top
     - 46 cells added; none moved, removed or resized; 79 nets routed again
     - not applicable
   * - port registers from their mean, clock-pin slew
     - 50.2 ps, 54.3 ps
     - 50.2 ps, 54.3 ps
   * - static IR drop, power at TT (estimate)
     - 1.78%, 519.1 mW
     - 1.78%, 519.1 mW
   * - placed cells, wire length
     - 39,013, 912,974 um
     - 38,967, 912,940 um
   * - router violations, LVS
     - 0, pass
     - 0, pass
   * - DRC
     - not run
     - 0 judged violations on 456 windows

Not done in this run
--------------------

- Sign-off's DRC of the ECO's top, so its configuration has no SIGNOFF
  PASS. Release 1.2 is not signed off.
- ``signoff run --release signoff/kvb_top_clock_window.toml``: started on
  the work tree's build, which holds the same ECO DEF, and stopped at DRC.
- ``make signoff`` as one whole run with every step passing; it needs the
  machine to itself while the top's sign-off runs (16.4 GB).

The commits after 7d3126b change documents, run records, the testbench's
notes and one comment of ``eco/clock_window/eco.tcl``; the ECO rerun from
that script gives the same DEF.
