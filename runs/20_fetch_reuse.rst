Runs 20 to 22: fetch reuse and the exact write pick laid out, and capacitance sizing in the closure ECO
====================================================================================================

Run 20 lays out the RTL of commit 87455b2 with ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, every stage from
synthesis on at 12 threads, as in run 19. The build folder held the kit set-up and the stages of a run of the previous
commit that was stopped in its clock-tree stage, and every stage from synthesis on was redone because its inputs had
changed. The RTL change lets a fetch leave a macro idle when the fetch before it read the same word, and lets the
tile cache pick each write from the next fetch's macros, which the warp gives a cycle ahead (the plan, sections Tile
cache and the rebank, Band admission and RTL freeze). Run 20's sign-off failed the electrical check on two pins. Runs
21 and 22 repeat the closure ECO on run 20's detailed route with the ECO scripts of commits 7339269 and 2bc4290,
which size up such drivers. The flow scripts, outline, pins, macros and grid are otherwise run 19's.

Function
--------

``signoff run ... --only lock,design,bench,coverage,mutants`` at 4c76f4d (the RTL of 87455b2 with cases
``warp_rate`` and ``warp_zoom`` in the bench's ``band`` run): every run passes, 100% of lines and branches are covered,
and mutants catch 27 of 30 and 18 of 20. Case ``warp_rate`` fails on the RTL of release 1.2.1 in all seven frames, with
gaps of 16 to 22 cycles, and passes at 87455b2. The known miss and the one new surviving mutant are in Simancas-TVF
verification, sections Known miss and Surviving mutants.

Synthesis, placement, tree and global route
-------------------------------------------

.. code-block:: text

    floorplan: 48228 cells of 853946 um2, 10 macros of 1501024 um2
    floorplan: core 1934.88 x 2320.92 um, utilization 52.4%, height/width 1.200
    place: pix_clk      WNS   0.122 ns  TNS     0.000 ns  0 failing endpoints
    cts: pix_clk register spread 0.593 ns before, 0.534 ns after 41 lifts with 23 delay cells
    grt: 0 congested global cells after repair
    grt: pix_clk       setup WNS  -0.156 TNS    -0.156 (1)  hold WNS  -0.210 TNS    -1.291 (11)
    grt: fab_clk       setup WNS   0.091 TNS     0.000 (0)  hold WNS   0.049 TNS     0.000 (0)

A trial placement of the previous commit, 59d69ce, read -0.616 ns on ideal clocks, from ``addr_valid`` through the
fetch decode, the write conflict and the write pick's queue to the write address register. At 87455b2 the pick reads
the next fetch's macros from the warp and no longer waits for the write conflict, and each buffer entry carries its
macro address, so placement met timing with +0.122 ns. The one setup miss at the global route was band control's
``th_admit``. The channels between the cache macros read a mean use of 36% to 44% and no overflow.

Route and ECO
-------------

The detailed route took 21 min and its antenna round 16 min, and ended with no routing violation and 8 antenna
nets. Extracted, it read a ``pix_clk`` setup WNS of -0.247 ns on 2 endpoints and a hold WNS of -0.155 ns on 63.

In run 20 the third ECO round read the second round's extraction as met (+0.102 ns setup, +0.043 ns hold at slow),
and its report listed two pins over their capacitance limit. The round left both, because repair judges the nets on
the placement estimate, and sign-off's electrical check failed on them:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 148 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_cache.g_bank[3].u_bank.read_data[105]_reg/Q
            325.9 fF (at most 300), macro_ren_reg/Q 301.2 fF (at most 300)

The first net is the bank's read register feeding its bank mux and, through the scan chain, a register of the
interpolator. The second is the BIST read enable that fans out to the macros and to the scan chain. Every other check
that ran passed, timing, power and routing among them. DRC, LVS and IR drop were stopped unfinished.

In run 21 (7339269) each ECO round replaces a standard cell that the extraction reads over its capacitance limit
with the next drive strength of the same cell, here ``sg13g2_sdfrbpq_1`` (300 fF) by ``sg13g2_sdfrbpq_2`` (600 fF),
which keeps the extracted wire. The first round sized both registers, and the three rounds read:

.. code-block:: text

    eco before: pix_clk       setup WNS  -0.247 TNS    -0.410 (2)  hold WNS  -0.155 TNS    -1.535 (63)
    eco before: pix_clk       setup WNS  -0.194 TNS    -0.972 (8)  hold WNS  -0.021 TNS    -0.068 (7)
    eco before: pix_clk       setup WNS   0.103 TNS     0.000 (0)  hold WNS   0.044 TNS     0.000 (0)

The rounds took 19, 16 and 6 min. Sign-off then failed on one pin that none of the rounds had read over:

.. code-block:: text

    SIGNOFF FAIL simancas_tvf (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place18956/X 300.1 fF (at most 300)

Every other check passed, with setup +0.103 ns at slow, hold +0.050 ns at fast and 69.9 mW on the workload. A fourth
round with the same script, tried on a copy of the build, reported no pin over its limit and changed nothing, while a
scratch session on the same database and extraction read the buffer at 300.06 fF. That difference was not traced. A
step that acts only past the limit has no room for it. In run 22 (2bc4290) each round sizes every standard cell whose load is over 90% of its
limit. Its first round sized six cells, the two registers of run 20 and the buffers ``place17718``, ``place18956``
and ``place19019`` among them:

.. code-block:: text

    eco: place18956 sized from sg13g2_buf_1 to sg13g2_buf_2 (place18956/X within 10% of its capacitance limit or over)
    eco: 6 cells sized up for capacitance
    eco before: pix_clk       setup WNS  -0.284 TNS    -1.458 (9)  hold WNS  -0.021 TNS    -0.067 (7)
    eco before: pix_clk       setup WNS   0.103 TNS     0.000 (0)  hold WNS   0.045 TNS     0.000 (0)

The second and third rounds sized nothing more. The rounds took 17, 12 and 7 min.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 2bc4290 on run 22's build:

.. code-block:: text

    SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: insertion-report failed
    signoff: 9 passed, 1 failed

Every sign-off check passed, the electrical check with the worst capacitance at an SRAM output (57.5 fF of 64). Of
the make target's own checks, the withdrawn-macro checks, the reset-crossings check, the latency, port and power
reports, the four-state run and the scan shift passed. The insertion report failed on the ``pix_clk`` register skew:

.. code-block:: text

    insertion: slow  pix_clk  register   8897   2.581   2.919   3.722
    insertion: slow  pix_clk  mean register insertion 2.919 ns, target at most 3.000 ns: met
    insertion: slow  pix_clk  register skew 1.141 ns, target at most 0.440 ns: MISSED

The late end is bank 3's read registers behind their clock gates (run 21's layout had 248 registers over 3.1 ns),
reached through the lift step's delay cell ``pix_clk_lift_11`` and a leaf buffer, ``clkbuf_leaf_28_pix_clk``, that
drives 0.30 pF at a 0.48 ns slew. The lift step judges the tree on the placement estimate. This was read and not
reopened. ``signoff/pending`` keeps the row with this run's figure.

.. list-table:: Before and after: release 1.2.1 (run 19) and run 22
   :header-rows: 1

   * - figure
     - run 19
     - run 22
   * - synthesized cells
     - 47,096
     - 48,228
   * - standard-cell area finished, utilization
     - 1,179,390 um2, 59.7%
     - 1,197,260 um2, 60.1%
   * - setup WNS, slow
     - +0.122 ns
     - +0.103 ns
   * - hold WNS, fast
     - +0.050 ns
     - +0.049 ns
   * - power on the workload, typical (goal at most 76.0 mW)
     - 72.8 mW, clock network 19.9 mW, SRAM macros 11.5 mW
     - 69.9 mW, clock network 20.6 mW, SRAM macros 7.8 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.141% / 0.087%
     - 0.145% / 0.087%
   * - ``pix_clk`` registers at slow, min / mean / max
     - 2.537 / 2.818 / 3.042 ns
     - 2.581 / 2.919 / 3.722 ns
   * - ``pix_clk`` register skew at slow (target 0.44 ns)
     - 0.505 ns, missed
     - 1.141 ns, missed
   * - port skew (sign-off, at most 0.5 ns)
     - 0.217 ns
     - 0.188 ns
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20

The SRAM macros draw 3.7 mW less on the workload, because the fetch reads a macro only for a new word. The register
skew doubled with the same tree script, from bank 3's read-register gates; the tree was not reworked in this run.
