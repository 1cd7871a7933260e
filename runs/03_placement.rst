Run 3: first placement
======================

The synthesized netlist went through floorplan, scan replacement, power grid, global placement (timing- and
routability-driven, density 0.6), chain stitching, port buffering, ``repair_design`` and detailed placement
(``make place``, 8 threads, about 9 minutes). No timing repair ran in this stage.

.. code-block:: text

   floorplan: core 1946.88 x 2336.04 um, utilization 52.0%, height/width 1.200
   place: cfg_clk  WNS  15.244 ns  TNS     0.000 ns  0 failing endpoints
   place: fab_clk  WNS  -0.030 ns  TNS    -0.174 ns  8 failing endpoints
   place: pix_clk  WNS  -0.143 ns  TNS    -0.291 ns  3 failing endpoints

Both are inside the 5% bar for this stage (-0.43 ns for ``pix_clk``, -0.33 ns for ``fab_clk``). The worst ``pix_clk``
path runs into the top-row cache macro and from ``thermal_valid``, the worst ``fab_clk`` path from ``dma_out_ready``
to its 145 skid registers. The path-delay group shows -0.923 ns on the ``scan_en`` tree against its 8.5 ns bound in
the flow's own mode, which ``repair_design`` built from the smallest buffer. Sign-off's modes hold ``scan_en``
constant, so this bound matters only to the flow.

The global-route estimate overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          652105        242998           37.26%             3 /  0 / 148
   Metal4          658600        131155           19.91%             1 /  3 / 91
   Metal5          992594         80833            8.14%             7 /  1 / 568
   TopMetal1       100440         12058           12.01%             0 /  1 / 63
   Total          2786970        641950           23.03%            11 /  5 / 870

Usage is low overall, and 843 of the 870 overflows lie at the mouths of the lower pin channel. The corridor is
saturated along its whole height. The cause is the read path: all 512 read-register bits of the eight cache macros
leave the channels toward the bank mux, the pixel select and the BIST read mux, which the placer puts in the corridor.
Two floorplan variants on the same netlist did not cure it:

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - ``pix_clk`` WNS (ns)
   * - 110 um channels, 30 um mouths (kept)
     - 870
     - -0.14
   * - the same, corridor placement density held to 50%
     - 934
     - -0.92
   * - 130 um channels, 60 um mouths, corridor held to 50%
     - 619
     - -0.49

The fix lies in the RTL, not in the floorplan: each logical bank's bank mux and byte select go into its own channel
half, so only the bytes that a fetch uses leave it, and the BIST read takes one word per logical bank. Design-review
finding 9 (no overflow in the channels) stays open until a global route of that netlist shows it.
