Runs
====

Each row is one run of the flow on the full design, at the slow corner unless noted. Timing before the clock tree is
with ideal clocks and placement parasitics. The records below the table give the tool's lines, the diagnosis and
what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS pix / fab (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - standard-cell area (um2)
   * - 1
     - 48067ca
     - synthesis, ``SEARCH_WIDTH`` 16
     -
     -
     -
     -
     -
     - 861,716
   * - 2
     - 6fb28a5
     - synthesis, ``SEARCH_WIDTH`` 12
     -
     -
     -
     -
     -
     - 834,120
   * - 3
     - 763dfb5
     - detailed placement, global-route estimate
     - -0.143 / -0.030
     - -0.291 / -0.174
     - not timed
     - 870
     - not run
     - 863,883 with scan flops

   * - 4
     - b09f1fe
     - detailed placement, global-route estimate
     - -0.464 / +0.112
     - -1.038 / 0
     - not timed
     - 1,105
     - not run
     - 833,835 before scan
   * - 5
     - ada2961
     - detailed placement, global-route estimate
     - +0.112 / -0.027
     - 0 / -0.120
     - not timed
     - 1,060
     - not run
     - 833,884 before scan

   * - 6
     - 9adae2e
     - detailed placement, global-route estimate, 130 um channels
     - -0.366 / +0.089
     - -0.801 / 0
     - not timed
     - 336
     - not run
     - 833,884 before scan

   * - 7
     - 9fbf626
     - clock tree with useful skew, setup and hold repair
     - -0.186 / -0.000
     - -0.626 / 0
     - +0.021 at slow
     - not routed
     - not run
     - 1,226,021 with tree, repair and ties

   * - 8
     - 9fbf626
     - global route of run 7, stopped on overflow
     - -7.839 / -0.134 before repair
     - -345.1 / -0.605
     - -1.367 at slow, before repair
     - 931
     - not run
     - 1,226,021

   * - 9
     - 18fcbfe
     - global route of run 3's placement with the fanout-8 clock nets; detailed route of an earlier tree, cut off
     - +0.040 / +0.224 after repair at global route
     - 0 / 0
     - +0.038 at slow
     - 0
     - 30 at iteration 14, not finished
     - not recorded

   * - 10
     - e325381, 058de63
     - placement, clock tree and global route (e325381), detailed route bounded at 24 iterations (058de63)
     - +0.003 / +0.109 after repair at global route
     - 0 / 0
     - +0.050
     - 0
     - 3 after the route, 12 after three antenna rounds (0 antenna violations)
     - 1,232,631 with tree, repair and diodes

   * - 10, sign-off
     - e325381, 058de63 (the layout of run 10)
     - whole sign-off run on the finished layout, parasitics extracted by sign-off, func mode (shift in the record)
     - -0.927 at slow; +1.277 typical, +1.816 fast
     - -11.4 at slow (33 endpoints)
     - -0.195 slow, -0.027 typical, -0.064 fast
     - 0
     - 0 DRC markers; 3 routing shorts, 1 LVS short
     - 1,233,888 finished

   * - 11
     - 5567150
     - closure ECO on run 10's routed database, stopped at its placement check (sign-off timing on the rerouted database)
     - -0.063 at slow
     - -0.160 (4 endpoints)
     - +0.065
     - 0
     - 12 after the reroute, 18 after one antenna round
     - 1,237,500 with the ECO's buffers
   * - 12
     - 74c9d2a
     - closure ECO with macro-pin buffers on run 10's routed database, antenna round, fill and GDS; sign-off
       routing, LVS, antenna, slack, electrical, placement and clocks on the finished layout
     - -0.080 at slow (-0.065 before antenna repair)
     - -0.102 (3 endpoints)
     - +0.065
     - 0
     - 13 router markers, 1 short in sign-off's routing check and LVS
     - 1,237,976 with the ECO's buffers

   * - 13
     - 8787e21 (tree), fb09ca2 (ECO)
     - rebuild from an empty build folder with the pin channels held to their own logic and the stripes between
       tracks; two ECO rounds, fill, GDS, views and the whole sign-off run
     - -0.115 at slow on sign-off's extraction (+0.057 at the ECO)
     - -0.115 (1 endpoint)
     - +0.068
     - 0 (2 in the placement estimate)
     - 0 after the detailed route (iteration 11); 0 DRC markers, 0 LVS and routing errors, 2 antenna nets
     - 1,223,474 finished
   * - 14
     - 545cc52
     - rebuild from an empty build folder with the sizing-first ECO and sign-off on the kit release's cells; fill,
       GDS, views and the whole sign-off run: SIGNOFF PASS
     - +0.061 at slow on sign-off's extraction (+0.059 claimed by the second ECO round)
     - 0
     - +0.033 (fast)
     - 0
     - 0 after the detailed route and both ECO rounds; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,226,344 finished
   * - 15
     - 3a4afdf
     - rebuild from an empty build folder, the same layout as run 14; timing models with the sign-off derates; the
       whole sign-off run: SIGNOFF PASS
     - +0.061 at slow on sign-off's extraction
     - 0
     - +0.033 (fast)
     - 0
     - 0 after the detailed route and both ECO rounds; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,226,344 finished
   * - 16
     - 5d4270b, 1403cf9
     - release 1.1's clock trees on run 15's placement, routing, two ECO rounds and the whole sign-off run: SIGNOFF
       FAIL on hold, one SRAM output load and ``fab_clk`` port skew
     - +0.121 at slow on sign-off's extraction
     - 0
     - -0.039 (fast)
     - 0
     - 0 after the detailed route and both ECO rounds
     - not kept
   * - 17
     - 2efcb61, 67a7064
     - rebuild from an empty build folder, far clock loads fed from nearer nets, three ECO rounds, the whole sign-off
       run: SIGNOFF PASS; ``pix_clk`` register skew 0.675 ns against the project's 0.44
     - +0.130 at slow on sign-off's extraction
     - 0
     - +0.050 (fast)
     - 0
     - 0 after the detailed route and each ECO round; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,170,531 finished
   * - 18
     - 61b2dd8 (RTL a3b2166)
     - the RTL repairs from an empty build folder, release 1.1's outline kept, three ECO rounds, the whole sign-off
       run: SIGNOFF PASS; ``pix_clk`` register skew 0.599 ns against the project's 0.44
     - +0.143 at slow on sign-off's extraction
     - 0
     - +0.051 (fast)
     - 0
     - 0 after the detailed route and each ECO round; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,183,666 finished
   * - 19
     - c34a6e4
     - the narrow-band mend from an empty build folder, three ECO rounds, the whole sign-off run: SIGNOFF PASS;
       ``pix_clk`` register skew 0.505 ns against the project's 0.44
     - +0.122 at slow on sign-off's extraction
     - 0
     - +0.050 (fast)
     - 0
     - 0 after the detailed route and each ECO round; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,179,390 finished
   * - 20
     - 87455b2
     - fetch reuse and the exact write pick, every stage redone from synthesis, three ECO rounds, sign-off stopped
       after its electrical check failed on two pins over 300 fF
     - +0.102 before the third ECO round
     - 0
     - +0.043 (slow) before the third ECO round
     - 0
     - 0 after the detailed route and each ECO round
     -
   * - 21
     - 7339269
     - run 20's detailed route with the closure ECO sizing cells over their capacitance limit, three ECO rounds, the
       whole sign-off run: SIGNOFF FAIL on one buffer at 300.1 fF against 300, every other check passed
     - +0.103 at slow on sign-off's extraction
     - 0
     - +0.050 (fast)
     - 0
     - 0 after the detailed route and each ECO round; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,197,290 finished
   * - 22
     - 2bc4290
     - run 20's detailed route with the closure ECO sizing cells over 90% of their capacitance limit, three ECO
       rounds, the whole sign-off run: SIGNOFF PASS; ``pix_clk`` register skew 1.141 ns against the
       project's 0.44
     - +0.103 at slow on sign-off's extraction
     - 0
     - +0.049 (fast)
     - 0
     - 0 after the detailed route and each ECO round; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,197,260 finished
   * - 23
     - c6cb460 (RTL a00aa2f)
     - every stage from synthesis, the tree balanced again at the global route, three ECO rounds, the whole
       sign-off run: SIGNOFF PASS; ``pix_clk`` register skew 0.714 ns against the project's 0.44
     - +0.088 at slow on sign-off's extraction
     - 0
     - +0.052 (fast)
     - 0
     - 0 after the detailed route and each ECO round; 0 DRC markers, 0 LVS and routing errors, 0 antenna nets
     - 1,191,490 finished

Records
-------

- ``01_synthesis.rst``: runs 1 and 2, the cell count and the choice of ``SEARCH_WIDTH``
- ``03_placement.rst``: run 3, placed timing and the pin-channel congestion
- ``04_read_path.rst``: runs 4 and 5, the per-bank read path, the thermal port's counters and the remaining overflow
- ``06_channels.rst``: run 6, pin channels of 130 um with wider mouths
- ``07_clock_tree.rst``: run 7, the clock trees, the SRAM useful skew and repair
- ``08_global_route.rst``: run 8, the first global route, which overflows in the lower pin channel
- ``09_route_settings.rst``: run 9, the clock-tree fanout fix and the layer settings that route without overflow
- ``10_first_full_pass.rst``: run 10, the first pass of the current netlist to GDS, and its whole sign-off run
- ``11_closure_eco.rst``: run 11, the closure ECO, its reroute and why it stopped
- ``12_macro_crossings.rst``: run 12, why the shorts stay over cache macro 6, the global-route settings tried, and the
  closure ECO with macro-pin buffers
- ``13_channel_logic.rst``: run 13, the pin channels held to their own logic, the TopMetal1 stripes between tracks,
  the clock-tree leaves, the two-round closure ECO and the whole sign-off run from an empty build folder
- ``14_signoff.rst``: run 14, one cell Liberty for flow and sign-off, the sizing-first closure ECO, diodes on every
  gate of a failing net, and the clean rebuild that signs off
- ``15_release.rst``: run 15, why release 1.0's timing models read better than the block, the models written with
  the sign-off derates and checked against the block, and the clean rebuild of release 1.0.1
- ``16_clock_power.rst``: run 16, where release 1.0.1's power went, the clock-tree trials, the release 1.1 tree
  and its sign-off run with three misses
- ``17_release.rst``: run 17, the far clock loads fed nearer, the third ECO round, the clean rebuild that signs release
  1.1 off, and where the ``pix_clk`` register skew comes from
- ``18_rtl_repairs.rst``: run 18, the RTL repairs laid out, the core size held at release 1.1's outline, and the
  sign-off run
- ``19_narrow_band.rst``: run 19, the narrow-band mend laid out from an empty build folder, and the sign-off run
- ``20_fetch_reuse.rst``: runs 20 to 22, fetch reuse and the exact write pick laid out, the capacitance misses of
  runs 20 and 21 and the ECO sizing that clears them, and the sign-off runs
- ``23_row_closing.rst``: run 23, admission on the row-closing choice and the tree balanced again at the global route,
  laid out from synthesis, the sign-off run and where the register skew now comes from
