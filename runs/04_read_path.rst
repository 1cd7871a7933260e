Runs 4 and 5: per-bank read path and the thermal port
=====================================================

Run 4 placed the netlist in which each logical bank's read registers, bank mux and byte select form one unit, so only
16 pixel bits and one 64-bit BIST word leave each bank (commit b09f1fe). The overflow did not fall:

.. code-block:: text

   Metal3   640337   227984   35.60%   3 / 1 / 201
   Metal4   647914   124105   19.15%   1 / 3 / 148
   Metal5   975974    74991    7.68%   7 / 1 / 674
   Total   2740514   612657   22.36%  13 / 7 / 1105

and ``pix_clk`` lost 0.3 ns on one path:

.. code-block:: text

   place: pix_clk      WNS  -0.464 ns  TNS    -1.038 ns  3 failing endpoints
   Startpoint: thermal_valid (input port clocked by pix_clk)
   Endpoint: u_input.port_y[9]_reg

The path left the port buffer at 4.29 ns and passed 15 cells of compare and increment before the row counter. Synthesis
sees no input delay, so it had put the late ``thermal_valid`` at the start of the cone. The fix went into the RTL:
the port's row-end and frame-end flags are compared one pixel ahead and registered, so ``thermal_valid`` only selects
the next value (commit ada2961). Run 5 on that netlist:

.. code-block:: text

   floorplan: core 1934.40 x 2320.92 um, utilization 52.0%, height/width 1.200
   place: pix_clk      WNS   0.112 ns  TNS     0.000 ns  0 failing endpoints
   place: fab_clk      WNS  -0.027 ns  TNS    -0.120 ns  9 failing endpoints
   place: cfg_clk      WNS  15.707 ns  TNS     0.000 ns  0 failing endpoints
   place: asynchronous WNS   2.774 ns  TNS     0.000 ns  0 failing endpoints
   place: path delay   WNS   0.822 ns  TNS     0.000 ns  0 failing endpoints

``pix_clk`` now meets at placement, and ``fab_clk`` is inside the bar. The estimate still overflows by 1,060, almost
all of it horizontal, in gcells of 7.2 um at the corridor's edges beside the lower channel (x about 750 to 790 and
1150 to 1225 um, y about 1475 to 1615 um), where the capacity is 2 to 27 tracks. The nets there are the warp's (the
reciprocal's carry-save sums, the address bits) and the cache banks' select and pixel nets: the placer puts the warp in
the corridor, between the eight macros that its address reaches. The read data itself no longer crowds the mouths.
Run 6 (``06_channels.rst``) took the next step.
