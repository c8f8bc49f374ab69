Release 1.0: one make signoff from a clean checkout
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once on a fresh clone of
commit ce904f2 (the flow of top run 64), from 12:36 to 14:08, with an empty
``build/``. It laid out the slice, the centre and the top, signed off each
level (partitions with 4 jobs, the top with 8), built the hand-off views and
ran the project's own checks. Its summary
(``build/signoff/steps/summary.txt``)::

   step                         result        min  verdict
   layout-kvb_slice             pass          1.5
   layout-kvb_centre            pass          1.0
   layout-kvb_top               pass          9.0
   signoff-kvb_slice            pass         22.6  SIGNOFF PASS kvb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-kvb_centre           pass         15.0  SIGNOFF PASS kvb_centre: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-kvb_top              fail (1)     67.3  SIGNOFF FAIL kvb_top (not signed off): 21 passed; failed: drc, lvs, record; open: power, ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff                      pass          0.5
   check-release-check          pass          0.0
   check-check-vt               pass          0.1
   check-check-reset-x          pass          0.0
   check-scan-shift             pass          0.2
   check-flat-timing            fail (2)      0.0
   check-floorplan-check        pass          0.1
   wall time: 91.6 min

The top's layout of the release run is the same file as top run 64's (its
``10_final.def`` has the same checksum).

``signoff run --release``
-------------------------

On the same clone, after the partitions' sign-off, each with its own
``--out`` and 2 jobs: ``SIGNOFF PASS kvb_slice`` (28 passed) and
``SIGNOFF PASS kvb_centre`` (26 passed). ``--release`` was not run at the
top, whose plain run already fails.

The top's failed and open checks
--------------------------------

- ``drc`` and ``lvs`` failed only on their pending rows, which said that the
  checks had not been run on this layout; both pass on it (DRC on 456 of
  2,278 windows, as the deck draws them; LVS traces the GDS to the cells'
  pins). The rows are removed.
- ``record``: runs/signoff.csv holds the top's figures of run 52, and this
  run was not made with ``--record``.
- ``power`` and ``ir`` stopped on the top's own configuration, which named
  the slices' SRAMs as macros of the top. With that entry removed after the
  run (commit f60cdbe), run 64 gives power 518.74 mW (passes) and IR drop
  1.95% on VDD and 2.02% on VSS against 2% (open).
- ``slack``: setup -447.9 ps at SS (u_core_run.stage[4] to
  u_ingress.k_quiet, 715 endpoints), -35.4 ps at TT; hold -110.6 ps at SS,
  -91.6 ps at TT and -88.7 ps at FF on stream inputs.
- ``clocks``: port registers up to 144 ps from the mean at SS (30 of
  1,203), clock-pin slew up to 117 ps at TT (1,157 of 5,870 pins).
- ``electrical``: slew up to 4.9 ns on the scan-enable tree.

Exit criteria 1 to 3 in this run
--------------------------------

1. Every level at item 6: the slice and the centre sign off; the top does
   not (above).
2. No netlist with a 64x256 macro: ``release-check`` passes.
3. The sustained workload gives 32 cycles per pair with 8 lanes (256/lanes)
   at a block fill of 64 cycles, and the directed latency is 102 cycles, at
   most 104 (the top's bench figures in this run).

The project's own checks
------------------------

The scan shift simulation shifts all 7 chains of the top (longest 15,398
flops), the reset check and the SLVT share and floorplan checks pass. Flat
timing stopped in this run on the names of sign-off's SPEF files and on 574
drivers without load in the centre; with both fixed after the run (commit
22e2056) it ran on this run's layouts: setup -448.9 ps at SS, hold -106.8 ps
at SS and -73.9 ps at FF, so it fails.
