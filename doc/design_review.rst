Design review
=============

The plan was reviewed against the requirements before design work started,
and again by a second reading of the plan. Each finding below is a concrete
case that broke the plan as it stood, with the change made and the test or run
that covers it. Test names are runs of the testbench (``+test=NAME``); model
names are the protocol models described in the model-checking document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A pair is granted while its slot is still filling and the fill pauses
       for 60 cycles after beat 40. P x V then reads V tokens 4 to 15 before
       they are written and uses the previous block's data.
     - high
     - Slots track K filling, K complete and a count of V tokens written.
       Scores start at K complete, and the top sends P x V token ``t`` only
       after V word ``t`` is written in every slice. Slice assertions check
       every K and V read against its write.
     - ``latency_fill_last`` (60-cycle pause after beat 40), slice
       assertions, slot-protocol model
   * - DR-2
     - ``out_tready`` is held low for 100 cycles while results keep coming
       every 32 cycles, so results pile up and beats are overwritten.
     - high
     - Output credits: a last-block pair is granted only with a free
       result-queue entry, and the credit returns when the result leaves.
     - ``backpressure`` with the bench's stream-stability assertion,
       slot-protocol model
   * - DR-3
     - A core reset after beat 3 of a query shifts every later query by four
       slices, and a cut fill block misplaces K and V.
     - high
     - After a core reset the ingress drops beats until one carries the
       first-beat flag, so a cut transfer is lost whole (see also R2-3).
     - ``core_reset``
   * - DR-4
     - The latency table left out query-complete, grant and pair-command
       cycles and underpriced the softmax step, leaving about 3 cycles for
       timing stages.
     - high
     - Grant path added, fill-last pairs granted at K complete, dual issue of
       Q x K when P x V is idle.
     - ``latency_query_last``, ``latency_desc_last``, ``latency_fill_last``
   * - DR-5
     - In the sustained workload the end-of-pair write-back of 16 dims
       overlaps the next pair's first products, which corrupts the sums or
       slows the rate to 40 cycles a pair.
     - high
     - Block-local sums move to a holding register at the pair boundary, and
       the accumulators are read and rescaled while P x V runs.
     - ``workload`` (``pair_cycles``, every result compared)
   * - DR-6
     - Request B's first block on branch 0 follows request A's last block by
       32 cycles and rewrites m and l before A's reciprocal is formed.
     - high
     - m, l and the reciprocal travel with each pair, and a first-block pair
       reads no earlier state.
     - ``backtoback``, pair-pipeline model
   * - DR-7
     - At power-up with no traffic, clock-gate enables are low or unknown, the
       gated flops never see the synchronous reset and ``out_tvalid`` stays
       unknown.
     - high
     - Every clock gate is forced on while its domain's reset and reset
       pipeline are asserted.
     - four-state reset simulation, bench assertion on control outputs
   * - DR-8
     - Slots 9, 5 and 2 are reused out of index order across two requests,
       and the table cannot tell which request a first or last bit belongs
       to.
     - high
     - Each branch's pairs are ordered by descriptor order, not slot index.
     - ``trie``, slot-protocol model
   * - DR-9
     - The slice was sized before scan flops and macro hold buffers and comes
       out at 55% against 52%.
     - high
     - Core sized at about 14,300 um2, outline fixed from the placed,
       scan-stitched slice.
     - floorplan check on the placed slice
   * - DR-10
     - The end step needs about 8 FP32 adders and 8 multipliers that the
       size estimate omitted, and with 2 shared units latency reaches 100 to
       102 cycles.
     - high
     - Rescale runs during P x V, and an end unit of four dims a cycle does
       the rest. Its cells count in the estimate that the first synthesis
       corrects.
     - first synthesis cell counts in runs/, latency runs
   * - DR-11
     - ``kvb_regs`` samples one-cycle core events on ``reg_clk``, so half of
       them are missed and a command can act twice.
     - medium
     - Counters and sticky bits are kept on ``clk`` and read as held values.
       Commands are levels.
     - ``registers`` (events at both phases, counters against the bench's
       own count)
   * - DR-12
     - A partial block of 5 tokens with zero padding sets m = 0, the valid
       probabilities underflow and the output is NaN; NaN-coded padding gives
       0 x NaN.
     - medium
     - Padding scores are minus infinity before the max, and padding products
       are skipped.
     - ``partial``
   * - DR-13
     - With square slices the top is 1.955:1, not 2:1.
     - medium
     - Slices about 3 um wider than high, the top outline taken from the
       measured slice.
     - floorplan check in CI
   * - DR-14
     - The middle channel's centre carries about 260 through-wires and the
       softmax's own nets against about 285 free tracks.
     - medium
     - Softmax and arbiter in the central column gap, column sums chained
       toward the centre, rescale and reciprocal in BF16.
     - global-route congestion map of the first top placement (runs/)
   * - DR-15
     - A descriptor with an empty branch mask never gets a pair, so its slot
       is never freed.
     - low
     - Such a descriptor is dropped with a sticky error and takes no slot.
     - ``malformed``
   * - DR-16
     - The SRAM Liberty is typical only, so macro timing at SS and FF and the
       hold-buffer allowance are estimates.
     - low
     - Figures that rest on it are marked as estimates, with a 10% derate on
       the macros.
     - constraints, sign-off timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A dual-issue pair reads the single-port K banks every cycle. A K fill
       of another slot that starts one cycle later fills the two-entry write
       buffer by its third word and loses the rest.
     - high
     - Dual issue is decided in the top. It is granted only while the fill's
       K half is idle, and K beats are held at the ingress while the pair
       reads K, so every slice stays at the same token.
     - ``latency_query_last`` (C's fill starts one cycle after B's last
       query beat), slice write-buffer assertion
   * - R2-2
     - A malformed non-resident descriptor is dropped, but its 64 fill beats
       still come, so every later block lands in the next descriptor's slot.
     - high
     - The dropped descriptor keeps its place in the fill order, and its
       beats are accepted and discarded.
     - ``malformed``
   * - R2-3
     - After a reset between transfers, dropping beats through the next
       ``tlast`` throws away the first complete block and query, so every
       later fill is one block late.
     - high
     - A first-beat flag in ``kv_tuser`` and ``q_tuser``. After a core reset
       beats are dropped only until one carries the flag.
     - ``core_reset`` (reset between transfers, then a full request at once)
   * - R2-4
     - With one-block requests of two branches, every pair is a last-block
       pair and holds a credit for about 97 cycles, so two credits give 48.5
       cycles a pair.
     - high
     - Four result-queue entries in every slice and four credits.
     - ``backpressure`` (``oneblock`` case, at most 32 cycles a pair)
   * - R2-5
     - A query for (set 0, branch 0) is loaded while request R1 still reads
       that entry, and R1's remaining blocks are scored against the new
       query.
     - high
     - Each (set, branch) entry is busy from its load until its last-block
       pair has read it, and a query for a busy entry waits with
       ``q_tready`` low.
     - ``backtoback`` and ``workload`` (queries sent as early as accepted),
       slot-protocol model
   * - R2-6
     - A toggle command repeats when ``reg_rst_n`` alone clears the toggle, or
       when ``rst_n`` alone clears the core's history flop.
     - medium
     - A command is a level held for one ``reg_clk`` period and acts on its
       rising edge. The core's edge-detect flop keeps sampling during core
       reset, with commands disabled.
     - ``reg_reset`` and ``core_reset`` (command before the reset acts once)

Findings from layout
--------------------

The first layouts of both levels found these faults in the plan. Each change
below was checked against the latency budget and the bench before it was
taken.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - Every fill and query bit feeds both rows. With each row's query bus in
       its outer strip, any cut across the west strip between the two rows'
       inputs carries one row's fill and query traffic (531 wires) and the
       ingress's own nets, against 572 usable tracks in an 11.9 um channel.
       Global route overflowed by about 106,000 tracks, nearly all in the
       west strip.
     - high
     - One query bus for both rows, in the middle channel, with the slices'
       query pins on their inner edge and a register stage in each gap
       between slice columns. The west strip then carries one row's fill
       (267 wires) on each side of the middle. Column ``c`` gets its beats
       ``c`` cycles later, but they still come before beat 7 reaches column
       0, so a complete query is not delayed.
     - top global route (``runs/top_5_query_bus.rst``), ``latency_query_last``
       (100 cycles, as before)
   * - L-2
     - ``ld_in_valid`` and the query beat match enabled clock gates in the
       slice. A gate stands early in the slice's clock tree (about 160 ps at
       SS against 350 ps for the flops), and an input arrived 878 ps after
       the edge, so after the tree the load gate missed setup by 211 ps and
       the query gate by 221 ps.
     - high
     - Every slice input goes straight to a flop on the free-running clock.
       The load-chain registers load every cycle. The query inputs are
       registered before the beat match, and the upper half of a beat is
       held in a gated register for the second write. The write cycles do
       not change.
     - slice clock tree and repair (``runs/slice_6_inputs.rst``), every bench
       run
   * - L-3
     - The softmax and the arbiter, about 19,000 cells, talk to every slice
       at once and stood in the top's 12 um channels. They spread over half
       the die, so their own paths crossed it and no clock tree from one
       root reached their registers with a usable skew: after placement and
       repair the top missed setup by 525 ps, and its global route
       overflowed by about 190,000 tracks.
     - high
     - A centre partition, ``kvb_centre``, between the two middle slice
       columns, spanning both rows and the middle channel. It holds the
       descriptor stage, the table and arbiter, the column sum stages, the
       softmax, the result order stage and the central query stage, and the
       load and result chains of both rows pass straight through it. The
       column sums are registered as they enter, one cycle more on the score
       path.
     - top placement (top runs 22 to 29: setup +62 ps after placement),
       centre layout; ``latency_query_last`` (101 cycles) and every bench run
   * - L-4
     - The top's wide data registers (fill port and rows, query stages,
       result stores and port) each had one clock gate, which the clock tree
       builder placed at a leaf and followed with a tree of its own. Those
       registers came up to 330 ps after the others, which cost hold at every
       stream input and 219 ps of setup from the descriptor register into
       the centre.
     - high
     - One gate for each 32 bits (``kvb_gated_register``), and after the
       tree the gates of late registers move up their branch.
     - top clock tree (top runs 29 to 31), every bench run

Review of the architecture change
---------------------------------

The centre partition, the reshaped outlines and the top's clock plan change
the architecture, so they were reviewed as the plan was: a reviewer who had
no part in them took the requirements and the plan of that day, worked
concrete cases through them against the layouts of top run 41 and the
reshaped partitions, and reported only faults with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A-1
     - The plan gives the top no skew budget and leaves its clock to the
       tree builder. After global route the top's registers are clocked
       anywhere from 698 to 1,027 ps at SS: ``error_event[3]`` (1,027 ps)
       into ``u_regs.error_seen[3]`` (698 ps) misses setup by 133 ps, a
       result-chain input into an egress register at 997 ps misses hold by
       99 ps at SS, and a stream-port register stands 198 ps from the
       reference register at FF, where sign-off allows 55.6 ps. About 690
       of 940 ps of clock path are uncommon on the descriptor route, which
       the 5% derates charge about 42 ps.
     - high
     - A planned trunk of inverters from the ``clk`` pin reaches the nine
       partition pins at one latency, and the top's registers take taps by
       region, fed from the nearest trunk cell and delayed to the pins' mean
       arrival plus the partitions' own insertion. Clock gates are sized to
       drive their 32 registers without a tree behind them. The partitions'
       insertion is cut (slice: LVT clock buffers, leaves of up to 48
       registers, mean register latency 354 to 224 ps).
     - top clock stage (top run 43 onward: taps within 50 ps of the aim at
       SS), the top's ``clocks`` and ``slack`` checks
   * - A-3
     - The plan still froze a 144 x 153 um slice (22,032 um2) against the
       locked die-area goal of 20,700 um2, and its sizing rule (3 um wider
       than high) gives a 2.18:1 top once the 36 um centre is in. It also
       called the centre's limits unlocked.
     - medium
     - The slice is 139.4 x 148.4 um (51.8% placed), derived from the 2:1
       top with a centre width of 4(h - w); the centre is 36 x 308.7 um and
       the top 665.0 x 332.5 um. The plan says that 52% is the placed figure.
     - floorplan check (slice utilization within one point of 52%, die
       area), the slice's ``goals`` check
   * - A-2
     - The descriptor, K-complete, V-written and query-done events cross
       about 413 um of the top, down the west strip and along the south
       strip to the centre's south edge, and took 663 to 780 ps of the top in
       top run 41, while the centre's constraints left the top 600 ps. Three
       of them (``v_written``, ``k_complete`` and ``query_done``) went into
       the table logic without an entry register and used about 400 of the
       centre's own 478 ps: with a perfectly balanced clock, ``v_written_valid``
       still misses setup by 98 ps on global-route wires.
     - high
     - The three events are registered as they enter the centre, as the
       descriptors, ``k_quiet`` and the query loads already were, and get an
       input budget of 850 ps. The ingress's K-complete and V-written delay
       lines lose one stage each (11 to 10, 8 to 7), so both events still
       reach the table in the same cycle. A query done reaches the table one
       cycle later: query-last latency is 102 cycles (bound 104). No stage is
       added to the descriptors, since two more stages would let a second
       descriptor for a busy slot through.
     - ``latency_query_last`` (102 cycles), ``latency_desc_last`` with the
       ``same_slot_offer`` case (a second descriptor for the same slot in
       each of the six cycles after the first, seen to fail with two extra
       descriptor stages), every bench run, top setup on these endpoints

A second reviewer, who had no part in the new clock plan, worked the clock
stage of top run 48 through the plan's clocks section at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - The ``reg_clk`` delay chain was measured with all 12 buffers on one
       spot, and legalizing then spread them up to 49 um along the north
       edge, so the ``reg_clk`` registers came 129 ps after the core-clock
       registers of ``kvb_regs`` at SS (76 ps at FF): hold from
       ``u_regs.results[28]`` to ``u_regs.axil_rdata[28]`` is -84.7 ps at SS
       before repair.
     - high
     - Each chain buffer takes a spot of its own in rows below the pin, the
       chain is legalized and measured again, buffers come off its port end
       while the registers are late and go back one at a time, each
       legalized, while they are early. The stage warns beyond 10 ps.
     - top clock stage of top run 51: -17.5 ps after legalizing (warned)
   * - B-2
     - The register block's core-clock tap (131 registers) ended at 522 ps
       against the 602 ps aim at SS, because the first delay buffer, on the
       heavily loaded root net, took 35 ps against 17 ps for the later ones,
       and the count of the rest was taken from it.
     - high
     - Fixed in top run 57. The cause: the first delay buffer of a tap that
       hangs on a long wire moves its arrival by less than the later ones
       (1.5 to 16 ps against about 39 ps at SS), because its small input
       takes the tap's large one off the end of that wire and speeds up the
       feeding stage; the old script, and the rounds of top run 50, took
       that reading as the step of every further buffer. Further buffers now
       take the median first step of all taps. In top run 64 the register
       block's tap ends at 683 ps against a 666 ps aim, within half a step,
       and every tap's mean lies between 580 and 684 ps.
     - top clock stage (top runs 48, 50, 57 and 64; runs/top_10_routing.rst)
   * - B-3
     - Registers on port paths are balanced only as each port tap's mean:
       the ungated ``u_ingress.offer_slot`` registers in a mixed tap stand
       129.5 ps before the port registers' mean at SS, a one-register tap
       77 ps, and registers that drive output ports are not aimed at all;
       ten registers fall outside sign-off's 55.5 ps window at SS and eight
       at FF.
     - high
     - Fixed in top run 82. Sign-off's ``clocks`` check on the routed top of run 64 finds
       30 of 1,203 port registers outside the window at SS (the worst,
       ``u_ingress.offer_slot[0]``, 144 ps before the mean), 7 at TT and 4
       at FF. Taps of their own for gated and ungated sinks (top run 65)
       brought each port tap within 8 ps but moved the aim 37 ps later and
       added 404 hold cells, and were not kept. After the tree, each port
       register more than 35 ps before the port registers' mean now gets
       delay buffers of its own (``flow/kvb_top/clock_port_trim.tcl``): in
       top run 69 one of 1,204 stays outside the window at SS and TT
       (``u_core_reset_entry``, 61.4 ps early) and three at FF. Delay
       buffers scale more from SS to FF than the rest of the tree (a reset
       entry behind 11 of them stood 10 ps early at SS and 66 ps at FF), so
       the ECO stage measures the port registers again on the extracted
       routes at SS and FF, counted as sign-off counts them, and delays each
       one more than 40.5 ps early at either corner (five in top run 82). In
       top run 82's sign-off every port register stands within 46.8 ps of
       the mean at SS, 44.2 ps at TT and 49.5 ps at FF, and the ``clocks``
       check passes.
     - the top's ``clocks`` check (runs 64, 69 and 82, runs/top_10_routing.rst,
       runs/top_11_closure.rst, runs/top_12_extraction.rst)
   * - B-4
     - The plan does not say what the integrator must match at ``clk`` and
       ``reg_clk``. The SDC gives both zero source latency, and the repaired
       top's worst hold at FF is +7.5 ps, so a divider delay of more than
       about 8 ps on ``reg_clk`` fails hold from ``results`` to
       ``axil_rdata``.
     - medium
     - Fixed in release 1.2. The plan (Clocks and resets) derives a window
       of 60 ps either way from the kit's flip-flop as the divider and a
       chip tree balanced to about 20 ps, and the functional SDC of the
       ECO's configuration carries it as inter-clock uncertainty on the
       crossings (``eco/clock_window/clock_window.sdc``). The released top
       met hold at FF only from 39 ps before to 15 ps after ``clk``, and a
       bound in the SDC ahead of synthesis did not converge (top run 84),
       so the window is closed by a timing ECO on the released routed top
       (46 hold cells on the crossings). ``make clock-relation`` on the
       ECO's top passes at both edges of the window at SS and FF (hold at
       FF +6.2 ps at -60 ps and +7.1 ps at +60 ps) and fails at 70 ps.
     - ``make clock-relation``, and sign-off's timing checks of
       ``signoff/kvb_top_clock_window.toml`` in a run of every check but
       DRC (runs/top_15_clock_window_eco.rst, runs/signoff_run_5.rst); top
       run 84 (runs/top_14_clock_window.rst, not kept)

Findings from the top's closure
-------------------------------

Once the flow timed the top's SLVT cells in every stage (top run 67,
``runs/top_11_closure.rst``), its repair stage found the paths that sign-off
had found. One of them asked for a change to the RTL after freeze, which a
reviewer who had no part in it worked through against the committed RTL,
the plan and the interface document, cycle by cycle, with the ``core_reset``
and ``latency_query_last`` runs; no fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - One core reset register and one run pipeline served every unit of
       the top from the middle of the die, and the result port's reset-entry
       register, placed beside ``out_tvalid``, also gated ``out_tready`` into
       the egress. Their nets crossed the die through some 30 buffers: after
       the tree, ``u_core_reset`` to ``u_egress.info_count[0]`` missed setup
       by 232 ps at SS and ``u_out_reset_entry`` to the egress by 157 ps, 69
       of 175 failing endpoints (top run 67).
     - high
     - Each unit (ingress, the two query stages, the four score columns, the
       centre, the egress and the registers) takes the reset from a copy of
       the reset stage of its own, fed from the entry register, and the run
       flag from a copy of the last run stage, fed from a shared pipeline one
       stage shorter; ``out_tready`` is gated by a second copy of the port's
       reset entry. Every copy holds the value of the register it replaces
       in every cycle, so no latency changes.
     - every bench run (26 of 26 pass), ``core_reset`` and
       ``latency_query_last`` (102 cycles); top run 68 meets setup at every
       corner in sign-off (``runs/top_11_closure.rst``)

