Release 1.1: make signoff and signoff run --release from a clean checkout
=========================================================================

``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` ran once
on a fresh clone of commit 1e89d7d, whose flow is that of top run 83
(``top_13_limit_rounds.rst``; no flow, constraint or RTL file changed after
commit b7a7f76 of ``signoff_run_3.rst``), on a new machine with an empty
``build/``, from 06:15 to 10:09 (234.0 minutes). Beside it, on the same machine and the
same build, ran the ``--release`` runs of every level and a CI trial, so its
wall time is longer than the run alone would take. Its summary
(``build/signoff/steps/summary.txt``)::

   step                         result        min  verdict
   layout-kvb_slice             pass          4.8
   layout-kvb_centre            pass          3.0
   layout-kvb_top               pass         56.7
   signoff-kvb_slice            pass         59.2  SIGNOFF PASS kvb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-kvb_centre           pass         37.5  SIGNOFF PASS kvb_centre: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-kvb_top              pass        167.0  SIGNOFF PASS kvb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   handoff                      pass          7.6
   check-release-check          pass          0.1
   check-check-vt               pass          0.2
   check-check-reset-x          pass          0.1
   check-scan-shift             pass          0.6
   check-flat-timing            pass          2.5
   check-floorplan-check        pass          0.2
   wall time: 234.0 min
   signoff: PASS, every step passed

``lock`` is not applicable in a clone outside the project's work area,
where the locked limits it compares with are not at hand; ``signoff lock``
passes in the work tree on the same commit.

The layouts were rebuilt from committed files. The top's ECO stage gave the
same figures as top run 83 (``9_eco: ss setup WNS 4.3 ps, ff hold WNS
7.9 ps``, 4 nets over a limit before round 2, 2 before round 3, none before
round 4) and the final stage's report the same -11.9 ps on ``q_tready``
that ``top_13_limit_rounds.rst`` explains. The top's ``10_final.def`` has
sha256 ``ded3fac6ff696580637514ed195553c08031328df1c8c592dee8bcc5ed18e61c``
(the final stage's log); the checksum of run 83's own DEF was not recorded,
so this is the first one on record.

The top's sign-off
------------------

Every check that applies passes, DRC on 456 of the die's 2,278 windows as
the deck draws them (303,244 markers in 14 rules that stock blocks break
too are not judged, as the command says). The run wrote the top's figures
to ``runs/signoff.csv`` with ``--record``; they equal those of the run of
commit b7a7f76 (``signoff_run_3.rst``) to the last digit:

.. list-table::
   :header-rows: 1

   * - figure
     - kvb_top
   * - setup slack, worst of SS, TT and FF in both modes
     - +4.7 ps at SS, ``func`` (TT +148.7 ps, FF +217.8 ps)
   * - hold slack
     - +7.9 ps at FF (SS +18.3 ps, TT +18.1 ps)
   * - port registers from their mean (window 55.5 ps)
     - 50.2 ps
   * - clock-pin slew (kit's 60 ps)
     - 54.3 ps
   * - mean clock arrival, ``core_clk`` registers
     - 586.6 ps SS, 434.9 ps TT, 346.2 ps FF
   * - mean clock arrival, ``reg_clk`` registers
     - 616.3 ps SS, 424.4 ps TT, 314.2 ps FF
   * - static IR drop (2% in the top's grid)
     - 1.78% (12.4 mV)
   * - power at TT, sustained workload (estimate: SRAMs' typical-only model
       and stated power)
     - 519.1 mW, of which 506.3 mW in the partitions
   * - router violations, DRC violations judged
     - 0, 0
   * - wire length
     - 912,940 um
   * - timed endpoints
     - 37,898
   * - mutants killed (all, control)
     - 93.3%, 80.0%

``signoff run --release``
-------------------------

Each level on the same build, with its own ``--out``:

- ``kvb_centre`` (3 jobs, 07:00 to 07:54): SIGNOFF PASS, 26 passed; not
  applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults.
- ``kvb_slice`` (3 jobs, 07:19 to 08:34): SIGNOFF PASS, 28 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults.
- ``kvb_top`` (12 jobs, 09:22 to 11:36; earlier tries were stopped, see
  "Memory"): SIGNOFF PASS, 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, faults. ``record`` passed its 19 items against
  ``runs/signoff.csv``; ``drc`` took 134 minutes of the run.

Exit criteria 1 to 3 in this run
--------------------------------

1. Every level at item 6: ``kvb_slice``, ``kvb_centre`` and ``kvb_top``
   end SIGNOFF PASS in ``make signoff`` and again under ``--release``.
2. No netlist with a 64x256 macro: ``release-check`` passes (32
   ``fakeram_256x64`` and 24 ``fakeregfile_64x64`` in the whole design).
3. The sustained workload gives 32 cycles per pair with 8 lanes (256/lanes)
   at a block fill of 64 cycles, and the directed latency is at most 102
   cycles against 104 (sign-off's bench figures at every level in this run).

The project's own checks
------------------------

- Flat timing across the hierarchy, with sign-off's netlists and extraction
  of every level: setup +4.4 ps at SS and hold +7.9 ps at FF in both modes
  (PASS, 2.5 minutes).
- Scan shift: all 7 chains of the top shift (longest 15,398 flops; chains 5
  and 6, the top's own flops, 2,905 each).
- Four-state reset: 0 of 2,600 control output samples unknown after reset.
- SLVT share: 8.19% of the routed top's 38,967 cells (limit 32%).
- Floorplan and scan: 49 items pass.
- Released macros: only ``fakeram_256x64`` (32) and ``fakeregfile_64x64``
  (24).

Hand-off
--------

``make handoff`` (in the run, 7 minutes) wrote 33 views
(``build/handoff/manifest.tsv``) from the final databases of top run 83,
slice run 18 and centre run 12, every level's timing models and SPEF from
its extraction. Sign-off judges the partitions' views where the top reads
them; nothing judges the top's own views (doc/integration.rst).

CI
--

A CI trial from a fresh clone of commit 1e89d7d with an empty HOME passed
7 of 7 steps in 38.1 minutes (07:54 to 08:33) with 3 sign-off jobs, beside
the top's sign-off and the partitions' ``--release`` runs.

Memory
------

A first ``--release`` run of the top, started at 07:19 with 4 jobs beside
the top's sign-off in ``make signoff``, the partitions' ``--release`` runs
and the CI trial, was killed by the kernel for want of memory at about
07:32 (47 GB on this machine; one sign-off process of the top holds about
12 GB). It was started again at 08:44 with 4 jobs, beside the top's
sign-off alone, and stopped at 09:21, after 17 passed checks, because at 4
jobs its ``drc`` would have taken over three hours; it was started a third
time at 09:22 with 12 jobs and a raised out-of-memory score, so that the
kernel would stop it first rather than the run of ``make signoff``. Its
peak beside ``make signoff`` was 39.7 GB in use.
