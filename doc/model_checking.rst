Protocol models
===============

The slot protocol and the pair pipeline of kvb are checked in Murphi before
their RTL is written. The models live in ``formal/``. You run them with
``make model`` (or ``make -f formal/model.mk model`` from the top of the
repository) after ``formal/install.sh`` has installed the checker. Each model
is translated by rumur, compiled with ``cc -O2 -mcx16`` and run on 4 threads
with a limit of 300 seconds. The target fails on an error, a violated
invariant, a deadlock or the time limit, and it does not run in CI.

Every model ends with a ``done`` rule that is enabled only when all requests
sent in full have returned their results and the core is idle. Deadlock
detection is set to ``stuck``, so any other state with no enabled rule is
reported as a deadlock. Both models are finite and free of cycles, so this
also shows that every request whose inputs were all sent completes, for the
inputs that each model sends (see what each model leaves out).

Slot protocol model
-------------------

``formal/slot_protocol.m`` models the three input streams, the slot table,
the query entries, the arbiter, the pair pipeline as two stages (scores, then
P x V), the result queue with its output credits, and the egress under any
``out_tready`` pattern. The streams are independent, so every relative timing
of descriptors, fill beats and query beats is explored. A message that
arrives in a state that does not expect it (a fill beat for a slot that is not
filling, a last query beat for an entry that is not loading, a result with the
queue full) is an error.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - slots
     - 2
     - 16
   * - branches
     - 2, used by every request
     - 8
   * - query sets
     - 2
     - 2
   * - output credits
     - 1
     - 4
   * - requests
     - 2, each with 1 or 2 blocks
     - unbounded
   * - fill block
     - 1 K beat, then 2 V beats
     - 32 K beats, then 32 V beats
   * - query
     - 2 beats
     - 8 beats
   * - fill-target queue
     - 2
     - see the rules below
   * - core resets
     - 1, at any point
     - any
   * - malformed descriptors
     - 1 non-resident, at any point, naming either slot
     - any

The source picks each request's query set, and each descriptor's slot, branch
mask, last mask and resident flag, within the rules that a host must follow.
Data is carried as identities: a fill beat carries the identity of its block
(slot and generation), and a query carries its request. The model checks:

* ownership: no fill beat writes a slot that a pair of an earlier descriptor
  may still read, and no query load overwrites an entry that a pair may still
  read;
* data: the scores read the K and the query of their own block and request,
  and P x V reads each V token of its own block after it has been written;
* order: the pairs of a branch are granted and finish in descriptor order, and
  the results of a branch leave in request order, each after its last pair;
* deadlock: every request sent in full completes, for the requests that the
  model sends.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``slot_protocol``
     - 19,575,201
     - 79,725,297
     - 225 s
     - no error

The run takes three quarters of the time limit on 4 threads, so a slower
machine can reach the limit. Cut the model down further before you add to it.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The first run, with three requests and one to three branches in each request,
had explored over 33 million states when it reached the time limit. The
model was cut down as follows:

* two requests, which is enough for both to use one query set and collide on
  it, because the source chooses the set;
* every request uses both branches, and the first request uses set 0 (the sets
  are symmetric);
* K is one beat, because no rule reads a slot between its K beats;
* a query is sent in one step once no reset is left, because only a reset
  can observe a query between its beats;
* P x V reads all V tokens written so far in one step, which loses only
  orders in which it reads later than it could.

Both requests use both branches, and the descriptors of one request are all
sent before those of the next. The model therefore cannot reach a wait
between the query and descriptor streams that spans requests on different
branches, such as a query that waits for its entry while the descriptor that
would release the entry waits, behind another, for a slot held by a pair whose
query waits behind the first query. The model does not check the rule for the
order of the two streams that the interface document gives under Query sets.

The model does not cover cycle timing, dual issue, the softmax state or the
accumulators (see the pair pipeline model), the register port, or a reset of
the register domain.

Pair pipeline model
-------------------

``formal/pair_pipeline.m`` models the pair pipeline of one slice and the
softmax, one rule firing for each clock cycle. Each cycle the inputs are
chosen freely: whether the arbiter grants and to which branch, whether the
pair ends its branch's request, how many V tokens of its block are written at
grant, whether the next V token is written, and whether a K word of another
block reaches the slice. The arithmetic is replaced by identities: the
running max ``m``, the running sum ``l`` and each accumulator word hold the
number of the pair that wrote them.

The pipeline stages are the scores (reading K on read cycles, or on every
cycle at dual issue), the softmax up to the block max, a register for a pair
that waits for its P x V window, the window itself with its token strobes and
the rescale reads of the accumulators, the holding register and the end unit.
A pair at a first block reads neither ``m``, ``l`` nor the accumulators. The
only stalls are those of the plan (a strobe waits for its V token, a window
starts at least one window after the previous one, grants are one window
apart) and the grant hold found below.

.. list-table::
   :header-rows: 1

   * - constant
     - model (cycles)
     - design (cycles)
   * - P x V window and grant spacing
     - 4, 2 tokens
     - 32, 16 tokens
   * - scores, normal and dual issue
     - 4 and 2
     - 32 and 16
   * - last partial score to block max
     - 1
     - about 11
   * - accumulator words written by the end unit
     - 2, one a cycle, starting 1 cycle after the window
     - 8 per slice, 4 dims a cycle
   * - first rescale read, in window cycles
     - 2
     - see the rules below
   * - no K word at the slice before dual issue
     - 3
     - 8
   * - K beats held after dual issue
     - 3
     - 20
   * - pairs
     - 4, on 2 branches
     - unbounded

The model checks that a pair that is not at a first block reads ``m``, ``l``
and every accumulator word as written by the earlier pair of its request and
branch, that every probability uses the max of its own pair, that the holding
register is free at the end of each window, that no K word is written while a
dual-issue pass reads K, and that no P x V strobe falls in a dual-issue pass.
A cycle in which the pipeline holds a pair, every V token that it waits for
is written and no stage moves is reported as a deadlock.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``pair_pipeline``
     - 4,986,216
     - 259,283,232
     - 143 s
     - no error

The model leaves out the slot table, the query entries and the credits (see
the slot protocol model), resets, and every width and value of the data.
Its cycle counts are shortened, so it checks the order of events and not the
latency or throughput figures of the design.

Rules
-----

Writing the models forced the following decisions. Each one is a rule of the
specification, and the RTL of the slot table and the arbiter must follow it.

Slot table
~~~~~~~~~~

#. A slot is freed when its pending branch mask is empty and no pair that was
   granted on it is still in flight. Keep a count of pairs in flight for each
   slot, incremented at grant and decremented when the pair has read its last
   V token. A slot is never freed before its fill has written every V token.
#. The arbiter orders the pending slots of a branch by age, kept as an age
   matrix (one bit for each pair of slots, set at acceptance for every slot
   that is busy then). A sequence number of fixed width is not enough, because
   a slot can stay pending for one branch while other slots are reused any
   number of times.
#. Non-resident descriptors push their fill target (a slot, or "discard" for a
   malformed descriptor) onto a fill-target queue in descriptor order. Fill
   beats go to the head of the queue, and ``kv_tready`` is low while the queue
   is empty. A descriptor that would push onto a full queue waits.
#. A malformed descriptor does not wait for the slot that it names.

Query entries
~~~~~~~~~~~~~

#. Each query entry has two flags. The valid flag lets a pair be granted and
   is cleared when the branch's last-block pair in that set is granted. The
   busy flag holds off a new load and is cleared only when that pair's scores
   have read the query (its last partial score is out), not at the grant.
#. A loaded query is released only by a last-block pair. A query for a branch
   that has no last block in that set keeps the entry busy until a core reset,
   and later queries wait behind it.

Credits and results
~~~~~~~~~~~~~~~~~~~

#. A last-block pair takes its credit at grant. The result queue therefore
   never overflows, whatever ``out_tready`` does.

Pair pipeline
~~~~~~~~~~~~~

#. The arbiter grants only while at most one granted pair has not yet started
   its P x V window. A V stall otherwise backs pairs up from P x V into the
   softmax. In the sustained workload this never holds a grant, because the
   pair granted one window earlier starts its window before the next scores
   end.
#. The block max, ``m_new``, ``l`` and the reciprocal travel with the pair,
   and every probability and result of a pair uses its own copies. The
   running state of the branch is read only by the block max (``m``) and the
   window end (``l``) of a later pair that is not at a first block.
#. The rescale of a pair reads accumulator word ``k`` only after the end unit
   of the earlier pair of its branch has written it. With the end unit
   writing 4 dims a cycle, the rescale must read word ``k`` no earlier than
   window cycle ``d + k/2 + 1``, where ``d`` is the delay from the move into
   the holding register to the first write. A read in the cycle of the write
   sees the old word, because ``u_accbuf`` has no bypass.
#. The end unit must finish within one window, so that the holding register
   is free when the next window ends.
#. Dual issue requires that no K word has reached the slice for long enough
   to drain the two-entry write buffer, and K beats are held for the whole
   dual-issue read. Without the quiet period a buffered K word is written
   during the read.

Core reset
~~~~~~~~~~

#. After ``rst_n`` the ingress drops ``kv_`` and ``q_`` beats until a beat with
   the first-beat flag, which it takes as beat 0.
#. After a core reset no slot holds a resident block. The first descriptor of
   each slot after the reset must be non-resident.
#. After a core reset the host may finish only the transfer that the reset
   cut on ``kv_`` and on ``q_``. It must withdraw every other transfer of the
   requests that it had started, including a descriptor that is waiting.

Counterexamples
---------------

Each bug below was put into a scratch copy of a model under
``build/formal/bugs/`` to see the model fail. Each counterexample becomes a
scenario of the testbench. The grant hold was found by the pair pipeline
model as first written, and it was taken out of a scratch copy again to
record the counterexample below.

.. list-table::
   :header-rows: 1

   * - bug put in
     - counterexample found
     - states
     - bench scenario
   * - slot freed at its last grant
     - A single-branch block is granted at K complete and its slot is freed,
       so the next V beat of its own fill arrives at a free slot.
     - 1,817
     - ``slot_reuse_v_pause``: a one-block request granted at K complete, a
       pause of 60 cycles after the first V beat, and a descriptor for the
       same slot waiting behind it, which must not be accepted before the
       pair has read V token 15.
   * - busy flag cleared at grant
     - The next request's query for the same set and branch is loaded while
       the last-block pair of the earlier request is still reading it.
     - 20,056
     - ``query_reload_same_set``: two one-block requests on one branch and
       one query set, with the second query sent at once, so that it arrives
       while the first request's pair is scoring. Each result must match the
       reference model.
   * - no first-beat realignment
     - A core reset after the K beat of a block. The remaining beats of the
       cut block are taken as the next block's, the stream stays shifted and
       the fill stalls with ``kv_tready`` low (deadlock).
     - 802
     - ``reset_mid_fill``: a core reset at beat 20 of a block, the source
       finishes the cut block, then sends a malformed non-resident descriptor
       with its fill and a full request, whose result must be correct.
   * - no credit check at grant
     - A block is the last of both branches. The first last-block pair takes
       the only credit, and the second is granted without one, so the credit
       count goes below zero and a result would overwrite the queue.
     - 114,762
     - ``credits_backpressure``: eight branches end on one block while
       ``out_tready`` is held low for 200 cycles, with the AXI4-Stream
       stability assertion on ``out_``.
   * - no grant hold (pair pipeline, as first written)
     - Pair 0 waits in its window for V, pair 1 waits for the window, and
       pair 2, granted one window later, ends its scores with the softmax
       still holding pair 1.
     - 1,280,576
     - ``v_pause_three_pairs``: three one-block pairs on different branches
       granted back to back, with the first block's V half paused for 100
       cycles after its first V beat. All results must match the reference
       model.
   * - probabilities formed from the branch's running max
     - Pair 1 of the same branch reaches its block max while pair 0 still
       issues probabilities, and pair 0's later probabilities use pair 1's
       max. With pair 1 at a first block this is the case of DR-6.
     - 10,043
     - ``back_to_back_branch``: two requests of one block each on branch 0,
       the second granted one window after the first, with scores of the
       second block far above those of the first. The first result must
       match the reference model.
   * - rescale reading word 0 in window cycle 0
     - Two pairs of one branch back to back. The rescale of the second pair
       reads accumulator words before the end unit of the first has written
       them.
     - 25,028
     - ``same_branch_back_to_back``: a two-block request on one branch with
       both blocks resident, so that the pairs follow directly. The result
       must match the reference model.
   * - dual issue without the K quiet period
     - A K word of another block reaches the slice in the cycle before a
       dual-issue grant, and the write buffer writes it while the pass reads
       K.
     - 28
     - ``dual_issue_k_fill``: a one-block resident request whose query
       arrives while another block's K half is filling, with a bank-port
       assertion in the slice.
