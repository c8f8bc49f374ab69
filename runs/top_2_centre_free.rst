Top run 2: softmax and arbiter left to the placer
=================================================

Run 1 was repeated on the same netlist without the softmax and arbiter
regions. The ingress, egress, register and score column regions stayed.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - WNS / TNS after global placement (ps)
     - -1219.5 / -1,545,368
     - -937.9 / -302,828
   * - WNS / TNS after stitching (ps)
     - -1233.8 / -1,768,647
     - -1271.6 / -512,126
   * - WNS / TNS after repair (ps)
     - detailed placement failed
     - -829.2 / -165,036

The worst paths after repair were wire across the die::

  250.8  250.8 v u_slice_0/rs_out_data[119] (kvb_slice)
  150.1  400.8 v load_slew42573/Y (BUFx12f_ASAP7_75t_L)     49.9 fF
  258.5  659.4 v load_slew42574/Y (BUFx3_ASAP7_75t_L)
         ... 24 more buffers ...
   21.0 1876.5 v rebuffer30548/Y (BUFx6f_ASAP7_75t_L)
                -829.2   slack (VIOLATED)   at u_egress.buffer[119]

Cause and fix
-------------

The softmax spread along the channels, so its internal FP32 adder
(``u_softmax.u_centre_add``, -938 ps at placement) lost most of its cycle to
wire. The egress, kept to the 11.9 um east strip, stores the result chain of
slices 0 and 4 up to 300 um from where the chain leaves them. Run 2's setting
was kept, but neither choice brings the top near the -56 ps target: the top's
logic is about three times the plan's and the channels are too narrow to hold
each unit within a short span. The RTL needs a register stage on every path
that crosses the die (result chain into the egress, grant into the egress,
resets), and the floorplan needs a wider central gap or the softmax split
into pieces that sit beside the slices they serve.

Not checked
-----------

Congestion was read on run 3. Hold was not looked at.
