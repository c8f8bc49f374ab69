Top run 1: every unit in its region
===================================

The first top placement (46,665 cells of its own, 10,207 flops, on the
150 x 147 um slice) kept every unit to its planned place with a region: the
ingress in the west strip, the egress in the east strip, the registers in the
middle of the north strip, each score column in the middle channel between
its two slices, and the softmax and arbiter in the central column gap and 80 um
of the middle channel on each side of it.

Result
------

::

  3_place: WNS -1219.5 ps, TNS -1545367.6 ps
  4_scan_stitch: WNS -1233.8 ps, TNS -1768646.7 ps
  [ERROR DPL-0036] Detailed placement failed.

The worst path stayed inside the softmax and was made of wire::

   206.3  206.3 ^ u_softmax.score_token[3]$_SDFFE_PP0P_/QN    40.0 fF
   180.1 1136.8 ^ rebuffer16625/Y (BUFx2_ASAP7_75t_R)         36.1 fF
   248.6 1553.0 ^ rebuffer16585/Y (BUFx2_ASAP7_75t_R)         31.9 fF
   384.9 2167.0 ^ u_softmax._12779_/Y (AO22x2_ASAP7_75t_L)    24.6 fF
                -1219.5   slack (VIOLATED)

Cause and fix
-------------

The softmax and the arbiter hold about 3,600 um2 of cells, against 2,500 um2
for the whole top in the plan. The central column gap is 11.9 um wide, so the
region that holds them stretches over the full 330 um height of the die, and
their own paths run along it. Legalization could not fit the repair buffers
into the region, which stopped the detailed placement.

The softmax and arbiter regions were dropped in run 2. The other regions were
kept, since their units fit at 15% to 40% density.

Not checked
-----------

No route, hold or congestion figure was taken from this run.
