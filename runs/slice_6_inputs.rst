Slice runs 8 to 14: registered inputs, repair on the routes and SIGNOFF PASS
============================================================================

Runs 8 to 14 took the slice from the sign-off of run 7 (``slice_5_signoff.rst``)
to a layout whose whole sign-off passes. All runs used 8 threads. The whole
flow, from synthesis to GDS and the three timing views, takes about six
minutes, so each change below was judged on a routed and extracted layout.

Clock gates behind input ports
------------------------------

After the clock tree the two worst paths ran from input ports into clock gate
enables (run 8, repair after the tree)::

  qb_beat[1] (in) ... u_query_gate.u_icg/ENA     -220.9   slack (VIOLATED)
  ld_in_valid (in) ... u_load_gate.u_icg/ENA     -210.9   slack (VIOLATED)

The tree builder puts a clock gate near the root, so the gate's clock arrives
at about 160 ps while the flops see about 355 ps, and an input arrives 878 ps
after the mean arrival. The RTL now registers every input on the free-running
clock before any logic (design review L-2). The load-chain registers load
every cycle, and the query beat is matched from registered inputs, with the
upper half of a beat held in a gated register for the second write. The write
cycles do not change.

Routing at the inner edge
-------------------------

With the query pins moved to the inner edge (design review L-1), global route
overflowed by 2 to 8 tracks on M6 above the accumulator buffer, whose pins
could leave it only on M6. Keeping pins off the macro, lifting it 5.4 um off
the edge and interleaving the query pins with the command pins over the whole
edge left no overflow.

Repair on the routes
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
   * - 9
     - routed, no repair after detailed route
     - -19.6
     - -24.6
   * - 10
     - repair stage on the extracted routes (``9_eco``)
     - -1.1 (as reported)
     - -26.9 (as reported)
   * - 11
     - extraction read back from SPEF at both corners
     - -23.9
     - +9.6
   * - 12
     - hold margin 12 to 6 ps, setup repaired before hold on the routes
     - -8.5
     - -0.7
   * - 13
     - port buffers kept, input budget 200 to 230 ps
     - -0.1
     - +9.1

Run 10 showed that ``extract_parasitics`` alone leaves the routed layout
timed without wires: the stage's own report and the final report disagreed
by 55 ps of hold. Every stage that times a routed layout now writes the SPEF
and reads it back for each corner. The final stage then agreed with the
repair stage to 0.1 ps.

Run 13 gives the slice's inputs 230 ps from the pin to the first flop and the
top's channel 598 ps, in place of 200 and 628 ps. Every failing path after
routing was an input to its first flop, and the top's broadcasts now have a
register every slice column (``top_5_query_bus.rst``).

Sign-off of run 13
------------------

The whole run took 25 minutes with 6 jobs, beside other work, and ended
``SIGNOFF FAIL``::

  fail setup/func/SS: -0.00678 ns (at least 0), ld_in_data[235] to ld_out_data[235]$_DFF_P_/D; 104 of 14338 endpoints miss
  fail drop/VDD: 1.0986 % (at most 1), 7.69 mV at u_qbuf_1.u_macro (87.159, 132.192)
  fail drop/VSS: 1.2989 % (at most 1), 9.09 mV at u_accbuf.u_macro (69.799, 19.872)
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Every other failure was a pending row under which nothing failed any more:
gate-level simulation, power, equivalence and the register check by name,
the scan output drivers, the port buffers and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - -6.8
     - +68.4
     - +103.2
   * - hold slack (ps)
     - +24.8
     - +15.0
     - +8.3

Other figures: 48,413 cells in synthesis, 56,354 placed, utilization 50.8%,
390,878 um of wire, router violations 0, DRC 0 (18,661 markers in rules that
stock blocks break), LVS clean, clock latency 326 ps at SS, skew 32 ps, port
skew 24 ps, power 63.2 mW of which 44.4 mW in the macros (an estimate from
their stated power), lines 98.3% and branches 98.8% covered.

The setup miss is an input path of the load chain, which signoff times 7 ps
worse than the flow. The slice's repair now aims 10 ps past zero. The drop
sits at the register files, which the core straps cross only two or three
times, so each macro now gets M5 straps of its own at half the pitch.

Run 14 and its sign-off
-----------------------

Run 14 added the macro straps, a repair aim of 10 ps past zero before the
routes and 20 ps on them, and the specified special values, which let a
test reach one more mutant (26 of 30). A margin of 20 ps before the routes
was tried once and came out 9 ps worse at the final stage, so it was not
kept. The whole sign-off took 26 minutes with 6 jobs and ended::

  SIGNOFF PASS kvb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +1.7
     - +76.3
     - +112.2
   * - hold slack (ps)
     - +16.5
     - +8.6
     - +3.8

Other figures: 55,814 placed cells, utilization 50.4%, 390,691 um of wire,
router violations 0, DRC 0 (19,277 markers in rules that stock blocks
break), clock latency 291 ps at SS, skew 26 ps, port skew 17 ps, clock slew
28 ps, power 62.9 mW of which 44.4 mW in the macros, drop 0.63% (4.4 mV),
lines 98.7% and branches 99.1% covered, mutants 26 of 30 and control
mutants 19 of 20. ``runs/signoff.csv`` holds the run's recorded figures.
The slice's GDS was later written again without a date (a fix of the merge
for the top's mirrored slices left the slice's layout as it was), and a
second whole run on that GDS ended SIGNOFF PASS with the same figures in 14
minutes with 12 jobs.

Not checked
-----------

The power and drop figures rest on the macros' stated power and the timing
through the macros on their typical views, so they are estimates. The
kit has no antenna rules, so the antenna check had nothing to judge. The
margin of 10 ps on the routes was chosen from one sign-off that read the
input paths 5 ps worse than the flow, and the final slack of 1.7 ps leaves
little for the 4 to 6 ps by which flat timing has read hold inside a block
worse than the block alone.
