Slice runs 3 to 5: end unit registered, strap budget restored
=============================================================

The RTL registered the end multipliers' factors and built the dual-issue tree
from the idle lane accumulators, which took the slice from 54,224 to about
48,000 cells (6,732 flops). Runs 3 to 5 placed three netlists of this RTL in
the same 150 x 147 um outline. Run 3 still had the strap's zero input delay,
and runs 4 and 5 time ``slice_id`` like every other input.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 5
   * - cells after synthesis
     - 54,224
     - 47,928
     - 48,023
   * - utilization
     - 51.3%
     - 47.8%
     - 47.0%
   * - WNS / TNS after global placement (ps)
     - -46.9 / -568
     - -56.9 / -494
     - -159.9 / -583
   * - WNS / TNS after stitching (ps)
     - -57.5 / -1,024
     - -62.6 / -1,203
     - -159.9 / -1,113
   * - WNS / TNS after repair (ps)
     - 50.1 / 0
     - 60.1 / 0
     - -57.9 / -106

.. image:: images/slice_5_placement.png

The placed slice of run 5 (above) keeps the K banks on the west side, the V
banks on the east side, the query buffers at the outer edge and the
accumulator buffer at the inner edge, with the hold-buffer strips empty in
front of their pins. The multiplier paths of run 2 are gone. What fails now::

  -159.9  slice_id[2] (in) -> u_query_gate.u_icg/ENA
  -141.1  slice_id[2] (in) -> qb_write$_SDFF_PP0_/D
   -38.4  u_end.end_group[1] -> u_end.g_add[0].u_add.summed_q[20]
   -31.6  u_score_control.stage_dual[11] -> g_lane[6].u_lane.u_accumulator.summed_q[21]

Causes in the RTL
-----------------

``kvb_slice`` registers the strap as ``slice_id_q`` but still matches
``qb_beat`` against the ``slice_id`` port (``qb_mine``), so the query write
enable and the query clock gate see an input 878 ps into the cycle. Using
``slice_id_q`` there removes the two worst paths.

``u_end.end_group`` selects the operands of the end unit's FP32 adders, and
the select (fanout about 30 after buffering) shares a cycle with the whole
add. ``u_score_control.stage_dual`` likewise selects the lane accumulator's
operand for dual issue in the same cycle as its FP32 add. Registering the
selected operands, or decoding the select a cycle earlier, would take 40 to
60 ps off each.

A first clock tree on run 5 (``make clock``, before any repair) gave WNS
-337.3 ps and TNS -3,033 ps with the ports budgeted from the tree::

  -337.3  slice_id[2] (in) -> u_query_gate.u_icg
  -190.6  ld_in_valid (in) -> u_load_gate.u_icg
  -101.1  slice_id[1] (in) -> qb_write$_SDFF_PP0_
  setup skew 260.6 ps (u_end.group_valid[1] at 324 ps, u_end_gate.u_icg at 83 ps)

The clock gates sit near the root of the tree, 240 ps ahead of their flops,
so an enable that comes straight from an input (``ld_in_valid`` into the load
capture gate, the strap into the query gate) loses that much again. These
enables must come from registered inputs as well.

Stitching costs 6 to 11 ps on the worst internal path, because each flop's
``QN`` also drives the next flop's scan input.

Not checked
-----------

Hold, congestion and routing were not looked at for the slice. The macros'
timing is from their typical view with a 10% derate. Utilization will rise
with hold buffers after the clock tree, for which the 4 um strips in front of
the macro pins are kept.
