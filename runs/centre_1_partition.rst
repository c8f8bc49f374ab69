Centre runs 1 to 7: the centre partition to sign-off
===================================================

The centre partition ``kvb_centre`` (design-review L-3) was laid out with the
slice's flow: a 36 x 317.9 um floorplan, its own scan chains and clock tree,
repair on the extracted routes and the same hand-off views. All runs used 8
threads and took about a minute each from synthesis to GDS and views. The
netlist had 20,269 cells until run 5 and 20,054 from then on.

Runs 1 and 2 had every port on the west and east edges within 30 um of the
middle channel. Run 1 closed (setup +7.2 ps, hold +8.5 ps at FF). With the
load and result chain hops added as M6 feedthroughs at the slice pins'
heights, the top's middle channel still overflowed between gap 1 and the
centre (top run 24), so the ports to the ingress, the egress and the
registers moved off the west and east edges.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS placed / repaired (ps)
     - final setup SS / hold FF (ps)
   * - 2
     - ingress and egress ports on the south edge, register figures on the north edge
     - -165.1 / -28.3
     - -16.0 / +4.6
   * - 3
     - register figures on the south edge too
     - -144.8 / +1.8
     - -3.8 / +6.7
   * - 4
     - scan pins on the south edge, under the chains' ends
     - +42.3 / +42.8
     - +20.0 / +4.3
   * - 5
     - query stage data gated in groups of 32 bits (RTL)
     - -5.3 / +49.8
     - +26.0 / +5.5
   * - 6
     - scan output buffers named without brackets
     - as run 5
     - +26.0 / +5.5

In run 2 the table's busy registers drove both the slot answers on the south
edge and the register figures on the north edge, 318 um apart, and missed
both outputs' budgets by up to 165 ps::

  -165.3 u_mask_arbiter.busy[5]$_SDFFE_PP0P_ slot_free[5]

Run 3 left the scan pins at the middle of the west edge, while every chain
starts and ends at the south end: the chains' last registers missed the scan
outputs' functional budget by 145 ps before repair and 3.8 ps after it.

Sign-off of run 5 found two faults of the configuration and one of the flow.
The reserved descriptor bits 35 to 47, which the top allows as unread,
needed the same entry at the centre. Two scan output buffers, named
``scan_out[1]_buffer`` and ``scan_out[2]_buffer`` by the stitching script,
left their nets without parasitics in sign-off's extraction::

  fail SS: 4 of 28842 loaded nets have no or partial parasitics (unrouted or open?): net2799, net2809, scan_out[1]_net, scan_out[2]_net

With the names written without brackets (run 6) every other check passed,
and the run ended only on the missing row of ``runs/signoff.csv``. Run 7
rebuilt run 6 unchanged (same LEF, timing views and GDS); its whole sign-off
with ``--record`` is the centre's verdict in the README.

The centre's limits (``signoff/kvb_centre.limits.toml``) are the project's
proposal: 40,000 cells, 1% of the drop, M6 as its top layer and the core
clock. They are not in the locked set, so a pass of the centre is judged
against those figures alone.
