make signoff from a clean checkout of b7a7f76: every level signed off
=====================================================================

This run's top ``--release`` run was cut off (below); release 1.1 is the
run of ``signoff_run_4.rst``.

``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` ran once
on a fresh clone of commit b7a7f76 (the flow of top run 83,
``top_13_limit_rounds.rst``), from 03:12 to 05:19, with an empty
``build/``. From 03:39 the partitions' ``--release`` runs, from 04:06 the
top's ``--release`` run and from 04:22 a CI trial ran on the same machine
beside it, so its wall time is longer than the run alone would take. Its
summary (``build/signoff/steps/summary.txt``)::

   step                         result        min  verdict
   layout-kvb_slice             pass          1.9
   layout-kvb_centre            pass          1.1
   layout-kvb_top               pass         22.9
   signoff-kvb_slice            pass         26.3  SIGNOFF PASS kvb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-kvb_centre           pass         16.8  SIGNOFF PASS kvb_centre: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   signoff-kvb_top              pass         97.0  SIGNOFF PASS kvb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   handoff                      pass          2.5
   check-release-check          pass          0.1
   check-check-vt               pass          0.1
   check-check-reset-x          pass          0.0
   check-scan-shift             pass          0.2
   check-flat-timing            pass          1.3
   check-floorplan-check        pass          0.1
   wall time: 126.6 min
   signoff: PASS, every step passed

``lock`` is not applicable in a clone outside the project's work area,
where the locked limits it compares with are not at hand; ``signoff lock``
passes in the work tree on the same commit. The top's layout of this run is
top run 83's: its ``10_final.def`` has the same checksum as the one of the
run recorded in ``top_13_limit_rounds.rst``.

The top's sign-off
------------------

Every check that applies passes, DRC on 456 of the die's 2,278 windows as
the deck draws them (303,244 markers in 14 rules that stock blocks break
too are not judged, as the command says). The run wrote the top's figures
to ``runs/signoff.csv`` with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - kvb_top
   * - setup slack, worst of SS, TT and FF in both modes
     - +4.7 ps at SS (``u_ingress.u_bus_data`` into ``g_query_column[1]``)
   * - hold slack
     - +7.9 ps at FF (``u_ingress.u_port_data`` into ``u_ingress.g_row[0]``)
   * - port registers from their mean (window 55.5 ps)
     - 50.2 ps
   * - clock-pin slew (kit's 60 ps)
     - 54.3 ps at TT
   * - mean clock arrival, ``core_clk`` registers
     - 586.6 ps SS, 434.9 ps TT, 346.2 ps FF
   * - static IR drop (2% in the top's grid)
     - 1.78% (12.4 mV)
   * - power at TT, sustained workload (estimate: SRAMs' typical-only model
       and stated power)
     - 519.1 mW, of which 506.3 mW in the partitions
   * - wire length
     - 912,940 um
   * - timed endpoints
     - 37,898

The slice and the centre end SIGNOFF PASS as in their earlier recorded runs
(slice run 18 and centre run 12, the same layouts).

``signoff run --release``
-------------------------

On the same clone, each level with its own ``--out``:

- ``kvb_centre`` (3 jobs, from 03:39): SIGNOFF PASS, 26 passed.
- ``kvb_slice`` (3 jobs, from 03:41): SIGNOFF PASS, 28 passed.
- ``kvb_top`` (4 jobs, from 04:06): no verdict. The session's machine
  stopped while the run's ``drc``, ``levels``, ``goals`` and ``record``
  checks were still running; every other check of the run had passed by
  then. The top's ``--release`` run was made again on a new machine in the
  release 1.1 run of commit 1e89d7d (``signoff_run_4.rst``).

Exit criteria 1 to 3 in this run
--------------------------------

1. Every level at item 6: ``kvb_slice``, ``kvb_centre`` and ``kvb_top``
   end SIGNOFF PASS.
2. No netlist with a 64x256 macro: ``release-check`` passes (32
   ``fakeram_256x64`` and 24 ``fakeregfile_64x64`` in the whole design).
3. The sustained workload gives 32 cycles per pair with 8 lanes (256/lanes)
   at a block fill of 64 cycles, and the directed latency is at most 102
   cycles against 104 (the top's bench figures in this run).

The project's own checks
------------------------

- Flat timing across the hierarchy, with sign-off's netlists and extraction
  of every level: setup +4.4 ps at SS and hold +7.9 ps at FF in both modes
  (PASS).
- Scan shift: all 7 chains of the top shift (longest 15,398 flops), and each
  of the 36 partition chains passes once.
- Four-state reset: 0 of 2,600 control output samples unknown after reset,
  on the RTL and on the top's synthesized netlist.
- SLVT share: 8.19% of the routed top's 38,967 cells, 0% in the slice and
  the centre (limit 32%).
- Floorplan and scan: 49 items pass.
- Released macros: only ``fakeram_256x64`` and ``fakeregfile_64x64``.

Hand-off
--------

``make handoff`` (in the run) wrote 33 views (``build/handoff/manifest.tsv``)
from the final databases of top run 83, slice run 18 and centre run 12,
every level's timing models and SPEF from its extraction (the top's by
OpenROAD from DEF, as its flow and sign-off extract it). Sign-off judges the
partitions' views where the top reads them; nothing judges the top's own
views (doc/integration.rst).

CI
--

A CI trial from a fresh clone of commit f4a0ff5 with an empty HOME passed
7 of 7 steps in 30.5 minutes with 3 sign-off jobs, beside the two top
sign-off runs above.
