Run 6: wider pin channels
=========================

Run 5 left its overflow at the mouths of the lower pin channel, where every net of the channel's four macros turns
from the corridor into the channel on Metal3 and Metal5. Run 6 kept the netlist of run 5 and changed two numbers in
``flow/floorplan.tcl``: each channel is 130 um instead of 110 um, which adds 2 x 47 horizontal tracks at each mouth,
and the soft blockage that keeps logic out of a mouth reaches 60 um into the corridor instead of 30 um. The core
stays 1934.40 x 2320.92 um, because the stack still fits in the north half.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          640120        231839           36.22%             2 /  0 / 56
   Metal4          645296        126112           19.54%             1 /  3 / 24
   Metal5          976751         76649            7.85%             5 /  0 / 249
   TopMetal1        99498         10211           10.26%             0 /  1 / 7
   Total          2737051        618273           22.59%             8 /  4 / 336

   place: pix_clk      WNS  -0.366 ns  TNS    -0.801 ns  3 failing endpoints
   place: fab_clk      WNS   0.089 ns  TNS     0.000 ns  0 failing endpoints

The overflow fell from 1,060 to 336, still at the lower channel's mouths. ``pix_clk`` moved from +0.112 to
-0.366 ns on a path inside the reciprocal (``u_warp.u_recip.sum_q5[2]_reg`` to ``u_warp.digits[6]_reg``), which the
longer walk around the wider stack stretches. That path is register to register and is left to timing repair after
the clock tree, and it is inside the 5% bar for this stage (-0.43 ns). ``check_floorplan`` passes 50 of 50. The
floorplan was kept. Design-review finding 9 is still owed: the global route after the clock tree has to show no
overflow.

.. image:: ../doc/images/congestion.png
   :alt: congestion map of run 6 at placement
