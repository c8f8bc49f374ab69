Slice run 7: first routed slice and its sign-off
================================================

The slice netlist of 48,105 cells (6,864 registers) was taken through the
new back end: clock tree (``6_clock``), repair after the tree (``7_repair``),
global route (``8_global_route``), detailed route (``9_route``) and fill with
the final DEF, netlist and GDS (``10_final``). The whole sign-off then ran on
``10_final.def`` and ``10_final.gds``.

Clock tree
----------

The seven macros are taken off the clock net before the tree is built and
each is then clocked by a ``BUFx12f`` of its own, fed one level above the leaf
buffer of its nearest ungated register. Hung directly on a leaf, the four
25 fF pins of the query buffers gave that leaf a 280 ps slew and put the
query registers 140 ps behind the others, which cost 4,522 hold buffers.
With a ``BUFx4f`` root and ``BUFx8`` branches the tree came out at about
385 ps at SS, and ``BUFx24`` with ``BUFx8`` to ``BUFx16f`` took it to about
346 ps, which shrinks the 5% derate that every port path loses.

.. list-table::
   :header-rows: 1

   * - figure (SS, estimated wires)
     - macros on a leaf
     - macros on own buffer
   * - register latency (ps)
     - 384 to 387
     - 344 to 349
   * - ``u_qbuf_0`` clock pin (ps)
     - 487 (before the buffer change)
     - 369
   * - ``u_kbank_0`` clock pin (ps)
     - 427
     - 321

Routing
-------

.. list-table::
   :header-rows: 1

   * - change
     - global route overflow (tracks)
     - detailed route markers
   * - layer adjustments 0.25 on M2 to M6
     - 52
     - not run
   * - 0.15 on M5 and M6
     - 19
     - not run
   * - 0.2 on M4, 0.15 on M5, 0.1 on M6
     - 1
     - not run
   * - query channel 12 to 16 um
     - 0
     - 2
   * - 0.54 um gap between stacked banks
     - 0
     - 0

The last overflow was in the query channel at the outer edge, where the
query bus bits meet the write logic between the two query buffers. The two
detailed route markers were M4 spacing between the lowest pin of the upper
bank and the obstruction of the lower bank where the two abutted::

  violation type: Metal Spacing
    srcs: net:u_kbank_1._0150_ inst:u_kbank_0.u_macro
    bbox = (17.2360, 73.3440) - (17.2600, 73.3920) on Layer M4

Sign-off
--------

The whole run took 12 minutes and ended ``SIGNOFF FAIL``. Placement, macros,
grid, routing, antenna (the kit has no rules), parasitics, corners, clocks,
drc and lvs passed, so their generic open rows were removed. What fails::

  fail setup/func/SS: -0.22496 ns (at least 0), slice_id[2] to u_query_gate.u_icg/ENA; 452 of 14067 endpoints miss
  fail hold/func/SS: -0.006055 ns (at least 0), ld_in_data[126] to ld_out_data[126]$_DFF_P_/D; 6 of 14067 endpoints miss
  fail port_buffers: 10 ports meet logic with no buffer or pad between: ld_in_valid, pv_valid, qb_beat[0], ...
  fail registers: 66 of 6864 registers' next states differ from the synthesised netlist: u_end.acc_word[1], ...
  fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
  error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: ...
  fail all: 76.667 % (at least 85), 23 of 30 caught

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - -225.0
     - -102.9
     - -31.2
   * - hold slack, func and shift (ps)
     - -6.1
     - -2.4
     - -3.8
   * - setup slack, shift (ns)
     - 8.66
     - 8.79
     - 8.86

The other figures were: router violations 0, DRC 0 (16,040 markers in rules
that stock blocks break, not judged), LVS clean, clock skew 22 ps, port skew
14 ps, clock slew 27 ps, latency 310 ps, utilization 49.6%, 54,146 placed
cells and 351,378 um of wire. Power and IR drop were not measured, because the
workload fails on the final netlist.

Causes and next steps
---------------------

The setup miss is the ``slice_id`` port compare in the query match, which
the RTL has since replaced by the registered strap. Most of the other 452
setup misses are input ports, whose 200 ps inside the slice lose about 58 ps
to the derate on a 350 ps tree, and hold repair at FF then eats the rest.

The hold misses are the same port paths. They were repaired on estimated
wires and missed by 3 ps at FF once the global routes were redone, so the
next run must repair hold on the final routes as well.

The register differences come from the repair after the tree, which rebuilt
cones of logic across registers. The project's own equivalence check, with
registers left free, proved a later final netlist equal to the RTL, but
sign-off pairs registers by name. The next run must repair with
``-skip_pin_swap`` so that the logic keeps its registers.

The ports need an input buffer each (``buffer_ports``) ahead of repair.

Not checked
-----------

Gate simulation fails on the synthesized netlist too (an assertion in
``kvb_softmax`` in every test of the top bench), so it says nothing of the
layout. The slice views were not written from the routed slice in this run.
The macros' timing is from their typical view with a 10% derate, so paths
through them are estimates. A later rerun of the flow (after the strap fix in
the RTL) overwrote ``build/kvb_slice``, so its reports are not the ones above.
