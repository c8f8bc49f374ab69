make signoff from a clean checkout, commit 372da1f
==================================================

``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` ran once
on a fresh clone of commit 372da1f (the flow of top run 82), from 22:57 to
00:42, with an empty ``build/``. A first attempt on another clone was
stopped: a hand-off test started in that clone at another thread count laid
the slice out again under the running top sign-off, so the run was begun
again from a fresh clone. Its summary (``build/signoff/steps/summary.txt``)::

   step                         result        min  verdict
   layout-kvb_slice             pass          1.8  
   layout-kvb_centre            pass          1.2  
   layout-kvb_top               pass         19.9  
   signoff-kvb_slice            pass         25.4  SIGNOFF PASS kvb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-kvb_centre           pass         16.8  SIGNOFF PASS kvb_centre: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-kvb_top              pass         75.8  SIGNOFF OPEN kvb_top (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   handoff                      pass          0.6  
   check-release-check          pass          0.1  
   check-check-vt               pass          0.1  
   check-check-reset-x          pass          0.0  
   check-scan-shift             pass          0.2  
   check-flat-timing            fail (2)      1.4  
   check-floorplan-check        pass          0.1  
   wall time: 104.4 min
   signoff: FAIL, 1 step(s) did not pass: check-flat-timing

The top's layout is top run 82's (same flow, same thread count; the layout
step's final figures are the same: setup +4.1 ps, hold +11.3 ps in the
flow). The top's sign-off with ``--record`` wrote its figures to
``runs/signoff.csv``: setup +3.9 ps at SS, hold +11.3 ps at FF, power
519.1 mW at TT, IR drop 1.77%, port-register skew 49.5 ps (window 55.5),
clock-pin slew 54.3 ps at TT. It ends SIGNOFF OPEN with 27 checks passed
and ``electrical`` open (4 slew pins at SS, the pending row).

Flat timing fails: setup -9.3 ps at SS in the functional mode (one
endpoint, TNS -9.3 ps), hold +18.0 ps at SS and +8.8 ps at FF. Sign-off's
own timing of the top, with the partitions' views, passes at +3.9 ps; the
flat netlists see 13 ps less on that path. This is a listed miss; its path
was not read in this session.

The other own checks pass: released macros, SLVT share, four-state reset,
scan shift through every chain, floorplan. ``signoff run --release`` was not
run in this session.
