Run 8: first global route
=========================

``flow/grt.tcl`` (as committed in 9fbf626) on run 7's database, 6 threads, Metal2 to TopMetal1. The stage stops
without a database when the route overflows, and it did:

.. code-block:: text

   Metal2          265227        143199           53.99%             0 /  1 /  2
   Metal3          467170        224553           48.07%             2 /  0 / 23
   Metal4          645296        184466           28.59%             1 /  3 / 382
   Metal5          976751        149220           15.28%             3 /  1 / 308
   TopMetal1        99498         10930           10.99%             0 /  1 / 216
   Total          2453942        712368           29.03%             6 /  6 / 931

   grt: channel u_cache.g_macro\[0\].u_sram.u_macro / u_cache.g_macro\[2\].u_sram.u_macro: 1944 cells, mean use 63%, worst 94%, 0 overflowing
   grt: channel u_cache.g_macro\[1\].u_sram.u_macro / u_cache.g_macro\[3\].u_sram.u_macro: 1962 cells, mean use 64%, worst 97%, 0 overflowing
   grt: channel u_cache.g_macro\[4\].u_sram.u_macro / u_cache.g_macro\[6\].u_sram.u_macro: 1944 cells, mean use 77%, worst 109%, 32 overflowing
   grt: channel u_cache.g_macro\[5\].u_sram.u_macro / u_cache.g_macro\[7\].u_sram.u_macro: 1962 cells, mean use 75%, worst 109%, 34 overflowing
   grt before repair: pix_clk       setup WNS  -7.839 TNS  -345.066 (262)  hold WNS  -1.367 TNS  -112.689 (301)

The upper channel is clean and the lower one is over by up to 9% in 66 gcells, so the lower channel carries more
than its own banks' nets: it lies next to the middle band, and nets between the band and the upper rows cross it.
The setup figure comes from the routed detours of those nets and was not repaired. Detailed routing was not started.
Design-review finding 9 stays open, and the next run moves or widens the lower channel (and the gap between the two
macro pairs) before any detailed route.
