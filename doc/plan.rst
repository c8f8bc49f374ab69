kvb plan
========

kvb is the prefix-shared KV attention buffer of one attention unit of an LLM
serving accelerator, which carries 32 of them. One kvb holds K and V for up to
16 resident blocks of 16 tokens of one 128-dim head and computes attention for
up to 8 branches (beam and speculative) of one request. Branches share a trie
of blocks: a block is filled once and serves every branch in its descriptor's
branch mask. The design is closed on ASAP7 at 900 MHz. The ports, formats,
arithmetic and registers are specified in the interface document; this
document gives the implementation.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``kvb_top``
     - 1
     - 16,000 of its own
     - none (8 slices and the centre)
   * - centre partition
     - ``kvb_centre``
     - ``u_centre``
     - part of the top's 16,000
     - none
   * - slice partition
     - ``kvb_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - 22,000 each
     - 7 each, 56 in all

Slice ``s`` owns dims ``16s`` to ``16s+15`` of the head. The top holds the
ingress (``kvb_ingress``, west strip), four score columns
(``kvb_score_column``, middle channel), the query bus stages of gaps 1 and 3,
the egress (``kvb_egress``, east strip) and the register block (``kvb_regs``,
north strip, on ``reg_clk``). The centre partition ``kvb_centre`` stands
between the two middle slice columns and spans both rows and the middle
channel. It holds the logic that talks to every slice at once: the descriptor
stage, the tree-mask table and arbiter (``kvb_mask_arbiter``), the stages that
register the column sums as they enter, the online softmax and pair sequencer
(``kvb_softmax``), the result order stage and the query bus stage of the
central gap.

The centre is a level that the first plan did not have. The first routed top
(top run 21) spread the softmax and the arbiter, about 19,000 cells, over
half the die in 12 um channels, where they missed setup by 525 ps and no
clock tree reached their registers with a usable skew (design-review finding
L-3). Hardened as one block that spans both slice rows and the middle
channel, they are placed and timed compactly, and the top's channels carry
only wires, the ingress, the egress, the columns and two query stages. The
centre's limits are locked with those of the slice and the top
(``signoff/kvb_centre.limits.toml``): at most 40,000 cells, a static drop of
1% inside the centre, signals and supply pins up to M6, and the core clock in
the functional mode and a 100 MHz clock in shift.

Data flow
---------

A fill beat enters the ingress, is registered beside the west pins and goes
to one row of slices: even beats (dims 0 to 63) to the north row, odd beats
(dims 64 to 127) to the south row, each as two 256-bit halves in consecutive
cycles on the row's load chain. The load chain passes through every slice of
the row with one register stage, and each slice takes its own 128 bits. A
query beat ``j`` holds dims ``16j`` to ``16j+15`` and goes on the query bus
to slice ``j``. One bus serves both rows: it runs along the middle channel,
past the inner edges of all eight slices, with a register stage in each gap
between slice columns, that of the central gap inside the centre. Column ``c`` (slices ``3-c`` and ``7-c``) therefore
sees a beat ``c`` cycles after column 0. Its beats come at least ``3-c``
cycles ahead of beat 7, which column 0 takes, so the stages do not delay a
complete query.

A descriptor crosses to the table through one register stage, since the
ingress stands at the west edge and the table in the centre; its wires run
down the west strip and along the south strip to the centre's south edge. For every
branch in its mask a block-branch
pair waits in descriptor order. The arbiter grants one pair in a cycle; the
pair is sent to all eight slices at once as a score command. Each slice
multiplies its 16 query dims by the 16 K dims of each token and returns one
FP32 partial a token. The four score columns add a north and a south slice,
and the sums are chained toward the centre, which registers the west and east
sums as they enter (one cycle) and where the softmax scales,
masks the padding, takes the block max, updates the running max and sum and
issues one BF16 probability a token with the rescale factor. Score commands
and probabilities leave the centre as one copy for each half of the die. The slices
multiply each probability by the token's V dims into 16 block-local sums,
rescale their accumulators and add the block in. At a branch's last block the
slices multiply by the reciprocal of the running sum, round to BF16 and queue
the result. The egress moves the eight slice results along the two result
chains, one slice a cycle, and sends the 8 output beats east.

Memories
--------

The withdrawn 64x256 held two tokens of one slice's K or V in a word, and four
of them held a slice's 64 kbit of K and V. The slice now uses shapes of the
current release:

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - organization
   * - ``u_kbank_0``, ``u_kbank_1``
     - ``fakeram_256x64``, single port
     - K, 8 dims of one token a word, address slot x 16 + token; the two banks
       side by side make the 128-bit token word
   * - ``u_vbank_0``, ``u_vbank_1``
     - ``fakeram_256x64``, single port
     - V, as K
   * - ``u_qbuf_0``, ``u_qbuf_1``
     - ``fakeregfile_64x64``, 1R1W
     - BF16 queries of 8 branches in two query sets
   * - ``u_accbuf``
     - ``fakeregfile_64x64``, 1R1W
     - FP32 accumulators, 2 dims a word, address branch x 8 + dim/2

The rebanked shape list is 32 ``fakeram_256x64`` and 24 ``fakeregfile_64x64``,
56 macros. No netlist instantiates ``fakeram7_64x256``, and the flow's setup
removes it from the macro list that the flow loads.

Port schedule. A free-running phase bit, aligned by reset, gives every KV bank
a read slot on even cycles and a write slot on odd cycles. Scores read one K
word every two cycles and P x V one V word every two cycles. The fill delivers
at most one word every two cycles to a slice, because each row receives every
other beat. A two-entry write buffer for each bank absorbs the phase, so fill
writes and score reads to one slice run together without stalling each other.
The one exception is dual issue, which reads K every cycle; the top then holds
K beats at the ingress (second review, R2-1).

Dual issue. A pair whose scores start while P x V is idle, and while no K word
is being written, uses both multipliers of every lane and scores one token a
cycle. This keeps the latency bound and never changes the sustained rate,
because in the sustained workload P x V is always busy.

Throughput
----------

With ``LANES`` = 8, a token's 16 dims take 2 cycles, so a pair takes 32 cycles
of Q x K and 32 of P x V, and the two overlap across consecutive pairs. A
block fills in 64 cycles, so fill and compute balance at two pairs a block,
which is the sustained workload's trie. ``LANES`` = 4 would spend 128 cycles on
the multiplies of one pair and miss the 104-cycle latency bound. ``LANES`` = 16
needs two tokens in a bank word (four ``fakeram7_128x64`` for each of K and V),
which changes the memory plan, so the design is built for 8 lanes only.

Latency
-------

The bound is 104 core cycles from the last input beat of a one-block,
one-branch request at the west edge to its last output beat at the east edge.
The table is the plan's budget for the worst order, the query last with the
block resident; the measured figures are in the README with the runs that
made them.

.. list-table::
   :header-rows: 1

   * - step (query last, block resident, 8 lanes)
     - cycles
   * - ingress register, query complete to the arbiter
     - 2
   * - grant and score command to the slices
     - 3
   * - K read
     - 1
   * - Q x K, dual issue, 16 tokens x 1
     - 16
   * - Q x K pipeline to the partial score
     - 3
   * - column add and centre sum
     - 4
   * - scale, block max and first probability
     - 4
   * - probability broadcast to the slices
     - 2
   * - P x V issue, 16 tokens x 2
     - 32
   * - P x V pipeline and end unit
     - 7
   * - result chain to the east strip
     - 1
   * - eight output beats
     - 8
   * - total
     - 83

The descriptor last adds its FIFO and table write (about 85). Without dual
issue the query-last order would take about 99 cycles.

The built pipeline is deeper than this budget, because every addition and
multiplication is an FP32 operation of two pipeline stages. A slice partial
goes through four adder levels (8 cycles) after the K read, the score
reduction through three more (6 cycles), the centre's entry register for the
column sums (1 cycle) and the scale multiplier (2 cycles),
and a pair's end step through the accumulate, the end unit's adder and the
reciprocal multiplier. The slice's measured latencies are in "Slice
latencies" below. The testbench measures 102 cycles with the query last and
102 with the descriptor last (the block resident in both), so the bound of
104 holds with 2 cycles to spare. The descriptor-last figure includes the
register stage between the ingress and the table, and the query-last figure
the centre's entry register for the query-done event (design-review finding
A-2). The query-last pair is granted 3 cycles after the last query beat, so
99 cycles run from a dual-issue grant to the last output beat.

With the fill last, the table marks K complete once the block's last K word
has been written in every slice, and the pair is granted 12 cycles after the
block's last K beat. At full fill rate that beat is still in the 12-cycle
window of the dual-issue rule, so the pair scores at one token every two
cycles, 16 cycles longer than with dual issue. Its grant comes 20 cycles
before the last fill beat, so the last output beat leaves 99 + 16 - 20 = 95
cycles after the last fill beat. The bench does not run this order at full
rate. Its fill-last run pauses the fill for 60 cycles after beat 40 and
measures 35 cycles, because the pair's scores are then done before the rest
of the V half arrives and only P x V follows the last beat.

Size
----

The plan's estimate of 22,000 cells a slice and 16,000 at the top left out
what the arithmetic costs once every step is an FP32 operation rounded as the
interface specifies. A pipelined FP32 adder is about 1,100 cells and an FP32 by
BF16 multiplier about 950. A slice holds 20 adders (two score trees, eight
P x V accumulators, four in the end unit) and 4 multipliers, and the top 9
adders, the scale, the exponential, the multiplier for the running sum and the
reciprocal. The first synthesis gave 53,417 cells for a slice and 46,665 for
the top's own logic. Sharing the idle lane accumulators as the dual-issue tree
and reworking the top brought these to about 48,000 and 38,000, so the whole
unit holds about 420,000 cells rather than 192,000. The centre partition then
took the table, the arbiter and the softmax out of the top's own logic. In
release 1.1 (``runs/signoff.csv``, sign-off's count at synthesis, run of
commit 1e89d7d) a slice holds 48,413 cells, the centre 20,301 and the top's
own logic 19,620, so the unit holds 8 x 48,413 + 20,301 + 19,620 = 427,225
cells at synthesis. With its clock tree, repeaters and hold cells, the routed
top holds 38,967 cells of its own (the Vt check's count, same run). The
patched RTL of release 1.3 synthesizes to 48,304, 20,454 and 19,784 cells
(run of commit e3190f5); the layouts take its mends as ECOs and hold 7, 50
and 50 cells more than release 1.1's, one removed in the slice.
``LANES`` stays at 8,
because 4 misses the latency bound and 16 changes the memory plan (see
Throughput), so the planned size is corrected rather than the design cut. The
per-instance counts of every synthesis are in ``build/<level>/synth.stat`` and
the runs are recorded in runs/.

Clocks and resets
-----------------

``core_clk`` (port ``clk``, 1.111 ns) clocks everything but ``kvb_regs``.
``reg_clk`` (port ``reg_clk``, 2.222 ns) is ``clk`` divided by two outside the
block, with its rising edges on every other rising edge of ``clk``, so every
crossing between the two is timed as a synchronous single-cycle path and
there is no synchronizer. The ``reg_clk`` tree's insertion delay is matched to
``core_clk`` at ``kvb_regs`` to keep hold buffering on the crossing small: a
chain of buffers at the ``reg_clk`` port brings its registers to within 10 ps
of the ``core_clk`` registers of ``kvb_regs``.

Because ``reg_clk`` comes from a divide-by-two register in the integrator's
clock generator, it reaches its pin after ``clk`` by that register's
clock-to-output, less what the chip's tree makes up for. The window that the
block must accept between the two pins follows from the kit's DFFHQNx1 as
the divider (20 ps clock slew, 2.9 fF load, both output edges):

.. list-table::
   :header-rows: 1

   * - corner
     - divider clock-to-output
     - against a tree balanced at TT
   * - SS
     - 94.5 to 95.8 ps
     - up to 32 ps late
   * - TT
     - 64.0 to 64.7 ps
     - 0
   * - FF
     - 45.8 to 46.7 ps
     - up to 19 ps early

A chip tree balances two clocks to about 20 ps, so ``reg_clk`` can reach its
pin from 39 ps before to 52 ps after the ``clk`` edge that it follows. The
block is closed for a window of 60 ps either way at every corner, which
leaves 8 ps beyond the later side. The window is charged to the crossings
alone, as inter-clock uncertainty of 33 + 60 ps for setup and 8 + 60 ps for
hold. A source latency on ``reg_clk`` would do the same for the crossings,
but it would also charge every path within ``reg_clk`` with twice the window.
The released top kept hold at FF for ``reg_clk`` from 39 ps before to 15 ps
after ``clk`` only, so the window is closed by an ECO on that routed top
(release 1.2), which adds hold cells on the crossings.

The top's ``core_clk`` is distributed by a trunk that the flow builds from the
floorplan. Every slice's clock pin stands at the middle of its inner edge, so
the two slices of a column face each other across the middle channel. From a
root inverter under the ``clk`` port, one drop for each half of the die runs
along the north channel, down the gap between its two columns and into the
middle channel, where it splits to a driver between each column's two pins;
the centre takes a drop of its own down the gap west of it. The trunk is made
of INVx13 stages at most 140 um apart on double-width, double-spaced wires.
The top's registers and clock gates take taps by region (the ingress and
egress strips every 40 um, the middle channel at each column and gap, the
north and south strips), each fed from the nearest trunk cell, and delay
buffers bring each tap to the aim below. Clock gates (``ICGx8DC``) drive
their 32 registers with no tree behind them unless those spread over more
than 50 um; clock-pin slew reads 54.3 ps at TT against the kit's 60 ps
(top run 82, sign-off).

The aim is that a top register and a partition register see one latency, so
that the derates only charge the part of the path that each side has of its
own. It follows from these figures at SS:

.. list-table::
   :header-rows: 1

   * - point
     - latency at SS
     - from
   * - partition clock pins (trunk)
     - 372 to 420 ps
     - top run 48
   * - behind a pin: slice, centre (middle of the view's least and greatest clock tree path)
     - 202 ps, 184 ps
     - the partitions' views (slice: LVT clock cells, leaves of 48 registers)
   * - the top's registers (aim: pins' mean plus the partitions' mean insertion)
     - 602 ps
     - top run 48
   * - registers that take a stream input
     - aim less 25 ps
     - top run 48

A stream input's minimum delay of zero counts from the mean register
arrival, so its register needs the early and late derates of both clock
paths: 5% of about 600 ps each at SS, and of about 310 ps at FF, where hold
binds (about 31 ps), plus the uncertainty (8 ps), the register's hold time
(10 to 14 ps) and its distance from the mean. The stream registers therefore
stand 25 ps ahead of the aim, which sign-off allows because it holds port
registers within 5% of the period (55.5 ps) of their own mean. What is left,
about 100 ps at each of about 800 stream registers, is bought with hold
cells at the ingress. After the tree, a gate whose registers still come more
than 15 ps late is moved up its branch, no higher than its tap.

Port registers more than 35 ps before their mean after the tree get delay
buffers of their own (ahead of their gate where all of its registers need
the same delay). Delay buffers scale more from SS to FF than the trunk and
the gates (0.45 of their SS delay at FF against about 0.59), so a register
behind many of them is balanced at SS and early at FF; the routed top's ECO
stage therefore measures the port registers again at SS and FF on the
extracted routes and delays each one that stands more than 40.5 ps before
the mean at either corner (five in top run 82). In top run 82's sign-off
every one of the 1,204 port registers stands within 49.5 ps of its mean at
every corner, against 55.5 ps, and within 50.2 ps in that of top run 83, the
layout of the release run.

Both resets are synchronous and registered at entry. ``rst_n`` is pipelined
into every slice with equal depth. The readys are masked by one-stage copies
of the entry flop, while the units behind them leave reset one to six stages
later. For a core reset of at least 5 ``clk`` cycles and a register reset of
at least 4 ``reg_clk`` cycles, every ready output is low while the logic
behind it is in reset, including the reset pipeline's depth after release.
Every clock gate is forced on during its domain's reset, or gated flops would
miss the synchronous reset (DR-7).

Scan and clock gates
--------------------

Scan uses mux-D flops (``SDFH*``), which have no asynchronous reset, so no
flop in the design has one. The flops are swapped after the floorplan and the
chains are stitched by location after the first global placement. A slice has
four chains on ``clk``, and so has the centre, each chain through a quarter
of its width with both pins on its south edge. The top has seven chains.
Chains 0 to 3 run on ``clk`` through chain ``j`` of the slices and the centre
only (slices 3, 2, the centre, slices 1, 0, 4, 5, 6, 7 for chains 0 and 1,
and 0, 1, the centre, 2, 3, 7, 6, 5, 4 for chains 2 and 3). Chain 4 holds
the ``reg_clk`` flops of ``kvb_regs``, and chains 5 and 6 the west and the
east half of the top's own ``clk`` flops.
Shift runs at 100 MHz on ``clk`` and ``reg_clk``, and ``scan_en`` has a buffer
tree. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the
``kvb_clock_gate`` wrapper, with the test enable on ``scan_en``. The wide data
registers of the top (fill port and rows, query stages, result stores and
port) have one gate for each 32 bits (``kvb_gated_register``), so that no gate
needs a tree of its own behind it.

Floorplan
---------

The outlines follow from the placed, scan-stitched slice and four limits of
the specification: 52% slice utilization, a slice die of at most 20,700 um2,
channels of at most 12 um and a 2:1 top. Every level has a core margin of
0.54 um.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - placed utilization
   * - slice
     - 139.4 x 148.4
     - 20,687
     - 138.29 x 147.15
     - 51.8%
   * - centre
     - 36.0 x 308.7
     - 11,113
     - 34.88 x 307.53
     - 35.8%, no limit
   * - top
     - 665.0 x 332.5
     - 221,113
     - 663.88 x 331.29
     - no limit

You measure utilization on the placed slice (stage ``5_detail``), after scan
stitching and detailed placement and before the clock tree. The floorplan
check (``scripts/check_floorplan.py``) divides the area of every cell, tap and
macro, fillers and decaps left out, by the core that the rows cover, and holds
the slice within one point of 52%. The clock tree, the repair after it and the
hold buffers add about two points, so the routed slice is fuller. The final
layout of the 139.4 x 148.4 um slice (``build/kvb_slice/10_final.def``) holds
10,943 um2, 53.8% of the same core, and that figure is not held to 52%.

The slice is sized from the top down. The top is four slices, the centre and
six channels across, and two slices and three channels high. With slices of
w x h, a centre of width C and channels of width c, a 2:1 top needs
4w + C + 6c = 2(2h + 3c), which is C = 4(h - w) for any channel width. The
centre stays 36 um wide, so a slice must be 9 um taller than wide. The largest
such slice within the 20,700 um2 goal, rounded down to 0.1 um, is 139.4 x
148.4 um. Its core, trimmed to whole rows and sites, is 20,350 um2, and the
placed slice holds 10,534 um2 of cells, taps and macros in it (51.8%). At
exactly 52% the slice would need about 20,260 um2 of core, so the goal leaves
about 90 um2 to spare.

The centre spans both slice rows and the middle channel, so it is 2 x 148.4 +
11.9 = 308.7 um high. The top is 4 x 139.4 + 36 + 6 x 11.9 = 665.0 um wide and
2 x 148.4 + 3 x 11.9 = 332.5 um high (2.000:1). Every channel and edge gap is
set to 11.9 um rather than 12 um, because the slices snap onto the routing
tracks when they are placed. The placed top measures 11.86 to 11.95 um.

* The north row holds slices 3, 2, 1, 0 from west to east, and the south row
  slices 7, 6, 5, 4, mirrored (MX) so that every slice's inner edge faces the
  middle channel.
* Every gap between two slices, or between a slice and the die edge, is at
  most 12 um. The west strip holds the ingress, within 20 um of its stream
  pins, and the east strip the egress. The score columns stand in the middle
  channel between their two slices, and the arbiter and softmax in the centre
  partition. The query bus runs along the middle channel too, with its
  stages in gap 1, the centre and gap 3: the stages of gaps 1 and 3 stand in
  their gap, up to 30 um above and below the channel and 2 um off its
  crossing, so that the bus crosses each cut of the channel once (top runs
  56 to 63, runs/top_10_routing.rst). The north strip holds the registers. The south strip carries the wires between the ingress and the
  centre's south edge; the north and south strips also hold the top's power
  grid and the clock.
* The centre's command copies and column sums face the two halves of the
  middle channel on its west and east edges, within 30 um of the channel;
  its descriptor, event, answer, register and result-order ports and its
  scan pins stand on its south edge; the load and result chains of both rows
  cross it on M6 at the slice pins' own heights.
* In a slice the four ``fakeram_256x64`` stand in two stacks of two (16.72 x
  84.54 um) on the west and east sides, their pin edges facing the lanes in the
  centre, with room for about five hold buffers on each macro input. The query
  buffers sit near the outer edge, and the accumulator buffer near the inner
  edge, lifted 5.4 um off it so that the inner pins' wires can pass beneath.
* Chain pins stand at the same height on the west and east edges of a slice,
  so each hop is a straight wire across a channel. The inner edge has scores,
  probabilities, commands, clock, reset and scan in its middle, and the query
  bus on both sides of them. At the top, ``kv_``, ``q_`` and ``desc_`` are on
  the west edge between the two rows' load-chain pins (descriptor bits at the
  foot of that band, the query bits in its middle, fill bits ``j`` and
  ``j + 256`` side by side), ``out_`` on the east edge, and ``axil_``, clocks,
  resets and scan on the north edge.
* Slices and the centre route signals on M1 to M6 and the top on M1 to M7;
  M8 and M9 carry power only.

Power grid
----------

A slice and the centre each have rails on M1 and M2, straps on M5 and M6 at a
5.4 um pitch, and their supply pins on the M6 straps at the die edges. The top
has the same rails and straps in its channels. It crosses the partitions with
M7 straps at a 10.8 um pitch that join their M6 supply pins, and has an M8 and
M9 mesh for power alone, fed from a bump array on M9.

The specification allows a static drop of 3% on each rail. The drops of the
top grid and of a partition add, so the 3% is shared out as below, and each
level's limits file holds its own share.

.. list-table::
   :header-rows: 1

   * - drop
     - share
     - limits file
   * - in the top's grid, from the bumps to the partitions and channel cells
     - 2%
     - ``signoff/kvb_top.limits.toml``
   * - inside a slice
     - 1%
     - ``signoff/kvb_slice.limits.toml``
   * - inside the centre
     - 1%
     - ``signoff/kvb_centre.limits.toml``

SRAM power for the drop is 4 mW per 16 kbit: 4.0 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeregfile_64x64``.

Slice partition ports
---------------------

The slice is a slave of the top. Every scheduling decision (which pair runs,
when K and V may be read, when a result moves) is made in the top, and the
eight slices execute the same commands in the same cycle, so that their
partial scores reach the column adders together and their results line up on
the result chains. Every slice input goes straight to a flop on the free
running clock, and every slice output comes from a flop. The 1,078 ps of a
cycle after setup uncertainty are shared out as 250 ps from the clock edge to
a slice output pin, 598 ps in the top's channel and 230 ps from a slice input
pin to its flop. No input may enable a clock gate, because a gate stands
early in the slice's clock tree (about 160 ps against 350 ps for the flops at
SS), so its enable would have under 50 ps.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - inner
     - core clock; reset from the top's reset pipeline, active low, synchronous
   * - ``slice_id``
     - in
     - 3
     - inner
     - strap, tied by the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - inner
     - scan; ``scan_out`` is tied low until the chains are stitched
   * - ``ld_in_valid``, ``ld_in_half``, ``ld_in_kind``, ``ld_in_slot``, ``ld_in_token``, ``ld_in_data``
     - in
     - 1, 1, 1, 4, 4, 256
     - west
     - load chain in: one half of a fill beat; kind 0 is K, 1 is V
   * - ``ld_out_*``
     - out
     - as ``ld_in_*``
     - east
     - load chain out: ``ld_out_valid`` is ``ld_in_valid`` one cycle later,
       and the other ``ld_out_*`` take ``ld_in_*`` one cycle later in every
       cycle with ``ld_in_valid`` high (they hold otherwise)
   * - ``rs_in_valid``, ``rs_in_data``
     - in
     - 1, 256
     - west
     - result chain in
   * - ``rs_out_valid``, ``rs_out_data``
     - out
     - 1, 256
     - east
     - result chain out
   * - ``rs_send``
     - in
     - 1
     - inner
     - move the head of every result queue onto the result chain
   * - ``rs_ready``
     - out
     - 1
     - inner
     - the result queue holds at least one result, or writes the last part
       of one in this cycle
   * - ``qb_valid``, ``qb_beat``, ``qb_branch``, ``qb_set``, ``qb_data``
     - in
     - 1, 3, 3, 1, 256
     - inner
     - query bus: one query beat (16 BF16 dims)
   * - ``sc_valid``, ``sc_slot``, ``sc_branch``, ``sc_set``, ``sc_dual``
     - in
     - 1, 4, 3, 1, 1
     - inner
     - score command: score all 16 tokens of a slot against a query
   * - ``ps_valid``, ``ps_data``
     - out
     - 1, 32
     - inner
     - partial score of one token, FP32, in token order
   * - ``pv_valid``, ``pv_token``, ``pv_skip``, ``pv_prob``, ``pv_scale``, ``pv_slot``, ``pv_branch``, ``pv_first``, ``pv_last``
     - in
     - 1, 4, 1, 16, 16, 4, 3, 1, 1
     - inner
     - P x V token strobe

Load chain. A slice at position ``pos = slice_id mod 4`` in its row takes
``ld_in_data[128*(pos mod 2) +: 128]`` when ``ld_in_valid`` is high and
``ld_in_half`` equals ``pos / 2``: byte ``k`` is dim ``16*slice_id + k`` of
token ``ld_in_token`` in slot ``ld_in_slot``. The north row (slices 0 to 3)
receives the even beats of a block and the south row the odd beats. A word is
written into its banks at most 4 cycles after it appears at ``ld_in``. The top
sends a row at most one half a cycle, and the two halves of a beat in
consecutive cycles, so a slice receives at most one word every two cycles.

Query bus. When ``qb_valid`` is high and ``qb_beat`` equals ``slice_id``, the
slice stores ``qb_data`` as its 16 dims of the query of (``qb_set``,
``qb_branch``), at most 4 cycles later. The top never writes an entry that a
pair may still read.

Score command. On ``sc_valid`` the slice reads the query of (``sc_set``,
``sc_branch``) and the K words of tokens 0 to 15 of ``sc_slot``, and returns 16
partials on ``ps_valid`` in token order, one every two cycles, or one a cycle
when ``sc_dual`` is set. The latency from ``sc_valid`` to the first partial is
fixed and equal in every slice. The top sends score commands at least 32
cycles apart. It sets ``sc_dual`` only when no P x V token is in flight, no K
word has reached ``ld_in`` in the 8 cycles before ``sc_valid``, and none will
reach it in the 20 cycles after; the slice reads K only within those 20
cycles.

P x V. A pair is 16 strobes of ``pv_valid``, ``pv_token`` 0 to 15 in order,
each with its probability ``pv_prob`` (BF16). ``pv_skip`` marks a padding
token, whose product is not added. ``pv_slot``, ``pv_branch``, ``pv_first`` and
``pv_last`` are constant over the pair. ``pv_scale`` holds the rescale factor
with token 0 and, for a last block, the reciprocal with token 15. Strobes are
at least two cycles apart. Token 0 of a pair comes at least 32 cycles after
token 0 of the pair before. The top sends token ``t`` only once V word ``t``
of the slot has been written in every slice. After token 15 the slice moves
its block-local sums to the holding register, and its end unit either writes
the accumulators back or, for a last block, forms the BF16 result and pushes it
onto the result queue, which holds four results. Two pairs of one branch can
follow each other directly: the second pair's rescale must read the
accumulators that the first pair's end unit wrote.

Result chain. On ``rs_send`` every slice loads the head of its result queue
into its result-chain register in the same cycle and drops it from the queue;
in every other cycle the register takes ``rs_in`` from the west. The east
strip therefore receives slice 0 (north) and slice 4 (south) first, then the
others one a cycle. The top sends ``rs_send`` only with ``rs_ready`` high and
at least 4 cycles apart.

Slice latencies
---------------

The slice's latencies are fixed and equal in every slice. A latency of N
cycles means that an input that is high in cycle n gives its output high in
cycle n + N, both counted at the slice ports. The slice smoke test measures
each figure.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``sc_valid`` with ``sc_dual`` low
     - first ``ps_valid``, then one every two cycles
     - 15
   * - ``sc_valid`` with ``sc_dual`` high
     - first ``ps_valid``, then one a cycle
     - 14
   * - ``pv_valid`` of token 15 of a last block, queue empty
     - ``rs_ready``
     - 15
   * - ``pv_valid`` of token 15 of a block that is both first and last, queue empty
     - ``rs_ready``
     - 14
   * - ``rs_send``
     - ``rs_out_valid``
     - 2
   * - ``ld_in_*``, ``rs_in_*``
     - ``ld_out_*``, ``rs_out_*``
     - 1

A block that is both first and last skips the end unit's adders, because its
accumulators equal its block-local sums. ``rs_ready`` rises in the cycle that
the last quarter of a result is written, which is safe because ``rs_send`` is
registered at the slice input before it reads the queue. Note that
``rs_ready`` falls one cycle after the ``rs_send`` that empties the
queue is registered, which the 4-cycle spacing of ``rs_send`` covers. The
slice registers ``rst_n`` once, so its logic leaves reset one cycle after the
port does.
