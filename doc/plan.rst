kvb plan
========

Slice partition ports
---------------------

The slice is a slave of the top. Every scheduling decision (which pair runs,
when K and V may be read, when a result moves) is made in the top, and the
eight slices execute the same commands in the same cycle, so that their
partial scores reach the column adders together and their results line up on
the result chains. Every slice input is registered at the slice boundary, and
every slice output comes from a flop.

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
     - load chain out, ``ld_in_*`` delayed by one cycle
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
     - the result queue holds at least one result
   * - ``qb_valid``, ``qb_beat``, ``qb_branch``, ``qb_set``, ``qb_data``
     - in
     - 1, 3, 3, 1, 256
     - outer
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
