Functional ECO of every level (release 1.3)
===========================================

Three faults showed at the ports with input that the interface and AXI4
allow, one at each level. Each is mended in the RTL by
``eco/functional/rtl.patch``, which make applies to a copy of ``rtl/``, and
put into the level's released layout by a patch script on its routed
database (``eco/functional/<level>.tcl``, ``make BLOCK=<level>
functional``). The partitions start from release 1.1's ``10_final``, the
top from release 1.2's ``11_clock_window``; each start is checked against
its release's DEF by sha256.

.. list-table::
   :header-rows: 1

   * - level
     - fault
     - mend in the RTL
     - gates
   * - ``kvb_slice``
     - ``pair_open`` keeps the P x V clock on for a pair, but is cleared by
       the previous pair's ``capture_high``; with V tokens more than six
       cycles apart the lane clock stops between strobes, and an odd number
       of stopped edges exchanges the two sums of each lane (dims i and
       i+8)
     - the open pairs are counted, ``pair_open`` for one or more and
       ``second_open`` for two
     - one flop, six gates; the old next-state gate of ``pair_open`` taken
       out
   * - ``kvb_centre``
     - ``m_old`` reads the branch's running max from ``m_state``, which is
       written one cycle after the pair's last score, so a pair of the same
       branch whose token 0 scores two cycles later compares against the
       max from before the previous pair
     - ``m_old`` takes ``m_new`` from the pair buffer while
       ``state_write`` names the same branch
     - 50: the branch compare and 32 AO22 ahead of ``m_old``
   * - ``kvb_top``
     - the register block performs a write, and turns a read into
       ``axil_rvalid``, in the cycle after it raised its readys, whatever
       the valids; at a register reset the port is masked from the first
       edge and the block runs three cycles more, so it takes an access
       that was never transferred
     - each access acts on its handshake alone
     - 4: the write handshake and the read handshake

The RTL also gains two assertions that the bench runs: a pair's token 0
comes two cycles or more after the last score of the pair before it (the
earliest that the bypass covers), and a third pair never opens while two
are open.

The same causes were looked for elsewhere, by reading the RTL:

* Per-branch state read while the previous pair may still write it: the
  softmax's ``l_state`` is read for a pair's tail, which starts 9 cycles or
  more after the previous pair's tail (the softmax's assertion on
  ``tail_valid``), and ``l`` is written at that tail's stage 7, so the read
  is current. The probability phase's reads of ``m_old`` and ``m_new`` of
  the pair buffer already take the values being written
  (``following_m_old``). A slice's accumulators are read for a rescale 18
  cycles after token 0, and token 0s are 32 cycles or more apart (the P x V
  control's assertion).
* Clock enables held by one pair's flag and cleared by another's event: the
  score clock's ``active`` is set by a pair's command and cleared by that
  pair's own last K read, and ``a_command_spacing`` keeps the next command
  out while it is set. The end unit's and the softmax's enables are sums of
  events and counts. ``pair_open`` was the only such flag.

A new layout of the slice from the patched RTL was tried first, in a copy
of the repository outside it, with 4 threads: it stopped at global route
with 2 tracks of overflow, after a repair stage that left -8.2 ps at SS.
Release 1.1's top showed the same sensitivity (top run 84), so every level
takes the mends as an ECO.

The patch scripts
-----------------

A patch script finds the start's cells by name and checks that each is the
gate it expects (for example that ``u_pv_control._440_`` drives
``pair_open`` and reads the reset, ``capture_high`` and the token-0 strobe).
Flop polarities were read from the start netlist: every flop keeps its RTL
value, so a pin's QN is the inverse. ``eco.tcl`` places each new cell at the
middle of the cells that it joins, legalizes the new cells with every other
cell locked, routes the touched nets again, and stops if a start cell moved
or was resized, or a pin is over its limits.

Two patches were changed after their first run:

* The centre's first patch drove all 32 multiplexers from one ``AND4x1``
  and one ``INVx1`` (33 and 32 loads, 283 and 253 ps of slew at SS): the
  flow read +3.1 ps at SS on ``m_old[18]``, against +26.4 ps before. With a
  select and a keep gate for each group of eight bits (``AND4x2``,
  ``OR4x2``) and one buffer as the only new load on each ``state_branch``
  D net, the flow reads +26.0 ps.
* The top's first patch took ``axil_wvalid`` at its entry buffer, a hold
  cell (``HB1xp67``), and sign-off's electrical check failed three pins on
  that net at 456 ps of slew at SS against 320 ps. The gates now read the
  valids where the readys' own next states read them, after the port's
  ``BUFx3`` buffers, and the stage fails on any violator in its limits
  report.

Results
-------

The flow's figures (the top's at sign-off's port references, one corner a
session, ``make BLOCK=kvb_top functional``); ps:

.. list-table::
   :header-rows: 1

   * - level
     - cells added / removed
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
     - router violations
   * - ``kvb_slice``
     - 7 / 1
     - +10.1
     - +10.0
     - +11.7
     - +11.7
     - 0
   * - ``kvb_centre``
     - 50 / 0
     - +26.4
     - +26.0
     - +7.2
     - +6.8
     - 0
   * - ``kvb_top``
     - 4 / 0
     - +4.3
     - +4.3
     - +6.2
     - +6.3
     - 0

The equivalence checker proves each partition's ECO netlist equal to the
patched RTL (``make functional-equiv``), and finds the release slice's
netlist not equivalent to it. Sign-off's own equivalence check compares
every level with the patched RTL's netlist.

The testbench's runs ``stale_max``, ``pv_clock_stop`` and
``reg_reset_write`` (tb/README.rst) fail on the release RTL in both
simulators (209 of 418, 17 of 232 and 3 of 3) and pass on the patched RTL,
where the other 14 runs keep their figures. With each patch of
``eco/functional/faults`` (the ECO's patch without one mend) only the
matching run fails. Each level's sign-off configuration lists its own fault
so, under ``[[fault]]``.

Sign-off
--------

In the release 1.3 run (``signoff_run_6.rst``) each level's configuration
ends SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - ``kvb_slice_functional``
     - ``kvb_centre_functional``
     - ``kvb_top_functional``
   * - setup at SS (release)
     - +4.6 ps (+4.6)
     - +27.3 ps (+28.1)
     - +4.7 ps (+4.7)
   * - hold at FF (release)
     - +11.4 ps (+11.4)
     - +8.8 ps (+8.8)
     - +6.3 ps, the window's crossings (release 1.2: +6.1)
   * - frozen: cells added, removed; nets routed again
     - 7, 1; 17
     - 50, 0; 129
     - 50, 0; 103 (with the clock window ECO's 46)
   * - cells at synthesis of the patched RTL
     - 48,304
     - 20,454
     - 19,784
   * - mutants by the design's twelve runs alone (all, control)
     - 83.3%, 90.0%
     - 90.0%, 95.0%
     - 93.3%, 80.0%
   * - fault put back
     - ``pv_clock_stop`` fails
     - ``stale_max`` fails
     - ``reg_reset_write`` fails

With the design's twelve runs alone the slice's mutation check caught 25
of 30 (83.3%, against 85%): two survivors were in the new count
(``second_open`` inverted, and ``open_up`` stuck in the closing term). With
the fault runs and the two directed runs as an extra bench it passes. A
fault with ``fails = "bench"`` could not serve, because the bench check's
items are the design's runs alone, so each ``[[fault]]`` runs its fault's
run in the four-state simulator and looks for its ``BENCH FAIL`` line.

Not done
--------

- ``signoff run --release`` on the three configurations. The extra bench
  does not count there, so the slice's mutation check would fail.
- No new test for the survivors listed in the README's open items.
- The new flop of the slice is not put on a scan chain.
