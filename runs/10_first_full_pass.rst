Run 10: first full pass to GDS
==============================

``make signoff`` stages from the current netlist (46,175 logic cells): placement and clock tree at 8 threads, global
route at 8, detailed route at 12. The scripts of placement to detailed route are those of commit e325381.

Placement and clock tree
------------------------

The flow-mode SDC no longer gives ``scan_en`` and ``scan_mode`` an input delay. With one, each path from them started
at the clock's insertion delay, and after the tree about 1,100 endpoints of the ``scan_en`` tree missed their 8.5 ns
bound (run 7). Without it the path-delay group has +0.192 ns after the tree, and repair no longer spends itself on
that group. The placement itself is unchanged from run 6.

.. code-block:: text

   place: pix_clk      WNS  -0.366 ns  TNS    -0.801 ns  3 failing endpoints
   place: path delay   WNS   0.011 ns  TNS     0.000 ns  0 failing endpoints
   cts: fab_clk       setup WNS   0.152 TNS     0.000 (0)  hold WNS   0.087 TNS     0.000 (0)
   cts: pix_clk       setup WNS   0.084 TNS     0.000 (0)  hold WNS   0.021 TNS     0.000 (0)
   cts: path delay    setup WNS   0.192 TNS     0.000 (0)  hold WNS    none TNS     0.000 (0)
   pix_clk    8843     20   3.258   4.017   4.556   1.468   1.298   0.773   -0.682

The registers on port paths lie within 0.19 ns of their clock's mean arrival (a probe on the clock-tree database,
slow corner, clock gates left out). The clock gates that take a port's data, such as the output FIFO's, are clocked
0.4 to 1.2 ns early, because they stand above their registers in the tree.

Global route
------------

With the layer adjustments of run 9, the global route has no overflow, and no channel cell overflows:

.. code-block:: text

   Metal2          534579        214412           40.11%             0 /  0 /  0
   Metal3          861176        244595           28.40%             0 /  0 /  0
   Metal4          807012         89252           11.06%             0 /  0 /  0
   Metal5         1197457         51251            4.28%             0 /  0 /  0
   TopMetal1        166152         26159           15.74%             0 /  0 /  0
   grt: channel u_cache.g_macro\[4\].u_sram.u_macro / u_cache.g_macro\[6\].u_sram.u_macro: 1944 cells, mean use 44%, worst 97%, 0 overflowing
   grt: channel u_cache.g_macro\[5\].u_sram.u_macro / u_cache.g_macro\[7\].u_sram.u_macro: 1962 cells, mean use 46%, worst 100%, 0 overflowing
   grt before repair: pix_clk       setup WNS  -1.769 TNS   -37.521 (119)  hold WNS  -0.362 TNS    -7.262 (77)
   grt: pix_clk       setup WNS   0.003 TNS     0.000 (0)  hold WNS   0.050 TNS     0.000 (0)
   grt: fab_clk       setup WNS   0.109 TNS     0.000 (0)  hold WNS   0.093 TNS     0.000 (0)

Repair at global route took 190 s and closed setup and hold on the routed estimate. Two ``A_DIN`` pins of line-store
macro 1 stay 10 ps over their 0.6 ns slew limit, and two placement buffers drive 20 and 13 loads, antenna diodes
included.

Detailed route
--------------

The first detailed route had no bound on its iterations. It reached 3 violations at iteration 21 (57 minutes at 12
threads), then rose and fell between 2 and 12 while single iterations took up to 20 minutes on one stubborn tile next
to cache macro 6 (iteration 42: 19 min 7 s for 11 violations). It was stopped at iteration 43, and the stage now ends
after iteration 24. The router is deterministic at a fixed thread count, so the bounded rerun repeated the first 24
iterations exactly:

.. code-block:: text

   iteration      0      1      2     3     4 ...   11    12 ...   20    21    22    23    24
   violations 22710  11984  10397   702   335 ...   49    44 ...   20     3     3     3     3
   drt: detailed route took 3857 s, 3 violations

Antenna repair then found 103 nets over the ratio. The first round of diodes and rerouting took 2,038 s and left 16
nets and 6 violations, all shorts on TopMetal1 between three signal nets that run over cache macro 6 (``_10494_``
against ``net25229`` and ``u_warp.numerator_row[18]``, at x = 237 to 245 um). The same net ``_10494_`` was in the
unbounded route's last violations, against the supply and the macro's obstruction.

Two more rounds followed, as the stage allows three:

.. code-block:: text

   drt: detailed route took 3857 s, 3 violations
   drt: antenna round 1 took 2038 s, 6 violations
   drt: antenna round 2 took 1631 s, 9 violations
   drt: antenna round 3 took 2049 s, 12 violations
   drt: 12 routing violations, 0 antenna violations, 0 unrouted nets
   drt: 9625.92 s, 5319788 kB peak

Every antenna violation is repaired, but each round added shorts on TopMetal1 among the same few nets over cache macro
6, and the stage took 2 h 40 min. The shorts are left to the closure ECO (``make eco``, written but not yet run on this
database), which routes the marked nets again with every other wire in place.

Finishing then placed 135,194 fill cells beside the 62,002 cells and macros, found no unconnected supply pin and
no antenna violation, and the GDS was streamed from the finished database (``make finish gds layout-picture``, the
picture is ``doc/images/layout.png``).

Whole sign-off run
------------------

``signoff run signoff/simancas_tvf.toml -j 7`` on a copy of the finished database and GDS took 80 minutes, most
of it in DRC (4,760 s). Every check ran in both modes and at every corner. Apart from the pending rows that no longer
had a miss, it failed on five checks:

.. code-block:: text

   OPEN  routing      4 of 6 items passed, 1319 s
           fail shorts: 1 shorts: _10494_ to net25229 on TopMetal1 at 244.820 1219.680 um
   OPEN  lvs          9 of 10 items passed, 1559 s
           fail shorts: 1 shorts: _10494_ [_42129_/Y (253.20, 1147.23)] with net25229 [_42137_/C (249.84, 1442.07)]
   OPEN  slack        32 of 39 items passed, 392 s
           fail setup/func/slow_1p08V_125C: -0.92656 ns (at least 0), u_cache.g_bank[0].u_bank.upper_reg/Q to bist_dout[16]_reg/D; 33 of 23721 endpoints miss, by 11.4 ns in all
           fail hold/func/slow_1p08V_125C: -0.19531 ns (at least 0), u_warp.frame_h[56]_reg/Q to u_warp.numerator_row[22]_reg/SCD; 22 of 23304 endpoints miss, by 1.072 ns in all
   OPEN  electrical   11 of 19 items passed, 374 s
           fail slew/func/slow_1p08V_125C: 65 pins over; worst place14553/A 3.023 ns (at most 2.507), place14550/A 3.022 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place17029/X 325.1 fF (at most 300), u_line_store.g_macro[0].u_sram.u_macro/A_DOUT[32] 87.21 fF (at most 64)
   OPEN  record       0 of 1 items passed, 0 s

Slack by mode and corner, with parasitics extracted by the sign-off run (WNS, and TNS over the failing endpoints):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func
     - slow
     - -0.927
     - -11.4 (33 endpoints)
     - -0.195
     - -1.072 (22)
   * - func
     - typical
     - +1.277
     - 0
     - -0.027
     - -0.046 (2)
   * - func
     - fast
     - +1.816
     - 0
     - -0.064
     - -0.233 (19)
   * - shift
     - slow
     - +3.498 (recovery; setup +7.069)
     - 0
     - -0.195
     - -1.070 (22)
   * - shift
     - typical
     - +5.457 (recovery; setup +7.674)
     - 0
     - -0.027
     - -0.046 (2)
   * - shift
     - fast
     - +6.600 (recovery; setup +7.991)
     - 0
     - -0.064
     - -0.233 (19)

The setup misses are the BIST read-back paths from the cache banks to ``bist_dout``. Their long wires are driven by
single-strength gates (an ``a22oi_1`` into 126 fF, a ``buf_1`` into 220 fF), which the estimate at global route
did not see. The hold misses are scan-data inputs (``SCD``) whose capturing clock arrives late. On the worst, the
useful-skew delay cell ``pix_clk_lead_11_0`` (a ``dlygate4sd1_1``) drives 251 fF of extracted wire at a 1.58 ns slew,
so ``u_warp.numerator_row[22]_reg`` is clocked 0.83 ns after ``u_warp.frame_h[56]_reg``, which feeds it directly. The slew and capacitance misses are nets of the same kind: placement buffers on nets that
the detailed route lengthened, and line-store macro 0's ``A_DOUT[32]`` and ``A_DOUT[36]`` with their long read
wires. Each of these is a repair on extracted parasitics, which the closure ECO does.

The rest passed: DRC (862 rules, no marker), antenna, the grid, IR drop (VDD 0.114%, VSS 0.087% from the modelled
TopMetal2 crossings), power (90.1 mW on the sustained workload at the typical corner, 37.4 mW of it in the clock
network), clocks (port-register skew at most 0.42 ns of 0.5 on ``pix_clk``, clock slew 135 ps of 150), crossings,
equivalence with the synthesized netlist and with the RTL, the bench on the final netlist (12 runs), and placement,
macros and structure.

Own scripts on the same layout: the scan shift on the final netlist passes on all ten chains (1,102 and seven times
1,103 flops on ``pix_clk``, 584 on ``fab_clk``, 997 on ``cfg_clk``, 0 mismatches), the four-state run passes, and
``flow/check_withdrawn.tcl`` finds no withdrawn macro in the synthesized and final netlists, the database, DEF, GDS,
or in the abstract, the three timing models, the three parasitic files and the SDC written by ``flow/views.tcl`` from
the same database.
