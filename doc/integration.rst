Integration notes
=================

kvb is delivered as one hard block, ``kvb_top``, which the accelerator top
places 32 times. This document gives what you need to place it, clock it and
connect it. The ports and their behaviour are in the interface document.

Views
-----

The hand-off views are built by ``make signoff`` once the flow reaches GDS:
GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist,
SPEF and the constraints of both modes, for ``kvb_top`` and for the slice
partition ``kvb_slice``. The flow does not reach GDS yet, so today only the
RTL and the constraints (``constraints/kvb_top.func.sdc`` and
``constraints/kvb_top.shift.sdc``) can be handed over.

Outline and pins
----------------

The block is a 2:1 rectangle (659.5 x 329.7 um at the trial placement), long
axis west to east. The ``kv_``, ``q_`` and ``desc_`` pins are on the west edge,
the ``out_`` pins on the east edge, and the ``axil_`` pins, both clocks, both
resets and the scan pins on the north edge. Signals use M1 to M7; M8 and M9
carry power only, and the supply is taken from M9 bumps. The static drop
budget is 3% per rail, of which 2% is used in the top's grid and 1% inside
each slice, so the accelerator's own grid must deliver the supply at the
bumps without further drop.

Clocks and resets
-----------------

``clk`` runs at 900 MHz. ``reg_clk`` is ``clk`` divided by two in the
accelerator's clock generator, with its rising edges on every other rising
edge of ``clk``. The two are timed as synchronous, so you must deliver them
with matched insertion delay at the block's pins and keep their relative skew
inside the uncertainty of the constraints (33 ps setup, 8 ps hold). There is no
synchronizer inside the block.

``rst_n`` and ``reg_rst_n`` are active low and synchronous to ``clk`` and
``reg_clk``. Either can be asserted alone; the interface document states what
each does to the other domain. Hold each for at least 16 cycles of its clock.

Port timing
-----------

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on
every output. Input budgets, counted from the mean clock arrival at the
block's registers, are 500 ps for ``kv_``, 450 ps for ``q_`` and ``desc_`` and
1.0 ns for ``axil_`` against ``reg_clk``; the output budget of ``out_`` is
550 ps. Each stream's ready output is held to its own stream's budget.

Scan
----

Hold ``scan_en`` at 0 in functional mode. Shift runs at 100 MHz on both
clocks. Chains 0 to 3 (``scan_in[3:0]`` to ``scan_out[3:0]``) are on ``clk``,
each through a quarter of the top's flops and then through the same chain of
slices 0 to 7; chain 4 holds the register block's flops on ``reg_clk``. At the
trial placement chains 0 to 3 hold about 16,940 flops each and chain 4 holds
75. The scan flops have an inverting output, so a chain may invert the data
shifted through it.
