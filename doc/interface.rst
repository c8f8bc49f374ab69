kvb interface
=============

kvb computes attention for up to eight branches of one request against a
shared trie of 16-token KV blocks. You fill blocks on the ``kv_`` stream,
describe each block on the ``desc_`` stream, load each branch's query on the
``q_`` stream and receive one normalized result per branch on the ``out_``
stream. The AXI4-Lite port on ``reg_clk`` gives identification, status,
sticky errors, event counters and two commands.

Cycles in this document are ``clk`` cycles unless they are named otherwise. A
transfer at a port happens at the rising edge at which its valid and ready
are both high, and a figure of N cycles after a transfer counts from that
edge.

Ports
-----

All ports of the core side are sampled on the rising edge of ``clk``. The
AXI4-Lite ports are sampled on the rising edge of ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (``core_clk``)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``reg_clk``
     - in
     - 1
     - register clock, ``clk`` divided by two outside the block (``reg_clk``)
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, synchronous to ``reg_clk``
   * - ``kv_tvalid``, ``kv_tready``
     - in, out
     - 1, 1
     - KV fill handshake
   * - ``kv_tdata``
     - in
     - 512
     - one fill beat
   * - ``kv_tlast``
     - in
     - 1
     - set on beat 63 of a block
   * - ``kv_tuser``
     - in
     - 1
     - first-beat flag, set on beat 0 of a block
   * - ``q_tvalid``, ``q_tready``
     - in, out
     - 1, 1
     - query load handshake
   * - ``q_tdata``
     - in
     - 256
     - one query beat
   * - ``q_tlast``
     - in
     - 1
     - set on beat 7 of a query
   * - ``q_tuser``
     - in
     - 5
     - [2:0] branch, [3] query set, [4] first-beat flag (beat 0)
   * - ``desc_tvalid``, ``desc_tready``
     - in, out
     - 1, 1
     - block descriptor handshake
   * - ``desc_tdata``
     - in
     - 64
     - one descriptor
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1, 1
     - result handshake
   * - ``out_tdata``
     - out
     - 256
     - one result beat
   * - ``out_tlast``
     - out
     - 1
     - set on beat 7 of a result
   * - ``out_tuser``
     - out
     - 19
     - [2:0] branch, [18:3] tag of the branch's last block
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[7:0]``
     - in, out, in
     -
     - write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[7:0]``
     - in, out, in
     -
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; hold at 0 in functional mode
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - 7
     - chains 0 to 3 on ``clk`` through chain ``j`` of every slice and the
       centre, chains 5 and 6 on ``clk`` through the top's own flops, chain
       4 on ``reg_clk``

The streams follow AXI4-Stream rules: a transfer happens in a cycle where
valid and ready are both high, and once ``out_tvalid`` is high, ``out_tvalid``,
``out_tdata``, ``out_tlast`` and ``out_tuser`` hold until the transfer. kvb
never makes its ready depend combinationally on the same port's valid.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - format
     - layout
     - notes
   * - FP8 E4M3
     - sign, 4-bit exponent (bias 7), 3-bit mantissa
     - exponent field 0 is subnormal (``0.mmm x 2^-6``); ``S.1111.111`` is NaN;
       there is no infinity
   * - BF16
     - sign, 8-bit exponent (bias 127), 7-bit mantissa
     - a subnormal input counts as a zero of its sign
   * - FP32
     - IEEE 754 binary32
     - used inside the unit only

Stream formats
--------------

KV fill
~~~~~~~

A block is 64 beats. Beat ``b`` below 32 holds K of token ``b/2``, and beat
``b`` from 32 holds V of token ``(b-32)/2``. Within a beat, byte ``i`` is dim
``64*(b mod 2) + i`` in E4M3. Blocks arrive in the order of their non-resident
descriptors (see Descriptor), and a fill beat for which no descriptor has
arrived waits with ``kv_tready`` low. A fill beat is taken no earlier than the
third cycle after the transfer of its descriptor. Once beat 0 of a block has
been taken, ``kv_tready`` goes low inside the block only to hold K beats for
dual issue (see Dual issue). V beats are never held.

Query
~~~~~

A query is 8 beats. Beat ``j`` holds dims ``16j`` to ``16j+15`` in BF16, dim
``16j+i`` in bits ``16i+15:16i``. The branch and query set are taken from
``q_tuser`` of beat 0 and ignored on the other beats. A query for a (set,
branch) entry that is still in use waits with ``q_tready`` low until the entry
is released (see Query sets), and later queries wait behind it. Only beat 0
can wait in this way. Once it has been taken, ``q_tready`` stays high until
beat 7 has been taken.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - slot
     - resident block slot, 0 to 15
   * - [11:4]
     - branch mask
     - branches that use this block
   * - [19:12]
     - first mask
     - branches for which this is the first block of the request
   * - [27:20]
     - last mask
     - branches for which this is the last block of the request
   * - [32:28]
     - token count
     - valid tokens, 1 to 16; tokens from the count on are padding
   * - [33]
     - resident
     - 1: the slot already holds this block and no fill follows
   * - [34]
     - query set
     - the query set that this block's branches use
   * - [47:35]
     - reserved
     - ignored
   * - [63:48]
     - tag
     - returned in ``out_tuser`` with the result of each branch in the last
       mask, and not interpreted by kvb

A well-formed descriptor is accepted once the slot it names is free. A slot is free after
reset, and again once every branch of its last descriptor has had its pair and
that pair has finished reading V. A pair reads all 16 V tokens, padding
included, so a slot filled under a non-resident descriptor is never free
before the last beat of its block has been taken. While the named slot is busy,
``desc_tready`` stays low and the descriptor waits, and later descriptors wait
behind it. This holds for a resident descriptor as well, so a second
descriptor for a slot whose block is still being filled, or still being read,
waits until every pair of the first one has read V. To let several branches
use a block at once, name them all in one descriptor.

A non-resident descriptor sets the slot to K filling, and the next block of
the fill stream is written into it. A resident descriptor makes the slot
filled at once and keeps its data, which you must have filled under an
earlier well-formed descriptor of the same slot since the last core reset.

kvb keeps the fill targets of up to 16 non-resident descriptors, malformed
ones included, from the transfer of each descriptor until the last beat of its
block. A non-resident descriptor that would be the 17th waits with
``desc_tready`` low, and so do the descriptors behind it. It can be accepted
from the cycle after the last beat of the oldest target's block.

Result
~~~~~~

A result is 8 beats. Beat ``j`` holds output dims ``16j`` to ``16j+15`` in
BF16, in the layout of the query beat. ``out_tuser`` holds the branch and the
tag of the branch's last block, constant over the 8 beats.

Processing order
----------------

A block-branch pair is formed for each branch in a descriptor's branch mask.
The pairs of one branch are processed in descriptor order, and a pair is not
started before the pair ahead of it in that branch has been started. A pair
can start once all of the following hold:

* its slot has all K of the block written (K complete), which for a filled
  block lets the arbiter grant from the 12th cycle after the block's last K
  beat is taken,
* the branch's query is loaded in the descriptor's query set,
* for a last-block pair, an output credit is free,
* fewer than four pairs are in flight.

A pair is in flight from its start (its grant) until it has read the last V
token of its block. Among branches whose next pair can start, the arbiter
grants round robin, so which of them starts first is free, and so is the order
of their results. Results leave in the order in which their last-block pairs
were granted. A result therefore never overtakes the result of a pair granted
before it on another branch, and the results of one branch leave in the order
of its requests.

P x V reads each V token after it has been written, so a fill that pauses in
the V half of a block delays the pair and never feeds it older data. A pair
that waits for V in this way holds up later pairs only through the limit on
pairs in flight, and their results wait behind its own.

Output credits
~~~~~~~~~~~~~~

kvb holds four results ahead of the ``out_`` port. A last-block pair takes a
credit when it is granted, and the credit returns when the result's last beat
leaves. A returned credit can be taken by a grant from the third cycle after
that beat's transfer. Back-pressure on ``out_tready`` therefore stops new
last-block pairs at the arbiter, and no beat is lost. Pairs that are not
last-block pairs need no credit. A pair that waits for a credit keeps its
slot busy and its query entry in use, and the later pairs of its branch wait
behind it, so a long stall reaches ``desc_tready`` and ``q_tready`` in turn.

Query sets
~~~~~~~~~~

A pair uses the query loaded into the entry named by its descriptor's query
set and its branch. All descriptors of one request on a branch, from its
first block to its last, must name the same set. A pair that is not at a
first block, on a branch that has no request open, gives an unspecified
output. A first block on a branch whose request is still open starts a new
request, and the open one returns no result. Its query is not released, so a
new request in the same set uses that query. An entry whose query no
last-block pair ever reads stays in use until a core reset.

Each branch has two query entries, set 0 and set 1, so that the next request's
query can load while the current request runs. An entry is in use from the
acceptance of its first beat until the branch's last-block pair in that set has
read the query. You must offer a branch's query before, or while, you offer
the descriptors of its request, and a pair waits for its query. Nothing orders
the two streams against each other, so in some orders queries and descriptors
wait for each other and stop every port for good. To keep both streams
moving, you must offer a query for an entry that is in use only after the
descriptor that ends the request using it has been accepted, and offer the
queries of a branch in the order of its requests.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - condition
   * - fill
     - one beat a cycle, 64 cycles a block, no gap between blocks
     - the next block's descriptor has been accepted, no dual-issue hold
   * - descriptors
     - at most one every 6 cycles
     -
   * - pairs
     - one grant every 32 cycles while a pair can start, never closer
     - in the sustained workload, two pairs for each block filled keep both
       the fill and the pairs at full rate
   * - scores of one pair
     - 16 cycles with dual issue, 32 without
     -
   * - P x V of one pair
     - 32 cycles
     - its V tokens already written
   * - result
     - 8 beats on consecutive cycles
     - ``out_tready`` high
   * - latency
     - at most 104 cycles
     - a one-block, one-branch request without contention

Latency runs from the transfer of the request's last input, which is its
descriptor, the last beat of its query or the last beat of its block,
whichever comes last, to the transfer of its last output beat. A request is
without contention when its block is filled last or its pair scores with dual
issue, no other pair is in flight or able to start once its own pair can
start, no result is held and ``out_tready`` stays high until its last output
beat. Pairs of later requests that start after its own do not count, and
neither does fill, query or descriptor traffic that comes after its last
input. With its query or its descriptor last, the pair scores with dual issue
when that last input reserves the K half (see Dual issue). With its block
filled last at full rate, the pair is granted at K complete (see Processing
order), while the block's last K beat still lies in the window of the
dual-issue rule, so the pair scores at one token every two cycles.

Dual issue
~~~~~~~~~~

A pair scores its block at one token a cycle (dual issue) when it is granted
with no other pair in flight and with the K half of the fill stream quiet. The
K half is quiet when no K beat, of the pair's own block or another, has been
taken in the 12 cycles before the grant and none is due, because the fill is
in the V half of a block with at least four V beats to come, or because no
block waits for its fill and no descriptor that kvb can accept is on offer.
Otherwise the pair scores at one token every two cycles. While a
dual-issue pair reads K, kvb holds K beats of the fill stream for up to 20
cycles after its grant.

The last input of a request reserves the K half for its pair, so that a fill
that follows does not take dual issue away from it. When the last beat of a
query, or a well-formed resident descriptor, is taken while no pair is in
flight and no K beat has been taken in the same cycle or the 10 cycles before,
kvb holds K beats until the next grant, for at most 8 cycles. In this case a
descriptor that waits for its fill does not prevent dual issue. The beats of
a malformed descriptor's block, which are discarded, are not K beats for
either window. V beats are never held, and dual issue changes only timing,
never a result.

Arithmetic
----------

Every result is defined bit for bit by the steps below, and the reference model
(``model/kvb_model.py``) computes them the same way. Unless stated, an FP32
operation is an IEEE 754 binary32 addition, subtraction (the addition of the
negated operand) or multiplication with round to nearest even, after which a
subnormal result is replaced by a zero of its sign. Infinities and NaN are
covered under Special values.

Let slice ``s`` own dims ``16s`` to ``16s+15`` and write ``q_i`` and ``k_i`` for
the query and key of dim ``16s+i``.

#. Product: ``q_i x k_i`` is exact in FP32 (an 8-bit by 4-bit significand).
   Only a product below the FP32 normal range is rounded (to zero).
#. Slice partial: a balanced tree over ``i = 0..15`` in index order,
   ``P_s = T16(p_0..p_15)``, with ``T2(a,b) = a + b`` and
   ``T2n(x) = T_n(first half) + T_n(second half)``.
#. Score: ``S = ((P3 + P7) + (P2 + P6)) + ((P1 + P5) + (P0 + P4))``.
#. Scaled score: ``x = S x C`` with ``C = 0x3DB504F3`` (1/sqrt(128) in FP32).
   A token at or beyond the count has ``x = -inf``.
#. Block max: ``mb`` is the largest ``x`` over the valid tokens in token order;
   a value replaces the running maximum only if it is strictly greater, so
   ``-0`` and ``+0`` keep the earlier one.
#. Running max: ``m_new = mb`` for a branch's first block, else
   ``m_new = m_old`` unless ``mb > m_old``.
#. Exponential ``E(d)`` of an FP32 ``d <= 0`` into BF16:

   a. ``D = trunc(d x 2^16)``, limited to ``-2^23..0`` (so ``d`` below -128
      counts as -128, and ``-inf`` too);
   b. ``Y = floor(D x 94548 / 2^16)`` (94548 is log2(e) with 16 fraction bits);
   c. ``n = floor(Y / 2^16)`` and ``f = Y mod 2^16``;
   d. the result is ``+0`` if ``n + 127 < 1``, else the BF16 with sign 0,
      exponent field ``n + 127`` and mantissa ``X[f >> 8]``, where
      ``X[j] = min(127, round(128 x 2^(j/256)) - 128)``.

#. Rescale: ``a = E(m_old - m_new)``; for a first block ``a`` is 1.0 and unused.
#. Probability: ``p_t = E(x_t - m_new)`` for a valid token, 0 for padding.
   Each ``p_t`` is sent to the slices as BF16.
#. Block sum: ``l_blk`` is the exact integer sum of ``floor(p_t x 2^24)`` over
   the valid tokens, rounded to FP32 and scaled by ``2^-24``.
#. Running sum: ``l_new = l_blk`` for a first block, else
   ``l_new = (l_old x a) + l_blk`` (two FP32 operations, ``a`` widened to FP32).
#. P x V: for each slice dim ``i``, ``b_i`` starts at ``-0`` and adds
   ``p_t x v_(t,i)`` (exact, as in step 1) for ``t`` from 0 to the count
   minus one, in token order. Padding tokens add nothing, whatever their V bytes hold.
#. Accumulator: ``acc_i = b_i`` for a first block, else
   ``acc_i = (acc_i x a) + b_i``.
#. Reciprocal at the last block: with ``l_new = 1.f x 2^e`` (``l_new`` is at
   least 1), ``r`` is the BF16 ``Rt[f >> 15]`` with its exponent field reduced
   by ``e``, where ``Rt[j]`` is the BF16 nearest (ties to even) to
   ``1 / (1 + (j + 0.5) / 256)``. Note that ``Rt[0]`` rounds up to 1.0, so
   the table's exponent field is not the same for every entry.
#. Output: ``o_i = bf16(acc_i x r)``, an FP32 multiplication followed by FP32
   to BF16 rounding to nearest even; a subnormal BF16 result becomes a zero of
   its sign.

The softmax state of a branch (``m``, ``l``) and its accumulators carry from
one pair to the next pair of the same branch, in descriptor order. A pair at a
first block starts afresh, so a request that follows another on the same
branch never sees the earlier request's state, however closely the two follow.

Special values
~~~~~~~~~~~~~~

Infinities and NaN follow IEEE 754 in the steps above. Every NaN that kvb
produces is the positive quiet NaN (``0x7FC00000`` in FP32, ``0x7FC0`` in
BF16), whatever the sign of its source. The two cases below are specified, and
one request can contain both.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - E4M3 NaN (``0x7F`` or ``0xFF``) in dim ``d`` of V of a valid token
     - ``b`` and ``acc`` of dim ``d`` are NaN from this block to the last
       block of the request, also when ``p_t`` is 0. Output dim ``d`` is
       ``0x7FC0`` in the result of every branch whose request contains the
       block. Other dims, ``m``, ``l`` and other requests are not affected.
   * - score ``S`` of ``-inf`` for a valid token, from a product or a sum
       that overflows below the FP32 range
     - ``x = -inf`` and ``p_t = +0``, so the token never raises ``m``.
       Unlike a padding token, it still adds ``p_t x v`` in step 12, which is
       a zero with the sign of ``v``, or NaN for a NaN in V.

A block after the first in which every valid score is -inf therefore leaves
``m`` and ``l`` as they were (``a`` is 1.0) and adds only the zeros and NaN
of step 12 to the accumulators, so you receive the result that the request's
other blocks give, apart from the sign of a zero output dim and the NaN of a
NaN in V. Inside kvb the scaled score of an ``S`` of -inf is held as the
finite value ``0xFDB504F3``, one unit in the last place below ``0xFDB504F2``,
the least ``x`` that a finite ``S`` gives. Since the running max of a request
is never below the finite max of its first block, this value never raises
``m`` and its probability is +0, so no port or register can tell it from
-inf.

The result of a request on a branch is unspecified when a valid token of one
of its blocks has a score of ``+inf`` or NaN on that branch, or when no valid
token of its first block has a finite score. This includes every request whose
query holds an infinity or a NaN, and every NaN in K of a valid token. Such a
result still leaves with its usual beats, tag and order, and the results of
other branches and requests are not affected. No other value can overflow,
because every ``p_t`` is at most 1.

Registers
---------

The AXI4-Lite port accepts a write when both ``axil_awvalid`` and
``axil_wvalid`` are high and no write response is waiting, and it raises
``axil_awready`` and ``axil_wready`` together. It answers each access with
OKAY. One read and one write can be outstanding, and the two are handled
independently. All 8 address bits are decoded, so an address that is not
listed, including one that is not a multiple of four, reads 0 and ignores
writes. A write to a read-only register is ignored, and bits that are not
listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - [31:16] 0x4B56, [15:8] version 1, [7:0] multiply lanes per slice (8)
   * - 0x04
     - COMMAND
     - WO
     - [0] clear the event counters, [1] clear the sticky errors; reads 0
   * - 0x08
     - STATUS
     - RO
     - [15:0] busy slots, [18:16] free output credits, [20] idle
   * - 0x0C
     - ERRORS
     - RO, sticky
     - [0] ``DESC_EMPTY``, [1] ``DESC_MASK``, [2] ``DESC_COUNT``,
       [3] ``KV_FRAME``, [4] ``Q_FRAME``
   * - 0x10
     - PAIRS
     - RO
     - block-branch pairs granted
   * - 0x14
     - BLOCKS
     - RO
     - descriptors accepted, malformed ones included
   * - 0x18
     - RESULTS
     - RO
     - results sent (last beats accepted)
   * - 0x1C
     - SCRATCH
     - RW
     - 32 bits for software, with byte strobes

The three counters wrap modulo 2^32. A slot is busy from the acceptance of a
well-formed descriptor that names it until it is free again. Idle means that
no slot is busy, no pair is in flight and no result is held, so STATUS reads
0x0014_0000 after a core reset.

A read takes all 32 bits at the ``reg_clk`` edge at which its address is
accepted (``axil_arvalid`` and ``axil_arready`` high). A write takes effect at
the edge at which it is accepted. A read of SCRATCH accepted at the same edge
as a write to it therefore returns the value from before the write, and a read
accepted at a later edge returns the written value.

The counters, the sticky errors and STATUS are kept on ``clk`` and read as
held values, so every event is counted once whatever its phase against
``reg_clk``. A read accepted 4 or more cycles after a transfer at a stream
port shows what that transfer did (a descriptor counted, its slot busy, its
error bits set, a result counted and its credit free). A read accepted sooner
can return the value from before the transfer. This rule covers transfers at
the ports only. The cycle in which STATUS shows a slot freed once its pairs
have read V, or a credit taken by a grant, is free.

A write to COMMAND with ``axil_wstrb[0]`` set produces one command, and a
write without it produces none. A clear removes the events of transfers
before the edge at which the COMMAND write is accepted and keeps those at that
edge and after. A read accepted at the edge of the COMMAND write, or at the
next ``reg_clk`` edge, returns the values from before the clear. A read
accepted after the write response has been taken shows the clear.

Malformed input
---------------

kvb counts fill and query beats itself. ``kv_tlast`` and the first-beat flag
are checked against that count, and a mismatch sets the sticky error
``KV_FRAME``. The beat is still taken at its counted position. ``q_tlast`` and
the first-beat flag of the query are checked in the same way under
``Q_FRAME``. Only after a core reset does the first-beat flag set the count
(see Resets).

A malformed descriptor is accepted without waiting for the slot it names,
takes no slot and produces no pair. The faults are an empty branch mask
(``DESC_EMPTY``), a first or last mask with a branch outside the branch mask
(``DESC_MASK``), and a token count of 0 or above 16 (``DESC_COUNT``). Each
fault sets its own bit, so one descriptor can set several. If the descriptor
is non-resident, it keeps its place in the fill order and its fill still comes
on the stream. kvb accepts those 64 beats in their turn and discards them, so
that later blocks land in their own slots.

Resets
------

Both resets are synchronous and registered at entry. You must hold ``rst_n``
low for at least 5 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles, and the outcome of a shorter reset is not specified. The
first edge of a reset is the first rising edge at which its input is sampled
low. Every ready output of the reset's domain is low from its second edge,
and so are the AXI4-Lite valid outputs for ``reg_rst_n``. After ``rst_n`` is
released, every ready output of the core stays low for 8 cycles, and after
``reg_rst_n`` is released, every AXI4-Lite ready stays low for 4 ``reg_clk``
cycles, while the logic behind them leaves reset. The release is the first
rising edge at which the reset input is sampled high, and it counts as the
first of those cycles. A transfer offered from the first cycle after the
release waits and is then taken as in normal operation. At the first edge of
a reset the outputs still have their values from before, so a transfer can
take place at that edge. From the end of reset every valid, ready and last
output, the AXI4-Lite responses and ``scan_out`` are at 0 or 1, also while
the matching valid is low.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Slots, queries, pairs in flight, held results, counters and sticky
       errors are cleared, and every output credit is free. A transfer on a
       core stream at the first edge of the reset is lost with this state,
       and no counter shows it. ``out_tvalid`` is low from the third edge
       of the reset, so a beat can still pass on ``out_`` at the second
       edge. A result cut by the reset is not finished, and the next beat on
       ``out_`` is beat 0 of a new result. A transfer cut by the reset on
       ``kv_`` or ``q_`` is lost whole. Afterwards kvb accepts and drops
       ``kv_`` beats, and separately ``q_`` beats, until a beat with its
       first-beat flag set, which it takes as beat 0. Beats dropped in this
       way set no error bit. Every request that was open is lost, and so is
       the data of every slot, so the first descriptor of each slot after the
       reset must be non-resident. You may finish the transfers that the reset
       cut, and you must withdraw every other descriptor, fill beat and query
       of the requests sent before the reset, including a descriptor that was
       waiting. The register port keeps working. SCRATCH keeps its value,
       counters and errors read 0 and STATUS reads as after reset, in every
       read accepted 4 or more cycles after the first edge at which
       ``rst_n`` is sampled low. A read accepted sooner can return the
       values from before the reset. A COMMAND write accepted while
       ``rst_n`` is asserted, or at the release, is ignored and never
       carried over. One accepted after the release acts as usual.
   * - ``reg_rst_n`` alone
     - SCRATCH is cleared, every AXI4-Lite ready and valid output is low
       during the reset, and an access in progress is lost without a
       response. As with any AXI4 reset, the master must hold its valid
       outputs low while ``reg_rst_n`` is asserted. A write that was offered
       but not accepted when the reset was asserted never acts. A COMMAND
       write accepted at the first edge of the reset acts as any write
       accepted at that edge, and its clear takes place. The core keeps running and counting, and its
       counters, errors and STATUS are not affected.
