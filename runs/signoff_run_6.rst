Release 1.3: make signoff from a clean checkout, with the functional ECO
========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RUN="signoff run -j 12
--record" SIGNOFF_PARTITION_RUN="signoff run -j 4 --record"`` ran on a
fresh clone of commit e3190f5 with an empty ``build/`` and an empty HOME,
from 09:36 to 11:38 (122.5 minutes). Beside it ran, for the first hour, a
sign-off run of the top on the work tree's build (stopped at DRC) and a CI
trial. Its summary (``build/signoff/steps/summary.txt``)::

   step                         result        min  verdict
   layout-kvb_slice             pass          2.9  
   layout-kvb_centre            pass          1.8  
   layout-kvb_top               pass         41.0  
   functional-kvb_slice         pass          1.7  
   functional-kvb_centre        pass          1.6  
   functional-kvb_top           pass          6.2  
   signoff-kvb_slice_functional pass         43.3  SIGNOFF PASS kvb_slice_functional: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   signoff-kvb_centre_functional pass         32.6  SIGNOFF PASS kvb_centre_functional: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, record
   signoff-kvb_top_functional   pass         69.0  SIGNOFF PASS kvb_top_functional: 30 passed; not applicable: lock, antenna, rebuilt, record
   handoff                      pass          2.6  
   check-release-check          pass          0.1  
   check-released-top           pass          0.0  
   check-check-vt               pass          0.2  
   check-check-reset-x          pass          0.0  
   check-scan-shift             pass          0.8  
   check-flat-timing            fail (2)      1.7  
   check-clock-relation         pass          0.3  
   check-floorplan-check        pass          0.1  
   wall time: 122.5 min
   signoff: FAIL, 1 step(s) did not pass: check-flat-timing

The three configurations end SIGNOFF PASS. ``lock`` is not applicable
in a clone, and ``signoff lock`` passes in the work tree; ``record``
wrote the runs' figures to ``runs/signoff.csv``, which is committed.

The layouts
-----------

The layouts were rebuilt from committed files and came out as the
releases': the slice's and the centre's ``10_final.def`` have the sha256
that the functional ECO's start check holds (``e2c3cb62...``,
``e7ca9004...``), the top's ``10_final.def`` is release 1.1's
(``ded3fac6...``) and its ``11_clock_window.def`` release 1.2's
(``c1d71878...``). The functional ECOs' DEFs equal the work tree's:
slice ``905a3df7...``, centre ``7f870983...``, top ``146f58a4...``.

The top's sign-off
------------------

::

   PASS  frozen       6 of 6 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 1043 s
   PASS  slack        36 of 36 items passed, 1045 s
   PASS  clocks       16 of 16 items passed, 1484 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  lvs          7 of 7 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 4124 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   SIGNOFF PASS kvb_top_functional: 30 passed; not applicable: lock, antenna, rebuilt, record

Setup +4.7 ps at SS, hold +6.3 ps at FF (the window's crossings), port
registers within 50.3 ps of their mean, clock-pin slew 54.3 ps, static drop
1.78%, power 519.2 mW at TT (an estimate), 39,017 placed cells, no router
violation, DRC clean on 456 of the die's 2,278 windows. The figures of each
level are in ``functional_eco_1.rst`` and ``runs/signoff.csv``.

The project's own checks
------------------------

- Flat timing failed in the run: setup -9.6 ps at SS on ``q_tready``,
  against an output budget counted from ``u_slice_1/u_kbank_1.entry_data[96]``,
  the flat design's register nearest the mean, read at its early arrival
  with a reconvergence credit. Commit d65ad58 moves the functional mode's
  budgets by the arrivals of the top's sign-off reference registers, and
  ``make flat-timing`` on the same build then passes: setup +4.3 ps at SS,
  hold +6.3 ps at FF (func), +6,040.8 ps and +5.2 ps (shift).
- Clock relation: PASS at SS and FF with ``reg_clk`` at -60 and +60 ps
  (worst hold +6.3 ps at FF, worst setup 449.6 ps at SS).
- Scan shift: all 7 chains of the released, the clock window ECO's and the
  functional ECO's top (longest 15,398 flops), and the 4 chains of each
  partition's release and ECO netlists.
- Four-state reset: 0 of 2,600 control output samples unknown, on the RTL,
  the patched RTL and the top's release synthesis netlist.
- SLVT share: 8.18% of the top's 39,017 cells, 0% in the partitions.
- Floorplan and scan, released macros, released top: pass.
- Hand-off: every view of the three levels from the functional ECOs'
  databases, with a manifest of every file.

The checks again at 61ff5ec
---------------------------

After commit 61ff5ec the clean clone was brought to it and the project's
eight checks were run again on the same build, each with ``make
THREADS=8 <check>``: release-check, released-top, check-vt, check-reset-x
(now with the functional top's netlist as well), scan-shift, flat-timing
(setup +4.3 ps at SS, worst hold +5.2 ps), clock-relation and
floorplan-check all pass.

Not done in this run
--------------------

- ``signoff run --release`` on the three configurations.
- The whole ``make signoff`` was not run again after commit d65ad58, which
  changes flat timing's port budgets and adds the functional top's netlist
  to the four-state reset check; the checks alone were run again (above).
