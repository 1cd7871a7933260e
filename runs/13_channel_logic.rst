Run 13: channels kept for their own logic, stripes between tracks, and a rebuild from an empty build folder
===========================================================================================================

Every stage was rebuilt from an empty ``build/`` by make, from the committed scripts of each stage: synthesis,
floorplan, scan and power grid, placement at 8 threads, clock tree and global route at 10, detailed route at 12.

Changes before the rebuild
--------------------------

The warp and reciprocal now take their adder functions from the package. ``make rtl-equivalence`` proves
``tvf_warp``, which holds the reciprocal, equal to its RTL at the freeze (Yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct``, 104 s). eqy's partition step stopped with a segmentation fault on this module, so the proof uses
Yosys's passes directly. The same script fails on a prefix adder with one wrong propagate term:

.. code-block:: text

   Found 1954 $equiv cells in equiv:
     Of those cells 1954 are proven and 0 are unproven.
   equivalence: PASS, tvf_warp and tvf_recip are equivalent to ada2961
   (on the wrong adder) ERROR: Found 150 unproven $equiv cells in 'equiv_status -assert'.

The synthesized area moved from 833,884 to 834,962 um2. Sign-off's mutation draw changed with the netlist, and one
new survivor (the reciprocal's ``carry_q1[6]`` stuck at 1) brought the score to 25 of 30. It is a real fault: 9 of
the 32,768 normalised inputs give a result one LSB high. The ``divide`` case gained a frame whose rows divide by
three of those mantissas across 1,280 columns, where the model moves 1,540 fused pixels when the reciprocal is one LSB
high, and the bench now catches it (26 of 30, 17 of 20 in control logic, bench 27.5 s).

Pin channels
------------

Global placement holds each pin channel to the area of its own logic (``flow/channels.tcl``): every cell on a signal
net that reaches only the channel's two macros, the rest of the logical bank, and logic driven only from those cells.
A partial blockage over the channel allows that area with a quarter to spare (13.5% to 15.7% of the channel). A fence
for the same cells (an exclusive region) was tried first: global placement counted every row outside the fence in the
channel's band as fixed area, set the fence's density to -0.09 and diverged (``GPL-0307``).

Cells in each channel after global placement, found again after the placement's own buffering:

.. list-table::
   :header-rows: 1

   * - channel (macros)
     - without the partial blockage
     - with it
   * - 0 and 2
     - 28 other cells
     - 3
   * - 1 and 3
     - 36
     - 4
   * - 4 and 6
     - 597
     - 11
   * - 5 and 7
     - 553
     - 20

``make check-floorplan`` passes all 54 checks on the placed design, with no cell in a channel that is not its own
logic or a repair buffer on its nets. On the placement without the blockage it fails the lower channels, 555 of 1,147
and 504 of 1,229 cells. The global-route estimate at placement overflows in 2 global cells (336 in run 6).

Supply stripes
--------------

TopMetal1 stripes are 3.6 um wide at 75.44 um (23 tracks), each centred between two tracks. On the global route,
``make tm1-report`` finds no TopMetal1 guide over the usable tracks of its column (34 in run 10), and the layer
carries 18,385 edges of demand (26,159 in run 10). The report now counts the tracks of every column that a macro
reaches: the first count on this route named 5 guides in the columns at the macros' west and east edges, where the
tracks outside the macro had been left out.

.. code-block:: text

   tm1 report: u_cache.g_macro\[6\].u_sram.u_macro       42 guides, 199 usable tracks,  0 guides over the tracks of their column
   tm1 report: u_cache.g_macro\[7\].u_sram.u_macro      106 guides, 199 usable tracks,  0 guides over the tracks of their column
   tm1 report: 0 guides over the usable tracks of their column

The report was not run again on a database with the old stripes, which this machine no longer holds.

Clock tree
----------

The first tree of this rebuild (``flow/cts.tcl`` of commit 7cc81d7) put ``pix_clk`` at 3.33 to 4.26 ns at slow, mean
4.06 ns. A clock path to an interpolator register, read on the global route, shows where the time goes: 0.51 ns to
the root buffer, 0.95 ns of the script's delay cells that hold the registers 0.7 ns behind the macros, 0.89 ns in
eight ``delaybuf`` cells that the tree builder chains to balance its register tree against the macro tree, then
1.61 ns in eleven levels of ``sg13g2_buf_16``. The macro path has ten such ``delaybuf`` cells (1.1 ns) of its own,
which balance it against the gated branches, and reaches the macros at 2.98 to 3.36 ns.

Two trees were built on the same placement at 3 threads and judged after the tree's repair:

.. list-table::
   :header-rows: 1

   * - tree
     - ``pix_clk`` min / mean / max (ns)
     - register skew (ns)
     - setup pix / fab (ns)
     - hold misses before repair
     - clock-tree area (um2)
   * - as committed at 7cc81d7 (10 threads)
     - 3.328 / 4.059 / 4.259
     - 0.418
     - +0.005 / -0.184
     - not recorded
     - 130,229 (2,759 ``sg13g2_buf_16``)
   * - ``-no_insertion_delay``, ``sg13g2_buf_8`` leaves
     - 2.270 / 3.327 / 3.830
     - 1.560
     - -0.079 / +0.148
     - 1,079 endpoints
     - not recorded
   * - ``sg13g2_buf_8`` leaves
     - 3.325 / 4.067 / 4.243
     - 0.411
     - +0.103 / +0.148
     - 932 endpoints
     - 104,020

Without the builder's insertion-delay balancing the mean falls by 0.7 ns, but the gated branches are no longer
balanced and register skew rises to 1.56 ns, so that tree was not taken. The ``sg13g2_buf_8`` leaves keep the skew
and the depth and save 26,000 um2, and they went into ``flow/cts.tcl`` (commit 8787e21). The detailed route of the
first tree was stopped in its third iteration and everything from the tree on was built again. A mean insertion of
3 ns, as targeted, needs the delay balancing done without chained buffers, which was not reached in this run.

Global route
------------

On the tree with ``sg13g2_buf_8`` leaves:

.. code-block:: text

   clock     sinks macros late_min late_avg late_max early_min    skew reg_skew macro_off
   pix_clk    8843     20   3.325   4.067   4.243   1.513   0.918   0.411   -0.679
   grt: 0 congested global cells
   grt: fab_clk       setup WNS   0.112 TNS     0.000 (0)  hold WNS   0.063 TNS     0.000 (0)
   grt: pix_clk       setup WNS  -0.260 TNS    -1.336 (9)  hold WNS  -0.003 TNS    -0.005 (2)

Register skew at ``pix_clk`` fell from 0.77 ns (run 10) to 0.41 ns. The global route has no overflow, and the
channels' mean use is 36% to 44%. On the first tree's global route the worst path, ``u_interp.top[10]_reg`` to
``u_interp.wl[7]_reg``, was 7.5 ns of interpolator logic, launched 0.48 ns after its capture. Antenna repair on the
global route found 276 nets over the ratio at a 50% margin and placed diodes until none was left.

Detailed route
--------------

``make drt THREADS=12`` on that global route, with no change to the router's settings:

.. code-block:: text

   iteration      0      1      2     3    4    5    6    7    8    9   10   11
   violations 32774  12863  11850   475   77   43   36   34   34    5    5    0
   drt: detailed route took 1467 s, 0 violations
   [INFO ANT-0002] Found 111 net violations.
   drt: antenna round 1 took 368 s, 0 violations
   drt: 0 routing violations, 16 antenna violations, 0 unrouted nets
   drt: 1849.08 s, 4865172 kB peak

The route reached no violation at iteration 11 in 24 minutes, where run 10 still had 3 at iteration 24 after
64 minutes, and no marker lies over a macro. The global route's diodes did not carry the antennas: 111 nets broke
the ratio on the detailed wires, mostly long Metal3 runs of a few hundred um (for example ``_06987_``, cumulative ratio
267 against 200 on Metal3), which the global route had put on other layers. The one round that the stage allows
left 16, and the closure ECO's antenna rounds take the rest.

Closure ECO
-----------

The first ECO round of commit 7cc81d7 (one pass, ``repair_antennas`` for the antennas) finished with no routing
violation and no setup or hold miss at sign-off (+0.057 ns, +0.067 ns at slow), and sign-off's routing check and LVS
passed on it. It left three kinds of miss that only sign-off's extraction showed:

.. code-block:: text

   FAIL  antenna      fail nets: 3 nets break an antenna rule: _07179_ on Metal4 at _50891_/A2 (ratio 332.18, at most 200.00), net14107 on Metal3 at place14106/A (ratio 1046.78, ...)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_line_store.g_macro[1].u_sram.u_macro/A_ADDR[2] 1.064 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cache.g_macro[2].u_sram.u_macro/A_DOUT[49] 65.28 fF (at most 64)
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 193.94 ps (at most 150), u_passthru.g_stage[0].main_data[105]_reg/CLK; 2 of 10404 pins over

- ``repair_antennas`` had put its diodes beside another gate of each failing net (``net14521`` got two next to
  ``place14520``, while ``place14518`` broke the ratio), or none (``net14107``, a 1 mm Metal3 run to a ``buf_1``).
  The ECO now puts an ``sg13g2_antennanp`` beside each gate that the antenna report names, legalises the diodes
  alone and routes their nets again, in up to two rounds.
- The slew and capacitance misses sit on nets that the round had changed and judged by the placement estimate
  (``EST-0027``). The ECO now runs twice (``build/eco`` and ``build/eco2``), the second time on fresh parasitics of
  the first round's routes.
- The tree builder hung a pass-through register straight on a ``fab_clk`` branch of 1.5 mm, driven by an
  ``sg13g2_buf_16`` at its other end. The ECO now puts an ``sg13g2_buf_8`` in front of every register clock pin
  over 0.18 ns at slow (three branches, four pins on this route), and repair takes up the shift.

The first run of the two rounds then left an ``sg13g2_buf_1`` driving 263 fF into a line-store ``A_BIST_DIN`` pin
(-1.84 ns on the views' read-back): repair had judged the nets that it created with no wire at all (``EST-0027``).
The ECO now estimates every net from its placement and reads the extracted parasitics over the routed ones, so
repair re-estimates only what it changes.

Both rounds of the committed ECO (commit fb09ca2), at 12 threads:

.. code-block:: text

   eco before: pix_clk       setup WNS  -0.750 TNS    -4.621 (15)  hold WNS  -0.093 TNS    -1.526 (55)
   eco: 3 clock buffers
   eco: 55 buffers at macro pins
       final |       1 |       6 |        0 |      0 |     4 |    +0.0% |    0.051 |        0.0 |        0.0 |      0 | u_line_store.g_macro\[0\].u_sram.u_macro/A_MEN
   [INFO RSZ-0032] Inserted 124 hold buffers.
   eco: 419 nets changed by repair
   eco: detailed route took 321 s, 0 violations
   eco: antenna round 1 took 455 s, 0 violations
   eco: antenna round 2 took 661 s, 0 violations
   eco: 0 routing violations, 3 antenna violations
   (second round, on the first round's extracted routes)
   eco before: pix_clk       setup WNS  -0.272 TNS    -0.820 (4)  hold WNS  -0.014 TNS    -0.032 (4)
   eco: 0 clock buffers
   eco: 3 buffers at macro pins
       final |       0 |       4 |        0 |      0 |     1 |    +0.0% |    0.057 |        0.0 |        0.0 |      0 | u_line_store.g_macro\[0\].u_sram.u_macro/A_MEN
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 56 nets changed by repair
   eco: detailed route took 320 s, 0 violations
   eco: antenna round 1 took 245 s, 0 violations
   eco: antenna round 2 took 304 s, 0 violations
   eco: 0 routing violations, 2 antenna violations

Each antenna round clears the gates that the report names, and the reroute of their nets leaves a few others over
the ratio, so the count falls from 111 after the detailed route to 16, then 3 after the first round and 2 after the second (``net14539`` and ``net23770``).

Standard-cell area
------------------

``flow/area_report.tcl`` names each cell's origin from the prefix that its step gives it, and ties and diodes by
their cells. Synthesis gave 834,962 um2 before scan.

.. list-table::
   :header-rows: 1

   * - origin
     - placed
     - after the tree
     - global route
     - finished
   * - synthesized logic and scan flops (10,404 scan flops add about 151,000)
     - 1,001,333
     - 1,001,169
     - 1,006,303
     - 1,006,449
   * - placement repair (6,194 buffers)
     - 52,612
     - 52,621
     - 52,679
     - 52,683
   * - ties (one for each reset-less flop pin)
     - 12,498
     - 12,498
     - 12,498
     - 12,498
   * - port buffers
     - 4,776
     - 4,781
     - 4,783
     - 4,785
   * - setup, slew and load repair
     - 7,089
     - 7,256
     - 10,422
     - 10,710
   * - clock tree
     -
     - 104,020
     - 104,020
     - 104,020
   * - hold buffers
     -
     - 22,239
     - 27,258
     - 29,560
   * - antenna diodes
     -
     -
     - 468
     - 1,856
   * - closure ECO (both rounds: macro-pin and clock-pin buffers)
     -
     -
     -
     - 913
   * - all but fill
     - 1,078,307
     - 1,209,543
     - 1,218,429
     - 1,223,474

From the placed design to the finished one, the clock tree is the largest addition (104,020 um2, 26,000 less than
with ``sg13g2_buf_16`` leaves), then the hold buffers (29,560 um2), which the SRAM's 0.85 to 1.05 ns input hold at
slow needs on the address and data paths. Nothing was removed beyond the clock tree's leaves in this run.

Whole sign-off run
------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on the finished layout (``signoff run ... -j 12 --record``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2355 s
   FAIL  antenna      fail nets: 2 nets break an antenna rule: net14539 on Metal4 at place14538/A (ratio 530.15, at most 200.00), net23770 on Metal3 at fanout23781/A (ratio 276.87, at most 200.00)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.115 ns (at least 0), u_bist.select_pipe[4]_reg/Q to bist_dout[45]_reg/D; 1 of 23721 endpoints miss
   PASS  clocks       22 of 22 items passed, 317 s
   PASS  power        5 of 5 items passed, 486 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=83.641 period_ns=8.51 setup_slack_ns=-0.115 hold_slack_ns=0.067952 ... die_aspect=1.1987
   SIGNOFF FAIL simancas_tvf (not signed off): 24 passed; failed: routing, antenna, lvs, electrical, record; open: slack

Routing, LVS, electrical and record passed every item of their own and failed only on the pending rows of run 12,
which had nothing left to hold; those rows are removed. The real misses are two:

- Setup at one endpoint of the BIST read mux. ``u_bist.select_pipe[4]_reg`` (an ``sg13g2_sdfrbpq_1``) drives 177 fF
  with a 1.11 ns edge, and two ``a22oi_1`` gates drive 130 and 63 fF. The ECO's second round, on its own extraction,
  had put this path at +0.057 ns. On the first ECO layout the flow's extraction read the worst path 0.13 ns worse than
  sign-off (views read-back -0.072 ns against sign-off's +0.057), so the two extractions disagree in both directions
  by more than the ECO's 0.05 ns margin, and the net capacitances of this mux differ most.
- Two nets over the antenna ratio after the ECO's diode rounds, each rerouted by the round before.

The scan shift, the four-state run and both withdrawn-macro checks ran in the same ``make signoff``: all ten chains shifted on the final netlist with no mismatch (lengths 1,102 to 1,103 eight times, 584 and 997), no control output was unknown after reset, and no file or view names the withdrawn macro.

Control fan-out to the cache macros
-----------------------------------

On this layout the worst ``A_MEN`` path no longer starts at ``addr_valid_reg``. The enables are decoded from the warp
address registers (``addr_x0``, ``addr_valid`` and the slot bits, one flop a bit for all eight macros) in the middle
band, and each macro's last gate and buffer stand at its pins. The path carries up to three hold delay cells of
0.7 ns, because the macro needs 0.85 to 1.05 ns of input hold at slow against a clock 0.7 ns early. OpenSTA on the
views' slow parasitics gives ``A_MEN`` slacks of +0.056 ns (cache macro 2) to +1.38 ns (macro 0).

Stage times
-----------

Wall time of each stage of this rebuild, from the ``*.time`` files and the shell's timing of each make:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - synthesis
     - 1
     - 36 s
   * - floorplan, scan insertion, power grid
     - 8
     - under 10 s (not timed apart)
   * - placement, with the congestion estimate
     - 8
     - 233 s
   * - clock tree
     - 10
     - 253 s
   * - global route, repair and antennas
     - 10
     - 335 s
   * - detailed route and one antenna round
     - 12
     - 1,849 s
   * - closure ECO, two rounds with extraction
     - 12
     - 1,519 s and 938 s
   * - finish, GDS and picture
     - 12
     - about 60 s
   * - hand-off views and their read-back
     - 12
     - about 2 minutes
   * - sign-off run (DRC 2,355 s of it)
     - 12
     - about 39 minutes

From an empty build folder to GDS this is about 87 minutes, and the whole ``make signoff`` about 43 minutes more, of which the scan shift and four-state runs take about 2.

