Slice run 1: first sizing
=========================

The first synthesized slice (53,417 cells, 7,211 flops) was placed in a
171 x 168 um die. The size came from the synthesis area figure, which was read
as standard cells alone but already held the macros, so the macros were
counted twice.

Result
------

::

  PASS slice utilization: 39.1% of a 169.88 x 166.86 um core (11083 um2 of cells, taps and macros), limit 52%
  3_place: WNS -139.7 ps, TNS -4054.6 ps
  4_scan_stitch: WNS -139.7 ps, TNS -5052.2 ps
  5_detail: WNS -55.4 ps, TNS -192.4 ps

The worst path ran from the ``slice_id[2]`` port through the query beat
match into the enable of ``u_query_gate.u_icg``::

  878.0  878.0 ^ input external delay
   76.2  954.2 ^ slice_id[2] (in)
  132.0 1086.2 ^ _07363_/Y (XNOR2x1_ASAP7_75t_L)
   46.6 1132.8 ^ _07365_/Y (AND4x1_ASAP7_75t_L)
   26.0 1158.9 ^ u_query_gate._02_/Y (OR2x2_ASAP7_75t_L)
                -139.7   slack (VIOLATED)

Cause and fix
-------------

The core was 30% too large. From the measured 11,083 um2 the die was set to
150 x 147 um, which run 2 confirmed at 51%.

``kvb_slice`` compares ``qb_beat`` with the ``slice_id`` port itself instead
of a registered copy, so the strap's path starts 878 ps into the cycle. For
one commit the strap was given a zero input delay, but sign-off holds every
slice input to the 878 ps budget, so that was taken back. The RTL must use the
registered strap (``slice_id_q``) in the query match, as the slice port
contract requires of every input.

Not checked
-----------

Hold, congestion and routing were not looked at.
