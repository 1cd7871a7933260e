Run 17: release 1.1 from an empty build folder, far clock loads fed nearer, a third ECO round
=============================================================================================

Run 17 rebuilt release 1.1 from an empty build folder on a new machine, every stage from synthesis on. Synthesis to
placement ran at 83cf3d8 with 8 threads (their inputs are release 1.0.1's). The clock tree and global route ran at
2efcb61 with 8 threads, the detailed route and the first two ECO rounds at 2efcb61 with 12, and the third ECO round,
finishing, GDS, views and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 67a7064 with 12. The tree script is
run 16's with one step added; the ECO script is main's after run 16, which splits long clock wires in its first round
only.

Far clock loads
---------------

Run 16 missed ``fab_clk``'s port window because the tree builder hung the leaves of the southern slice on branch
buffers in the north. Read on this run's tree before the new step, with the placement estimate and the derates, the
``fab_clk`` registers spanned 1.614 to 2.230 ns (mean 1.699): four leaves at y = 266 to 334 um were driven from
``clkbuf_4_9__f_fab_clk`` and ``clkbuf_4_13__f_fab_clk`` at y = 1,494 to 1,585 um, 1.16 to 1.41 mm away, and their
registers came 0.42 to 0.53 ns after the mean. The same query found ``pix_clk`` leaves 740 to 1,351 um from their
drivers.

``flow/cts.tcl`` now moves any load more than 650 um from its driver to the nearest net of the same gating domain
whose driver arrives within 0.15 ns of its own, stands at most half as far and drives fewer than eight pins. On this
placement it moved seven loads:

.. code-block:: text

    cts: clkbuf_leaf_32_pix_clk/A moved from clknet_4_3_0_pix_clk (758 um) to clknet_1_0_0_pix_clk_regs (132 um)
    cts: clkbuf_leaf_166_pix_clk_regs/A moved from clknet_7_29_0_pix_clk_regs (740 um) to clknet_leaf_111_pix_clk_regs (119 um)
    cts: clkbuf_leaf_66_fab_clk/A moved from clknet_4_9__leaf_fab_clk (1378 um) to clknet_4_1__leaf_fab_clk (28 um)
    cts: clkbuf_leaf_55_fab_clk/A moved from clknet_4_9__leaf_fab_clk (1401 um) to clknet_4_2__leaf_fab_clk (17 um)
    cts: clkbuf_leaf_54_fab_clk/A moved from clknet_4_13__leaf_fab_clk (1156 um) to clknet_4_4__leaf_fab_clk (87 um)
    cts: clkbuf_leaf_43_fab_clk/A moved from clknet_4_13__leaf_fab_clk (1232 um) to clknet_4_6__leaf_fab_clk (12 um)
    cts: clkbuf_leaf_25_pix_clk/A moved from net24739 (993 um) to clknet_leaf_23_pix_clk (494 um)
    cts: 7 far clock loads fed from nearer nets, 0 idle repeaters removed

The ``fab_clk`` registers then spanned 1.531 to 1.800 ns (mean 1.670) on the same estimate, and the ``pix_clk``
register spread before the lift fell from 0.804 to 0.745 ns. The tree and global route otherwise read as in run 16::

    cts: pix_clk register spread 0.745 ns before, 0.483 ns after 62 lifts with 49 delay cells
    cts: pix_clk       setup WNS   0.031 TNS     0.000 (0)  hold WNS   0.010 TNS     0.000 (0)
    grt: 0 congested global cells after repair
    grt: pix_clk       setup WNS  -0.280 TNS    -0.280 (1)  hold WNS   0.047 TNS     0.000 (0)

The detailed route took 29 min at 12 threads and ended with no violation. The first ECO round split eight clock
wires still over 600 um, put 113 buffers at 168 SRAM pins over or within 10% of their limits and routed clean
(21 min); the second
extracted it, buffered three more pins, repaired 12 hold misses with 76 buffers and routed clean (15 min).

Sign-off after two ECO rounds
-----------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on the second round's result passed ``electrical`` and ``clocks``
(so their run 16 rows left ``signoff/pending``) and hold at every corner, but missed setup by 0.5 ps on one path:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.000456 ns (at least 0), u_bist.select_pipe[7]_reg/Q to bist_dout[45]_reg/D;
         1 of 23956 endpoints miss, by 0.000456 ns in all

The path runs through two ``sg13g2_a22oi_1`` that drive 129 and 61 fF. The second round's setup repair had left it
as its worst endpoint at +0.120 ns; its hold repair and the reroute after it took that back, while the extracted
capacitance of the path's own nets stayed within 3 fF from round to round. The run was stopped in the DRC check, and
its figures were not kept. Commit 67a7064 adds a third round, which extracts the second round's result: it read the
path at -0.000 ns, resized two cells, claimed +0.117 ns and routed clean with one hold buffer (11 min).

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 67a7064 on this build:

.. code-block:: text

    SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: insertion-report failed
    signoff: 8 passed, 1 failed

Every sign-off check passed, the goals check with the power goal among them. Of the make target's own checks the
withdrawn-macro checks, the latency, port and power reports, the four-state run and the scan shift passed, and the
insertion report failed on the ``pix_clk`` register skew:

.. code-block:: text

    insertion: slow  pix_clk  register   8823   2.452   2.827   3.126
    insertion: slow  pix_clk  mean register insertion 2.827 ns, target at most 3.000 ns: met
    insertion: slow  pix_clk  register skew 0.675 ns, target at most 0.440 ns: MISSED

With the records commit a6124cd checked out on this build, ``signoff run signoff/simancas_tvf.toml --release`` gave
``SIGNOFF PASS simancas_tvf: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record of
``runs/signoff.csv`` among the 30.

``make insertion-report`` stopped at its first corner then. It now reports all three before it fails (the typical
and fast figures are in the integration notes). ``make port-report`` passed at all three corners, within 1 ps at
every interface. The power report on the finished database reads 72.34 mW against sign-off's 72.53 mW.

.. list-table:: Before and after: release 1.0.1 (run 15), run 16 and release 1.1 (run 17)
   :header-rows: 1

   * - figure
     - run 15
     - run 16
     - run 17
   * - power on the workload, typical
     - 84.4 mW
     - 72.8 mW
     - 72.5 mW
   * - clock network (``pix_clk`` / ``fab_clk`` / ``cfg_clk``)
     - 31.5 mW (27.9 / 3.2 / 0.5)
     - 20.1 mW
     - 19.9 mW (17.6 / 2.0 / 0.3)
   * - ``pix_clk`` registers at slow, min / mean / max
     - 3.352 / 3.620 / 3.801 ns
     - 2.454 / 2.831 / 3.128 ns
     - 2.452 / 2.827 / 3.126 ns
   * - ``pix_clk`` register skew at slow
     - 0.449 ns
     - 0.674 ns, missed
     - 0.675 ns, missed
   * - ``fab_clk`` registers at slow, min / mean / max
     - 1.308 / 1.379 / 1.654 ns
     - up to 1.900 ns
     - 1.277 / 1.340 / 1.483 ns
   * - ``fab_clk`` port skew at slow (sign-off, at most 0.5 ns)
     - within 0.5 ns
     - 0.509 ns, missed
     - within 0.5 ns (sign-off's ``port_skew_ns`` 0.288)
   * - setup WNS, slow
     - +0.061 ns
     - +0.121 ns
     - +0.130 ns
   * - hold WNS, fast
     - +0.033 ns
     - -0.039 ns, missed
     - +0.050 ns
   * - largest SRAM output load
     - within 64 fF
     - 64.79 fF, missed
     - within 64 fF
   * - cells placed, utilization
     - 60.7%
     - 62,276, 59.5%
     - 62,332, 59.5%

The ``pix_clk`` figures are ``make insertion-report``'s, without derates; the rest are sign-off's.

``pix_clk`` by part at typical, run 17, in mW: root and trunk buffers 2.61 (586 cells), repeaters 0.48 (55), leaf
buffers 4.83 (1,750), lift delay cells 0.17 (49), SRAM-lead delay cells 0.07 (15), clock gates 0.79 (338), clock
wires 4.47, clock pins 4.13, registers 25.99 and SRAMs 11.35. The logic and data nets draw 9.80 mW.

Register skew: where the spread comes from
------------------------------------------

The skew is the one target of release 1.1 still missed. Two more attempts were measured in this run, and the routed
database was compared with the estimate that the tree is balanced on.

- Feeding far loads nearer (committed, above) took 0.06 ns off the spread before the lift and cured ``fab_clk``, but
  the routed ``pix_clk`` skew stayed at 0.675 ns.
- The lift's delay-cell step reads each chain's remaining gap and steps an overshooting cell down in the same loop, so
  a chain read after others on its feed net were swapped sees arrivals from neither state. In the committed script
  ``pix_clk_lift_18`` read +0.106 ns, kept its ``sg13g2_dlygate4sd3_1`` and ended 0.254 ns past its target, and its
  15 registers became the latest of the tree. A scratch copy that reads every chain's gap before it swaps any cell (run 17's trial t14, 8 threads, this placement) lifted the spread from 0.745 to 0.331 ns where the committed script reaches
  0.483 ns, and after the tree's timing repair the registers spanned 2.894 to 3.324 ns with the derates on the
  estimate, against 2.894 to 3.445 ns. It was not routed in this run, and the committed script keeps the
  flaw.
- On the detailed route's database, the placement estimate puts the ``pix_clk`` registers 0.208 ns later on average
  than the extraction, with a standard deviation of 0.056 ns; the difference runs from -0.10 ns (``u_cache.g_bank[3]`` read
  registers) to +0.38 ns (``u_cache.g_bank[0]`` read registers). Between
  the 1st and the 99th percentile the registers span 0.29 ns on the estimate and 0.53 ns on the extraction. Long
  clock wires carry the error: over 700 um the estimate gives 0.159 ns of wire delay where the extraction gives 0.088,
  and the driving cell 0.220 ns where the extraction gives 0.253.
- A clock wire model fitted to that database (1.2 ohm and 0.19 fF per um in place of 2.49 and 0.145) brought the
  standard deviation only from 0.055 to 0.048 ns over both clocks' registers, so it was not taken further.

- On the finished database with the slow extraction and no derates, a scratch script re-sized only the 49 lift cells
  (``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_4``), each to the size that best kept its branch inside a 0.40 ns window
  under the latest register outside every lift branch. It read 0.675 ns before and at best 0.588 ns after, and then
  swung between 0.588 and 0.606 ns. 8,369 of the 8,823 registers sit below some lift cell, and a branch that holds
  both early and late registers can't move as a whole, so sizes alone can't reach the target.

So the estimate that the builder and the lift balance on, not the tree's structure, sets most of the routed spread.
Balancing on extracted parasitics after the detailed route, with new delay cells near the leaves rather than sizes
of the existing ones, is the next step, with the lift step's reading order fixed; both are listed in
``signoff/pending``.
