Run 7: clock tree of run 6
==========================

``flow/cts.tcl`` on run 6's placed database (6 threads): clock trees for the three clocks at the kit's fanout of 8,
the SRAM clock pins hung on earlier taps for the planned useful skew, the SDC sourced again with
``clock_tree_built`` set, then setup and hold repair and legalisation.

.. code-block:: text

   cts before repair: pix_clk       setup WNS  -1.313 TNS    -4.249 (10)  hold WNS  -0.359 TNS   -70.500 (898)
   cts before repair: path delay    setup WNS  -4.605 TNS -13055.036 (14471)
   cts: repair took 189 s
   cts: cfg_clk       setup WNS  14.663 TNS     0.000 (0)  hold WNS   0.050 TNS     0.000 (0)
   cts: fab_clk       setup WNS  -0.000 TNS    -0.000 (1)  hold WNS   0.087 TNS     0.000 (0)
   cts: pix_clk       setup WNS  -0.186 TNS    -0.626 (5)  hold WNS   0.021 TNS     0.000 (0)
   cts: path delay    setup WNS  -0.214 TNS  -103.540 (1119)

   clock     sinks macros late_min late_avg late_max early_min    skew reg_skew macro_off
   cfg_clk     997      0   1.188   1.372   1.452   0.469   0.264   0.264    0.000
   fab_clk     584      0   0.771   0.787   0.805   0.319   0.034   0.034    0.000
   pix_clk    8833     10   3.251   4.017   4.556   1.468   1.305   0.773   -0.694
   clock report: 61270 cells of 1226021 um2, macros 1501024 um2, core 4489588 um2, utilization 60.7%

The clock report above came from an earlier ``flow/clock_report.tcl`` that counted each macro's ``A_CLK`` alone. The
committed one also counts ``A_BIST_CLK``, which shares the net. The macros' clock pins arrive 0.694 ns before the mean register arrival at the slow corner, as the timing plan asks,
and hold is met at the slow corner after repair. Two things are still wrong. The ``pix_clk`` tree has 4.0 ns of mean
insertion and 0.77 ns of skew among its registers. Sign-off holds the registers on port paths within 300 ps of the
mean arrival (with macros 500 ps), which was not measured here and is at risk. The path-delay group holds 1,119 endpoints of the ``scan_en`` tree against its 8.5 ns bound in the
flow's own mode. Sign-off's modes hold ``scan_en`` constant, so that bound needs a written shift-mode budget instead.
Both go into the next clock-tree run, ahead of global routing.
