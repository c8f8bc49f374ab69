kvb interface
=============

kvb computes attention for up to eight branches of one request against a
shared trie of 16-token KV blocks. You fill blocks on the ``kv_`` stream,
describe each block on the ``desc_`` stream, load each branch's query on the
``q_`` stream and receive one normalized result per branch on the ``out_``
stream. The AXI4-Lite port on ``reg_clk`` gives identification, status,
sticky errors, event counters and two commands.

This document is the reference for verification. Where two requests can meet
on one address or resource, it states the outcome, or states that the order is
free.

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
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 5
     - chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``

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
descriptors (see Descriptor); a fill beat for which no descriptor has arrived
waits with ``kv_tready`` low.

kvb counts beats itself. ``kv_tlast`` and the first-beat flag are checked
against that count: a mismatch sets the sticky error ``KV_FRAME`` and the beat
is still taken at its counted position.

Query
~~~~~

A query is 8 beats. Beat ``j`` holds dims ``16j`` to ``16j+15`` in BF16, dim
``16j+i`` in bits ``16i+15:16i``. The branch and query set are taken from
``q_tuser`` of beat 0. A query for a (set, branch) entry that is still in use
waits with ``q_tready`` low until the entry is released (see Query sets).
``q_tlast`` and the first-beat flag are checked like the fill's, under the
sticky error ``Q_FRAME``.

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
     - returned in ``out_tuser`` with the result of each branch in the last mask

kvb holds up to 16 non-resident descriptors whose fill has not started
(malformed ones included); a further one waits with ``desc_tready`` low. A
descriptor is accepted once its slot is free. A slot is free after reset,
and again once every branch of its last descriptor has had its pair and that
pair has finished reading V. While the named slot is busy, ``desc_tready`` stays
low and the descriptor waits; later descriptors wait behind it.

A non-resident descriptor sets the slot to K filling, and the next block of the
fill stream is written into it. A resident descriptor makes the slot filled at
once and keeps its data, which you must have filled under an earlier
descriptor of the same slot.

A malformed descriptor is accepted at once, without waiting for the slot it
names, takes no slot and produces no pair: an
empty branch mask (``DESC_EMPTY``), a first or last mask with a branch outside
the branch mask (``DESC_MASK``), or a token count of 0 or above 16
(``DESC_COUNT``). Each fault sets its own bit, so one descriptor can set
several. If it is non-resident, its fill still comes on the stream:
kvb accepts those 64 beats in their turn and discards them, so that later
blocks land in their own slots.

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
can start once all of the following hold: its slot has all K of the block
written (K complete), the branch's query is loaded in the descriptor's query
set, and, for a last-block pair, an output credit is free.

The arbiter starts at most one pair every 32 cycles. Among branches whose
next pair can start, it grants round robin. The order between branches is
therefore free, and so is the order of results of different branches; the
results of one branch leave in the order of its last blocks. Results leave in
the order in which their last-block pairs were granted.

P x V reads each V token after it has been written, so a fill that pauses in
the V half of a block delays the pair and never feeds it older data.

Output credits
~~~~~~~~~~~~~~

kvb holds four results ahead of the ``out_`` port. A last-block pair takes a
credit when it is granted, and the credit returns when the result's last beat
leaves. Back-pressure on ``out_tready`` therefore stops new last-block pairs at
the arbiter, and no beat is lost. Pairs that are not last-block pairs need no
credit.

Query sets
~~~~~~~~~~

A pair uses the oldest query loaded into the entry named by its descriptor's
query set and its branch. All descriptors of one request on a branch, from its
first block to its last, must name the same set. A pair that is not at a
first block, on a branch that has no request open, gives an unspecified
output. An entry whose query no last-block pair ever reads stays in use until
a core reset.

Each branch has two query entries, set 0 and set 1, so that the next request's
query can load while the current request runs. An entry is in use from the
acceptance of its first beat until the branch's last-block pair in that set has
read the query. A query for an entry in use waits at the ingress with
``q_tready`` low, and later queries wait behind it. You must load a branch's
query before, or while, its blocks are described; a pair waits for its query.

Dual issue
~~~~~~~~~~

When no other pair is in flight, no K fill is being written and no accepted
descriptor is waiting for its fill, a pair scores its block at one token a
cycle. Otherwise it scores at one token every two cycles, which adds 16
cycles to its latency (this is the contended case, outside the latency
bound). While such a pair reads K, kvb holds K beats
of the fill stream (``kv_tready`` low for at most 20 cycles). V beats are never
held for this reason. Dual issue changes only timing, never a result.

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
``axil_wvalid`` are high and no write response is waiting, and answers each
access with OKAY. One read and one write can be outstanding. An address that
is not listed reads 0 and ignores writes.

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
     - block-branch pairs granted, modulo 2^32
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

Idle means that no slot is busy, no pair is in flight and no result is held.
The counters and sticky errors are kept on ``clk`` and read as held values, so
every event is counted once whatever its phase against ``reg_clk``. A write to
COMMAND (with ``axil_wstrb[0]`` set) produces one command, which has acted by
the fourth ``clk`` cycle after the write response; counters and errors that an event changes in the same
cycle as a clear keep that event.

Resets
------

Both resets are synchronous and registered at entry, so the ready and valid
outputs of a domain are low from the second rising edge of its clock after
its reset is asserted. After ``rst_n`` or ``reg_rst_n`` is released, the logic
behind it leaves reset within 8 ``clk`` cycles, and no ready output of that
domain is high before then. Beats dropped after a core reset set no error
bit. From the end of reset every valid, ready and last output, the AXI4-Lite
responses and ``scan_out`` are at 0 or 1, also while the matching valid is
low.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Slots, queries, pairs in flight, held results, credits, counters and
       sticky errors are cleared. ``kv_tready``, ``q_tready`` and
       ``desc_tready`` are low and ``out_tvalid`` is low during the reset. A
       transfer cut by the reset is lost whole: afterwards kvb accepts and
       drops ``kv_`` beats, and separately ``q_`` beats, until a beat with its
       first-beat flag set, which it takes as beat 0. Every request that was
       open is lost, and so is the data of every slot, so the first
       descriptor of each slot after the reset must be non-resident. The
       register port keeps
       working; counters and errors read 0, and commands written during the
       reset are ignored, never carried over.
   * - ``reg_rst_n`` alone
     - SCRATCH is cleared, every AXI4-Lite ready and valid output is low
       during the reset, and an access in progress is lost. The core keeps
       running, and its counters and errors keep their values. A command that
       was written just before the reset is either executed once or not at
       all, never twice.
