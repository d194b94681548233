=================================
r01 and r02: first synthesis
=================================

The full RTL at eight IoU lanes was synthesized on the approved library. It
gave 45,828 cells with 9,120 registers. Timed with ideal clocks and wires
by fanout, the worst twenty paths all ended in the IoU lanes' scaled
intersection register, 266 ps short.

.. code-block:: text

   Endpoint u_nms.u_lane[0].u_iou_lane.scaled_intersection_q[30]$_DFF_P_/D, slack -266.3965
   Startpoint u_nms.threshold_q[0]$_DFF_P_/CLK, rising edge of clk
   31 bits, sum of product 22 x 9 in digits of radix 4  (inputs at 209 ps, outputs at 1071 ps)

The threshold register fed every partial product of all eight lanes, so its
input reached the multipliers at 209 ps, and the 22 x 9 product then took
the rest of the cycle. Each lane now keeps its own copy of 256 + t, the
product is formed as two narrower partial products, and the compare is one
three-row sum in the next stage. The pipeline depth did not change.

=================  =========  =========
Figure             r01        r02
=================  =========  =========
Cells              45,828     49,352
Worst ideal slack  -266 ps    -187 ps
Layout estimate    \-         met, 2 ps
=================  =========  =========

The remaining ideal-clock misses are in the lanes' 11 x 11 products and the
decoder's size multiply, whose final adders synthesis builds small before
repair. Placement and repair closed them (r03), so no further RTL change
was made for them.
