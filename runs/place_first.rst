.. ==========================================================================
.. place_first.rst   First placement of the full-size block
.. ==========================================================================

===============================
First placement of the block
===============================

Run ``make place`` on commit 4798bbd: synthesis (115,177 cells), floorplan,
pins, taps, power grid, scan flop swap, global placement, scan stitching and
detailed placement, 53 s in all at 4 threads.

The floorplan sized the core at 254.99 x 158.49 um from 18,180 um2 of cells
and 3,652 um2 of macros at 54%, and the placed design stood at 56%. Timing at
the slow corner with scan flops, clock gates, 5% derate, 10% on the macros
and 35 ps setup uncertainty, with ideal clocks and before any repair:

=========================================================  ==========
Item                                                       Value
=========================================================  ==========
worst setup slack                                          -54.7 ps
total negative slack                                       -1,020 ps
bound at placement before repair (5% of the period)      -55 ps
=========================================================  ==========

The worst paths, from the detailed placement report:

::

  u_quant.g_lane[0].u_lane.magnitude[2] -> product_high[17]     -54.73
  u_array_v.u_point4.s1_r[0][2]        -> s2_y[3][27]           -38.64
  u_array_h.u_point4.s1_r[3][0]        -> s2_y[3][27]           -37.73

The quantizer path spends about 430 ps in the selection of the scale operand
before its adder tree begins, then 660 ps in the tree and the final add, all
in one stage. The 4-point stage of each array puts the shift-and-add of all
four products and their sum in one stage. Both are fixed in the RTL without a
change of latency, since the 4x4 encode loop has no spare cycle: the scale
selection moves a stage earlier and the product stays in carry-save form
until the last stage, and the 4-point products are spread over the stages.
The next placement records the result.
