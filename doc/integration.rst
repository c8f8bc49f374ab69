Integrating kvb_top
===================

``kvb_top`` is the KV attention buffer of one attention unit, delivered as a
hard block that the accelerator top places 32 times. It holds eight
instances of the hardened slice partition ``kvb_slice`` in two rows, one
instance of the hardened centre partition ``kvb_centre`` between the middle
slice columns, and its own logic in the 11.9 um channels between them.

**Release 1.3: three RTL faults mended by a functional ECO of every
level.** Release 1.3 mends a stale running max in the centre's softmax, a
P x V clock stop that exchanged a slice's accumulators of dims 0-7 and 8-15,
and a register write without a handshake at a register reset. The mends are
an RTL patch (``eco/functional/rtl.patch``) that make applies to a copy of
``rtl/``, and each level takes them as a functional ECO on its released
database (``runs/functional_eco_1.rst``): the slice and the centre on
release 1.1's, the top on release 1.2's clock window ECO, which lets
``reg_clk`` reach its pin up to 60 ps before or after ``clk`` (see Clocks).
The levels that you receive are the ECOs' (``build/functional/<level>/``),
each judged by its own configuration (``signoff/<level>_functional.toml``).
In the release 1.3 run (``runs/signoff_run_6.rst``, one ``make signoff``
from a clean checkout of commit e3190f5) every level ends SIGNOFF PASS. Every view below was written in that run.

Release 1.1 (commit 7149ab4) was the first with every level signed off, by
one ``make signoff`` from a clean checkout of commit 1e89d7d
(``runs/signoff_run_4.rst``). Its top is top run 83
(``runs/top_13_limit_rounds.rst``), and the slice and the centre are slice
run 18 and centre run 12, laid out at the outlines given below with
shortened clock insertion (``runs/slice_7_clock_insertion.rst``). Release
1.0 (top run 64, ``runs/release_1.rst``) did not sign off the top. Every
figure of the top in this guide comes from the run named beside it. Figures
that rest on an abstract or on the SRAMs' typical-only model are marked as
estimates.

Hand-off views
--------------

You build the views with ``make handoff``. It runs the flow for any level
whose layout is out of date, then writes every view into ``build/handoff/``
(``HANDOFF_DIR``) together with ``manifest.tsv``. The manifest lists every
file of the folder, the session logs and extraction logs included, with its
source database, stage, corner, the way it was made and its sha256, and the
step fails if the folder holds a file that it does not list. ``make
signoff`` runs it after the top's sign-off. No view is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files, for each of ``kvb_top``, ``kvb_slice`` and ``kvb_centre``
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - copied from the functional ECO's ``11_functional.gds`` (the top's
       ``12_functional.gds``), which for the top is already merged with
       the layouts of its partitions
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` from the final database
   * - timing models
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model``, one corner a session, from the functional
       SDC without its ``set_driving_cell`` lines
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted in the same session as the timing model
   * - netlist
     - ``LEVEL.v``
     - copied from the functional ECO's ``11_functional.v`` (the top's
       ``12_functional.v``)
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - copied from ``constraints/``; the top's ``kvb_top.func.sdc`` is
       written from ``constraints/kvb_top.func.sdc`` and the window's
       ``eco/clock_window/clock_window.sdc``, and its timing models read both

The timing models are written without the port drivers because a model
would otherwise count the driver of each input, the clock ports included,
into every arc, and your own driver would then be counted a second time.
The top's models read the partitions' models of the same hand-off. The
SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``)
for the mean clock arrival that the port budgets count from, so you need it
to read them as they are. ASAP7
has one set of extraction rules, so the three SPEF files of a level carry
the same parasitics and differ only in the last digit of a few values.

The source database of each level is a variable, and the netlist and GDS are
taken from beside it with the same stage name.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_TOP_DB``
     - ``build/functional/kvb_top/12_functional.odb``, the functional ECO
       on the clock window ECO
   * - ``HANDOFF_SLICE_DB``
     - ``build/functional/kvb_slice/11_functional.odb``
   * - ``HANDOFF_CENTRE_DB``
     - ``build/functional/kvb_centre/11_functional.odb``
   * - ``HANDOFF_ESTIMATED``
     - empty, or the levels whose timing models are written from placement
       estimates, for a layout that extraction refuses. Such a level gets no
       SPEF.

Extraction refused the routed tops up to run 52 because of their router
faults (``runs/top_9_extraction.rst``), so release 1.0 built the top's
models from placement estimates (``HANDOFF_ESTIMATED=kvb_top``). The top is
now extracted as its layout flow and sign-off extract it: OpenROAD reads the
routed layout as DEF and extracts it with the platform's rules
(``flow/extract.tcl``; the layout tool's own extraction read one wire of
top run 75 32 ps faster than sign-off). The partitions keep the layout
tool's extraction, with which they sign off. ``make signoff`` builds every
level's views from its extraction (``SIGNOFF_HANDOFF_ESTIMATED`` is empty).

The views of release 1.3 were built by ``make signoff`` from a clean
checkout (``runs/signoff_run_6.rst``), from the functional ECOs' databases:
``12_functional.odb`` on the clock window ECO on top run 83, and
``11_functional.odb`` on slice run 18 and on centre run 12, with the logs of
their sessions and the top's extraction logs beside them in the manifest.

.. list-table::
   :header-rows: 1

   * - level
     - database, stage
     - GDS
     - netlist
     - LEF
     - Liberty (each corner)
     - SPEF (each corner)
     - parasitics of the models
     - checked by sign-off
   * - ``kvb_top``
     - functional ECO on the clock window ECO on top run 83,
       ``12_functional``
     - 305 MB
     - 6.4 MB
     - 0.2 MB
     - 3.4 MB
     - 115 MB
     - extracted
     - no
   * - ``kvb_slice``
     - functional ECO on slice run 18, ``11_functional``
     - 94 MB
     - 11.7 MB
     - 0.2 MB
     - 3.7 to 3.8 MB
     - 64 MB
     - extracted
     - the layout, and the views only as the top's macros
   * - ``kvb_centre``
     - functional ECO on centre run 12, ``11_functional``
     - 50 MB
     - 4.8 MB
     - 0.5 MB
     - 6.5 MB
     - 26 MB
     - extracted
     - the layout, and the views only as the top's macros

The top's own models give these clock tree paths behind its clock pins (the
first entry of each table, at a 0 ps clock transition). They were read from
the models of release 1.1, written from the extracted routes of top run 83,
and were not checked by sign-off. The ECOs keep the clock tree as it was
(sign-off's frozen check), and the models of release 1.3 were not compared
with this table:

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, least to greatest
     - 452 to 650
     - 330 to 503
     - 248 to 413
   * - ``reg_clk``, least to greatest
     - 575 to 601
     - 396 to 418
     - 293 to 312

Sign-off judges a level's layout. At the top it reads the partitions'
abstracts and timing models as macros, checks their LEF and that each
corner's model is the corner it claims, but it does not judge a partition's
Liberty against its layout. It has never read the top's own views. The
slice's and the top's timing models hold the SRAMs' typical-only timing at
every corner, so their SS and FF arcs through the memories are estimates.

Outline and pins
----------------

The block is 665.0 x 332.5 um (2:1, long axis west to east). It holds
slices of 139.4 x 148.4 um and a centre of 36 x 308.7 um, with 11.9 um
channels between them and at the die edges. The pin positions below are
those of top run 48, read again from top run 83 (release 1.1) with the same
counts, layers and spans.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - interfaces
     - pins
     - span along the edge (um, top run 83)
   * - west
     - M4
     - KV fill, query, descriptor
     - 846
     - y = 92.1 to 240.4
   * - east
     - M4
     - result
     - 278
     - y = 92.1 to 240.4
   * - north
     - M5
     - AXI4-Lite, clocks, resets, scan
     - 117
     - x = 28.2 to 635.3
   * - south
     -
     - none
     - 0
     -

On the west edge the descriptor pins stand at the foot of the band
(y = 92.1 to 103.5), the query pins in its middle (y = 148.7 to 195.5) and the
fill bits around them, with bits ``j`` and ``j + 256`` of ``kv_tdata`` side
by side. The east edge carries ``out_tdata`` from the foot of its band
(y = 92.1 to 228.6) and the result's control pins at its top. On the north
edge ``clk`` and ``reg_clk`` stand in the middle (x = 331.9 and 333.1), and
the AXI4-Lite pins (x = 183.8 to 497.2), resets, ``scan_en`` and the pins of
scan chain 4 within a quarter of the die's width of them.

The pins of each partition chain stand on the north edge straight above the
``scan_in[j]`` pin of the chain's first slice, which is slice 3, in the
north-west corner, for chains 0 and 1 (x = 28.2 to 64.3) and slice 0, in the
north-east corner, for chains 2 and 3 (x = 598.8 to 635.3). The pins of
chains 5 and 6 stand at one quarter and three quarters of the edge
(x = 165.3 and 498.0).

Signals route on M1 to M7 inside the block. M8 and M9 carry power only, and
the supply pins are M9 straps.

Pin lists
~~~~~~~~~

The ports are those of ``rtl/top/kvb_top.sv``. The interface document gives
their formats and behaviour.

.. list-table:: Ingress, west edge, M4
   :header-rows: 1

   * - port
     - dir
     - bits
     - use
   * - ``kv_tvalid``, ``kv_tready``
     - in, out
     - 1, 1
     - KV fill handshake
   * - ``kv_tdata``
     - in
     - 512
     - one fill beat
   * - ``kv_tlast``, ``kv_tuser``
     - in
     - 1, 1
     - last beat (63) and first beat (0) of a block
   * - ``q_tvalid``, ``q_tready``
     - in, out
     - 1, 1
     - query handshake
   * - ``q_tdata``
     - in
     - 256
     - one query beat
   * - ``q_tlast``
     - in
     - 1
     - last beat (7) of a query
   * - ``q_tuser``
     - in
     - 5
     - branch, query set, first beat
   * - ``desc_tvalid``, ``desc_tready``
     - in, out
     - 1, 1
     - descriptor handshake
   * - ``desc_tdata``
     - in
     - 64
     - one block descriptor

.. list-table:: Egress, east edge, M4
   :header-rows: 1

   * - port
     - dir
     - bits
     - use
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
     - last beat (7) of a result
   * - ``out_tuser``
     - out
     - 19
     - branch and tag

.. list-table:: Register port, clocks, resets and scan, north edge, M5
   :header-rows: 1

   * - port
     - dir
     - bits
     - use
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 8
     - write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 8
     - read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``reg_clk``
     - in
     - 1
     - register clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7, 7
     - seven scan chains

Keep-outs
~~~~~~~~~

The abstract obstructs M1 to M9 over the whole outline, so none of your
wires or cells may cross the block, and the supply joins it only at its M9
straps. Keep the space in front of the three pin bands free of macros and
routing blockages on M4 (west and east) and M5 (north), so that your wires
can reach 846, 278 and 117 pins there. The block sets no width for that
space, so size it from these pin counts. The south edge has no pins.

Clocks
------

``clk`` runs at 900 MHz (1.111 ns, SDC clock ``core_clk``) and clocks
everything but the register block. ``reg_clk`` (2.222 ns) clocks only the
register block. It must be ``clk`` divided by two in your clock generator,
with its rising edges on every other rising edge of ``clk``. The block times
every crossing between the two as a synchronous single-cycle path and has no
synchronizer, so you must deliver both clocks from one source phase.

The rising edge of ``reg_clk`` must reach its pin within 60 ps of the
matching rising edge of ``clk``, before or after, at every corner. This
window takes in your divider's clock-to-output and the skew that your tree
leaves between the two pins, and the plan (Clocks and resets) derives it
from the kit's flip-flop as the divider. The clock uncertainty (33 ps setup,
8 ps hold) covers jitter on top of it. The functional SDC that you receive
carries the window as inter-clock uncertainty on the crossings alone (33 +
60 ps for setup, 8 + 60 ps for hold). The block's own paths inside either
clock are not charged with it.

The released top of release 1.1 met hold at FF only for ``reg_clk`` from
39 ps before to 15 ps after ``clk``. Release 1.2 closes the window by an ECO
on that routed top, which adds 46 hold cells on the crossings and changes
nothing else (runs/top_15_clock_window_eco.rst). ``make clock-relation``
times the crossings of the ECO's top with ``reg_clk``'s source latency
moved against ``clk``, one corner a session, and fails if any crossing
misses setup or hold at either edge of the window. On release 1.3's top,
which carries that ECO, it passes:

.. list-table:: Crossings at the window's edges, release 1.3 top, ``make clock-relation``
   :header-rows: 1

   * - corner, offset
     - core to register setup (ps)
     - core to register hold (ps)
     - register to core setup (ps)
     - register to core hold (ps)
   * - SS, -60 ps
     - 449.6
     - 249.2
     - 668.6
     - 61.6
   * - SS, +60 ps
     - 569.6
     - 129.2
     - 548.6
     - 181.6
   * - FF, -60 ps
     - 762.1
     - 127.2
     - 902.1
     - 6.3
   * - FF, +60 ps
     - 882.1
     - 7.2
     - 782.1
     - 126.3

Hold at FF still bounds the relation. On release 1.2's top it held at
66 ps before and 67 ps after ``clk``, and at a window of 70 ps the check
failed (register to core hold -3.8 ps, core to register hold -2.9 ps at
FF).

Inside the block ``core_clk`` runs on a trunk that the flow plans from the
floorplan. From a root inverter under the ``clk`` port it reaches the clock
pin of every slice and of the centre, and taps by region clock the top's own
registers. Delay buffers ahead of each tap bring its registers to an aim,
which is the partition pins' mean arrival plus the middle of the
partitions' own insertion delay, so that a top register and a partition
register see one latency. The registers that take a stream input are
clocked 25 ps ahead of the aim, to meet hold against a minimum input delay
of zero. The ``reg_clk`` tree is matched to ``core_clk`` at the register
block by a chain of delay buffers behind the ``reg_clk`` port.

The clock stage plans these latencies with the trunk timed on an estimated
wire; sign-off's clock checks time the routed top. On top run 83 they read
(``runs/signoff.csv``, the release run's record):

.. list-table:: Clock arrival at the top's registers, top run 83, sign-off
   :header-rows: 1

   * - figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - mean arrival of the ``core_clk`` registers
     - 586.6
     - 434.9
     - 346.2
   * - mean arrival of the ``reg_clk`` registers
     - 616.3
     - 424.4
     - 314.2

The port registers lie within 50.2 ps of their mean (sign-off's window is
55.5 ps, 5% of the period), and the clock-pin slew is at most 54.3 ps at TT.

The timing models carry the insertion delay as the clock-tree-path arcs of
each clock pin. The table gives the least and greatest clock tree path of
the rising edge at a clock transition of 0 ps at the pin (the first entry
of each table), with the middle in parentheses, as the partitions' views of
slice run 18 and centre run 12 give them (``build/kvb_slice/kvb_slice_*.lib``
and ``build/kvb_centre/kvb_centre_*.lib``, written by the flow). The aim
above uses the SS middles.

.. list-table::
   :header-rows: 1

   * - view
     - database
     - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``kvb_slice_*.lib``
     - functional ECO on slice run 18, ``11_functional``, extracted
     - ``clk``
     - 164 to 239 (202)
     - 122 to 178 (150)
     - 100 to 145 (122)
   * - ``kvb_centre_*.lib``
     - functional ECO on centre run 12, ``11_functional``, extracted
     - ``clk``
     - 163 to 206 (184)
     - 125 to 156 (141)
     - 104 to 129 (116)

The top's own models (top run 83) carry the clock tree paths given under
"Hand-off views", from its extracted routes.

At the boundary you must match the following:

* Balance your clock tree so that your registers on the block's ports are
  clocked at the block's insertion delay (a mean of 586.6 ps at SS, 434.9 ps
  at TT and 346.2 ps at FF at the registers of the routed top of run 83, in
  sign-off). The port budgets count from the
  mean clock arrival at the block's registers. Time the boundary with the
  timing models, which carry each port's arcs against the clock pin.
* Deliver ``clk`` and ``reg_clk`` with their edges aligned at the pins,
  ``reg_clk`` within 60 ps before or after ``clk``, as above.
* Drive every input at least as strongly as a ``BUFx2_ASAP7_75t_R`` and
  load every output with at most 4 fF, the conditions under which the
  block was constrained. The clock ports were timed with the same driver.

Resets
------

Both resets are active low, synchronous to their own clock and registered
at entry. You must hold ``rst_n`` low for at least 5 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. The ready outputs of a
domain, and the AXI4-Lite valid outputs for ``reg_rst_n``, are low from the
second rising edge of its clock at which its reset is sampled low, and
``out_tvalid`` from the third. After ``rst_n`` is
released, every ready output of the core stays low for 8 cycles, and after
``reg_rst_n`` is released, every AXI4-Lite ready stays low for 4 ``reg_clk``
cycles. The release is the first rising edge at which the reset is sampled
high, and it counts as the first of those cycles. A transfer that you offer
from the next cycle on waits and is then taken as in normal operation. From
the end of reset every valid, ready and last output, the AXI4-Lite
responses and ``scan_out`` are at 0 or 1.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - what the ports show
   * - ``rst_n``
     - ``kv_tready``, ``q_tready`` and ``desc_tready`` are low from the
       second edge of the reset and ``out_tvalid`` from the third, so a beat
       can still pass on ``out_`` at the second edge. A result cut by the reset is
       not finished, and the next beat on ``out_`` is beat 0 of a new
       result. A transfer cut on ``kv_`` or ``q_`` is lost whole, and the
       block then drops beats of that stream, without an error bit, until a
       beat with its first-beat flag set, which it takes as beat 0. Every
       open request and the data of every slot are lost, so the first
       descriptor of each slot must be non-resident. You may finish the
       transfers that the reset cut, and you must withdraw every other
       descriptor, fill beat and query of the requests sent before it. The
       register port keeps working. SCRATCH keeps its value, counters and
       errors read 0, STATUS reads as after reset, and commands written
       during the reset are ignored.
   * - ``reg_rst_n``
     - SCRATCH is cleared, every AXI4-Lite ready and valid output is low
       during the reset, and an access in progress is lost without a
       response. Your master must hold its valid outputs low while
       ``reg_rst_n`` is asserted. A write that was offered but not accepted
       when the reset was asserted never acts, and a COMMAND write accepted
       at the reset's first edge acts as any write accepted there. The
       core keeps running and counting, and its counters, errors and STATUS
       are not affected.

Port budgets
------------

Each budget is the part of the clock period that is left to your side, on a
path that starts or ends at a register clocked at the block's mean insertion
delay. The minimum is the hold side: your input must not change before that
mean arrival, and the block's outputs do not change before it. The
specification gives the stream and register budgets
(``signoff/kvb_top.limits.toml``). The reset and scan budgets are the
project's own (``signoff/kvb_top.toml``) and give the source half a period.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, max / min (ns)
     - output, max / min (ns)
   * - KV fill
     - ``kv_*``
     - ``core_clk``
     - 0.500 / 0
     - 0.500 / 0
   * - query
     - ``q_*``
     - ``core_clk``
     - 0.450 / 0
     - 0.450 / 0
   * - descriptor
     - ``desc_*``
     - ``core_clk``
     - 0.450 / 0
     - 0.450 / 0
   * - result
     - ``out_*``
     - ``core_clk``
     - 0.550 / 0
     - 0.550 / 0
   * - register port
     - ``axil_*``
     - ``reg_clk``
     - 1.000 / 0
     - 1.000 / 0
   * - core reset
     - ``rst_n``
     - ``core_clk``
     - 0.555 / 0
     -
   * - register reset
     - ``reg_rst_n``
     - ``reg_clk``
     - 1.111 / 0
     -
   * - scan chains 0 to 3, 5 and 6, functional mode
     - ``scan_in``, ``scan_out`` bits 0 to 3, 5 and 6
     - ``core_clk``
     - 0.555 / 0
     - 0.555 / 0
   * - scan chain 4, functional mode
     - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 1.111 / 0
     - 1.111 / 0
   * - every port, shift mode
     - all
     - both, at 10 ns
     - 3.0 / 0
     - 3.0 / 0

Each stream's ready output is held to its own stream's budget. Sign-off
holds the registers on port paths to within 5% of the period (55.5 ps) of
the mean clock arrival. The clock stage aims the registers that take a
stream input 25 ps ahead of the mean (see Clocks), and the ECO stage delays
any port register that arrives early on the extracted routes. On the routed
top of run 83 every port register lies within 50.2 ps of the mean
(sign-off's clocks check in the release 1.1 run).

Scan
----

Scan uses mux-D flops, so no flop of the block has an asynchronous reset.
Hold ``scan_en`` at 0 in functional mode and at 1 to shift. ``scan_en``
reaches the flops through a buffer tree, and it is also the test enable of
every clock gate, so every gate is open while you shift. Shift runs at
100 MHz on both clocks, and every port keeps 3 ns of the 10 ns period
outside the block (``constraints/kvb_top.shift.sdc``).

The top has seven chains. Chains 0 to 3 run on ``clk``, each through the
chain of the same number in every slice and the centre, and are joined in
the RTL. Chains 0 and 1 enter slice 3 and run along the north row through
slice 2, the centre and slices 1 and 0, then back along the south row
through slices 4 to 7. Chains 2 and 3 enter slice 0 and run through slice 1,
the centre, slices 2 and 3, then slices 7 to 4. Chain 4 holds the register
block's flops on ``reg_clk``, and chains 5 and 6 take the west and the east
half of the top's own ``clk`` flops. The scan flops have an inverting
output, so a chain may invert the data shifted through it.

The lengths below come from the final netlist of top run 83, read with the
slice's and the centre's netlists, in the release 1.1 run. ``make scan-shift``
(``scripts/scan_shift.py``) shifted all seven chains of these netlists
without a wrong sample, and each of the 36 partition chains was passed once.

.. list-table:: Chains of top run 83
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
     - inverts
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 15,397
     - yes
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 15,398
     - no
   * - 2
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 15,397
     - yes
   * - 3
     - ``clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 15,398
     - no
   * - 4
     - ``reg_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 75
     - yes
   * - 5
     - ``clk``
     - ``scan_in[5]``, ``scan_out[5]``
     - 2,905
     - yes
   * - 6
     - ``clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 2,905
     - yes

Each of chains 0 to 3 holds 8 x 1,750 slice flops and 1,397 or 1,398 centre
flops. At 100 MHz the longest chain takes 154.0 us to load.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Their pins are 21
vertical M9 straps each, 1.6 um wide at a 32.4 um pitch, over the full
height of the block, with each ``VSS`` strap 3.2 um west of a ``VDD`` strap.
The top's grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps
at 10.8 um that join the partitions' M6 supply pins, and the M8 and M9 mesh.

The specification allows a static drop of 3% on each rail. Of that, 2% is
the top's grid and 1% is inside each partition, and sign-off feeds the top's
grid over all its M9 straps. Your grid must therefore hold every M9 strap
at the full supply. The slice and the centre stay within their 1% in their
whole sign-off. The top's drop reads 1.78% (12.4 mV) against 2% (sign-off's
ir check on top run 83 in the release 1.1 run).

.. list-table::
   :header-rows: 1

   * - level
     - power at TT, sustained workload
     - run
   * - ``kvb_slice``, each
     - 62.5 mW (estimate)
     - slice run 18, ``runs/signoff.csv``
   * - ``kvb_centre``
     - 6.2 mW (estimate)
     - centre run 12, ``runs/signoff.csv``
   * - eight slices and the centre
     - 506.3 mW (estimate)
     - sum of the above
   * - the whole block: slices and centre from their own runs, the top's
       own logic and clock tree from its extracted layout
     - 519.1 mW (estimate)
     - top run 83, sign-off's power check in the release 1.1 run

The power comes from the sustained workload simulated on each partition's
final netlist with extracted parasitics. It counts each SRAM at its stated
4 mW per 16 kbit and takes timing through the SRAMs from their typical-only
model, so every figure is an estimate. The top's own logic and clock tree
add about 12.9 mW to the partitions' 506.3 mW.

Memories
--------

The memory release withdrew ``fakeram7_64x256`` (33.25 x 46.8 um), which
held two tokens of one slice's K or V in a word, and a slice had four of
them. Each slice now holds the same
64 kbit of K and V in four ``fakeram_256x64``, one token per 128-bit word.
Of K, ``u_kbank_0`` holds the slice's dims 0 to 7 and ``u_kbank_1`` its
dims 8 to 15 of a token at address slot x 16 + token, and V is held the same
way. The two banks of K, like those of V, are read at one address in the
same cycle, and their 64-bit words side by side make the token word.

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - macro
     - size (um)
     - count in the level
     - count in the block
   * - ``kvb_slice``
     - ``u_kbank_0``, ``u_kbank_1``, ``u_vbank_0``, ``u_vbank_1``
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - 4
     - 32
   * - ``kvb_slice``
     - ``u_qbuf_0``, ``u_qbuf_1``, ``u_accbuf``
     - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0
     - 3
     - 24
   * - ``kvb_centre``
     -
     - none
     -
     - 0
     - 0
   * - ``kvb_top``
     - ``u_slice_0`` to ``u_slice_7``
     - ``kvb_slice``
     - 139.4 x 148.4 (slice run 18)
     - 8
     - 8
   * - ``kvb_top``
     - ``u_centre``
     - ``kvb_centre``
     - 36.0 x 308.7 (centre run 12)
     - 1
     - 1

``make release-check`` reads the netlists under ``build/`` and printed
this in the release 1.1 run, on slice run 18, centre run 12 and top run 83::

  release: 17 macro shapes in the current release, fakeram7_64x256 withdrawn
  release: build/kvb_slice/10_final.v: 4 x fakeram_256x64, 3 x fakeregfile_64x64
  release: build/kvb_slice/5_detail.v: 4 x fakeram_256x64, 3 x fakeregfile_64x64
  release: build/kvb_slice/synth.v: 4 x fakeram_256x64, 3 x fakeregfile_64x64
  release: build/kvb_centre/10_final.v: no macros
  release: build/kvb_centre/5_detail.v: no macros
  release: build/kvb_centre/synth.v: no macros
  release: build/kvb_top/10_final.v: 1 x kvb_centre, 8 x kvb_slice
  release: build/kvb_top/5_detail.v: 1 x kvb_centre, 8 x kvb_slice
  release: build/kvb_top/synth.v: 1 x kvb_centre, 8 x kvb_slice
  release: shapes of the whole design (8 x kvb_slice, 1 x kvb_centre)
  release:   fakeram_256x64             32
  release:   fakeregfile_64x64          24
  release: PASS

Latency and throughput
----------------------

The latency runs from the last input beat of a one-block, one-branch
request at the west edge to its last output beat at the east edge. The
specification's bound is 104 core cycles, and a pair may take at most
256/lanes cycles with the fill at full rate.

.. list-table::
   :header-rows: 1

   * - bench run
     - case
     - figure
     - limit
   * - ``latency_query_last``
     - query last, block resident
     - 102 cycles
     - 104
   * - ``latency_desc_last``
     - descriptor last, block resident
     - 102 cycles
     - 104
   * - ``latency_fill_last``
     - fill last, paused for 60 cycles after beat 40
     - 35 cycles
     - 104
   * - ``workload``
     - cycles per block-branch pair at full fill rate
     - 32, with 8 lanes (32 x 8 = 256)
     - 256
   * - ``workload``
     - cycles per block fill
     - 64
     - 64

These are the testbench's runs on the RTL after design-review finding
A-2, which registers the slot and query events as they enter the centre and
takes the query-last latency from 101 to 102 cycles. Sign-off's bench check
of every level in the release 1.1 run ran the same bench and recorded 32
cycles per pair, 8 lanes, a block fill of 64 cycles and 102 cycles of
latency (``runs/signoff.csv``). The bench counts cycles, so the figures do
not depend on the layout; the top's layout meets timing at 900 MHz in
sign-off (setup +4.7 ps at SS).

With the fill last at full rate, the pair is granted 12 cycles after the
block's last K beat, which is too soon for dual issue, and the last output
beat leaves 95 cycles after the last fill beat. The bench does not run this
case, and the plan (Latency) derives the figure from the measured
query-last path.

What was not checked
--------------------

* Sign-off's DRC ran on 456 of the top's 2,278 windows, as the deck draws
  them, and leaves out 303,244 markers in 14 rules that stock blocks break
  too (release 1.1 run).
* The top's own views are not checked by sign-off. Its abstract and timing
  models have not been read by sign-off or compared with flat timing, and no
  tool has compared the abstract's pins with the GDS. They are written from
  the extracted routes of the clock window ECO on top run 83.
* The window of 60 ps between ``clk`` and ``reg_clk`` rests on the plan's
  assumptions (a divide-by-two flip-flop of the kit, a chip tree balanced
  at TT to about 20 ps). It is carried by the functional SDC only; the
  shift mode's SDC gives the two clocks no skew.
* The flow's stage reports up to the released top (``10_final``) time the
  port budgets with two corners in one session, against another reference
  register than sign-off's, and read -11.9 ps at SS on ``q_tready`` where
  sign-off passes (top run 83). ``make reference-timing`` times as sign-off
  does and agrees with it; sign-off's slack check is the figure.
* The hand-off copies the top's merged GDS as the flow wrote it and does not
  compare the partition layouts inside it with the partition GDS files that
  it hands over.
* The width of the routing space in front of the pin bands is not set by
  the block and has not been checked.
* Flat timing across the hierarchy passes on release 1.3's levels (setup
  +4.3 ps at SS, hold +6.3 ps at FF, the window in the functional mode); it
  times the top with each level's netlist and sign-off's extraction, one
  corner a session, with the functional mode's port budgets moved by the
  arrivals of the top's sign-off reference registers, and is not sign-off.
* Sign-off's DRC of the top runs on 456 of its 2,278 windows.
* Sign-off's equivalence check compares the top's netlist with its RTL only
  with ``scan_en`` at 0 and leaves out ``scan_out[4]`` to ``scan_out[6]``,
  whose chains are stitched after placement. Only the scan shift simulation
  covers shift mode.
* Every timing figure through the SRAMs at SS and FF, and every power and
  drop figure, rests on the SRAMs' typical-only model and stated power, so
  these figures are estimates.
* ASAP7 has no antenna rules, so antennas were not checked at any level.
