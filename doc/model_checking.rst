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
also shows that every request whose inputs were all sent completes.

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
* deadlock: every request sent in full completes, as described above.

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
     - 224 s
     - no error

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

The model does not cover cycle timing, dual issue, the softmax state or the
accumulators (see the pair pipeline model), the register port, or a reset of
the register domain.

Rules of the slot protocol
--------------------------

Writing the model forced the following decisions. Each one is a rule of the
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

Each bug below was put into a scratch copy of the model under
``build/formal/bugs/`` to see the model fail. Each counterexample becomes a
scenario of the testbench.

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
