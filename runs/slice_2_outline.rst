Slice run 2: outline for the top
================================

The same RTL, synthesized again with the functional constraints (54,224
cells, 7,211 flops), was placed in the 150 x 147 um die that run 1 worked out.

Result
------

::

  PASS slice utilization: 51.3% of a 148.88 x 145.80 um core (11139 um2 of cells, taps and macros), limit 52%
  3_place: WNS -46.9 ps, TNS -567.7 ps
  4_scan_stitch: WNS -57.5 ps, TNS -1023.7 ps
  5_detail: WNS 50.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - die (um)
     - 171 x 168
     - 150 x 147
   * - utilization
     - 39.1%
     - 51.3%
   * - WNS / TNS after global placement and stitching (ps)
     - -139.7 / -5052
     - -57.5 / -1024
   * - WNS / TNS after repair (ps)
     - -55.4 / -192
     - 50.1 / 0

The outline 150 x 147 um was taken for the top, which then measures
659.5 x 329.7 um.

Failing paths
-------------

All failing paths at placement end in the end unit. The worst starts at a
control flop with a fanout of about 40 and goes through the operand select
into a full FP32 multiply in one cycle::

   69.6   69.6 v u_end.rescale_valid[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   58.8  303.2 v rebuffer1651/Y (BUFx3_ASAP7_75t_L)          fanout 40
  109.6  530.3 v u_end.g_mul[2].u_mul._1716_/SN (FAx1_ASAP7_75t_R)
  132.0  662.3 ^ u_end.g_mul[2].u_mul._1717_/SN (FAx1_ASAP7_75t_R)
   37.1 1093.2 ^ u_end.g_mul[2].u_mul._1836_/Y (XOR2x1_ASAP7_75t_R)
                -57.5   slack (VIOLATED)

The second group runs from ``u_end.end_group`` through the adder operand
select into ``u_end.g_add[k].u_add.summed_q`` (-29.8 ps). The RTL fix is to
register the multiplier and adder operands after the select, so that the
select's fanout is not in the same cycle as the arithmetic. The multiplier
uses full-adder cells (``FAx1``, about 120 ps each) that synthesis chose.

Stitching made the worst path 10.6 ps slower, because each flop's ``QN`` now
also drives the next flop's scan input.

Not checked
-----------

Hold and congestion were not looked at. The macros' timing is from their
typical view with a 10% derate.
