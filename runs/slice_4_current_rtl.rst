Slice run 6: end unit and P x V control changes
===============================================

The slice RTL that starts the end sequence a cycle earlier, decides each
P x V strobe from registered flags and gives each end-unit multiplier its own
first-block select (48,105 cells, 6,864 flops) was placed in the
150 x 147 um outline with 6 threads. Its views were then read by top run 13.

Result
------

::

  PASS slice utilization: 47.8% of a 148.88 x 145.80 um core (10385 um2 of cells, taps and macros), limit 52%
  3_place: WNS -183.8 ps, TNS -1917.9 ps
  4_scan_stitch: WNS -183.8 ps, TNS -2968.2 ps
  5_detail: WNS -78.6 ps, TNS -155.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - cells after synthesis
     - 48,023
     - 48,105
   * - WNS / TNS after stitching (ps)
     - -159.9 / -1,113
     - -183.8 / -2,968
   * - WNS / TNS after repair (ps)
     - -57.9 / -106
     - -78.6 / -155
   * - worst path not from ``slice_id``, after repair (ps)
     - +5.1
     - +14.7

Only the two strap paths miss after repair. Every other endpoint meets, the
next worst being ``u_end.g_add[1].u_add.delay[0][11]`` to
``u_end.g_mul[1].u_mul.raw_q[39]`` with 14.7 ps to spare::

  878.0  878.0 ^ input external delay
   16.9  894.9 ^ slice_id[0] (in)
   ... four inverters across the slice, 92 ps ...
   45.6 1032.5 ^ _07447_/Y (XNOR2x1_ASAP7_75t_L)
   41.4 1074.0 ^ _07448_/Y (AND4x1_ASAP7_75t_L)
   23.4 1097.4 ^ u_query_gate._02_/Y (OR2x2_ASAP7_75t_L)
              -78.6   slack (VIOLATED)   at u_query_gate.u_icg/ENA

Cause
-----

``qb_mine`` still compares ``qb_beat`` with the ``slice_id`` port, which
arrives 878 ps into the cycle at the inner edge, and the query gate stands
near the query buffers at the outer edge. Once the query match uses
``slice_id_q``, the slice meets the -56 ps target with about 15 ps to spare.
The strap pins stay on the inner edge, where the slice port contract puts
them.

A later placement in the same build folder, with another engineer's
uncommitted changes to the slice floorplan and clock tree, gave -56.9 ps
after repair on the same two paths (-134.9 ps after stitching).

Not checked
-----------

Hold and detailed routing were not looked at. The global route of the
placed slice overflows by 51 tracks (M6 at 38.7% of its resources), which is
what top run 13 uses for the query-chain estimate. The macros' timing is
from their typical view with a 10% derate.
