Run 19: the narrow-band mend laid out from an empty build folder
================================================================

Run 19 lays out the RTL of commit c34a6e4 from an empty build folder, every stage from synthesis on, with
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at that commit: 12 threads in every stage, where run 18 used 8 up
to the global route. The RTL change lets the visible input take a row one row before band control lets it be written,
holds its words in the tile cache's write buffer until the write limit passes the row, releases rows
``WARP_LATENCY`` - 3 cycles after their last issue and counts a row for admission from its ``row_written`` pulse (the
plan, sections Band admission and RTL freeze). The flow scripts, outline, pins, macros and grid are run 18's.

Function
--------

``signoff run ... --only lock,design,bench,coverage,mutants`` at 6e2d641 (the same RTL, with the narrow-band case in
the bench's ``band`` run): every run passes, 100% of lines and branches are covered, and mutants catch 28 of 30 and
18 of 20. The band run with the same testbench fails on the RTL of release 1.2 (4 gaps of 9 cycles at 16 x 32, 8 gaps
of 1 at 24 x 32) and passes on c34a6e4. Scratch copies of c34a6e4's RTL with the release one cycle earlier and one
cycle later fail: the earlier one fires the slot-overwrite assertion in the band run, and the later one leaves 4
gaps of 8 cycles at 16 x 32.

Synthesis, placement, tree and global route
-------------------------------------------

.. code-block:: text

    floorplan: 47096 cells of 843335 um2, 10 macros of 1501024 um2
    floorplan: core 1934.88 x 2320.92 um, utilization 52.2%, height/width 1.200
    place: pix_clk      WNS  -0.018 ns  TNS    -0.045 ns  3 failing endpoints
    cts: pix_clk register spread 0.628 ns before, 0.489 ns after 33 lifts with 24 delay cells
    grt: 0 congested global cells after repair
    grt: pix_clk       setup WNS  -0.051 TNS    -0.126 (4)  hold WNS  -0.177 TNS    -0.539 (8)
    grt: fab_clk       setup WNS   0.128 TNS     0.000 (0)  hold WNS   0.056 TNS     0.000 (0)

The three placement misses are ``visible_valid`` into the visible port register's enable, on ideal clocks; after the
tree ``pix_clk`` read a setup WNS of +0.082 ns. The channels between the cache macros read a mean use of 36% to 46% and no overflow. The misses at the
global route went to the ECO rounds, as in earlier runs.

Route and ECO
-------------

The detailed route took 21 min and its antenna round 18 min at 12 threads, and ended with no routing violation and
15 antenna nets, which the ECO's diode rounds cleared. Extracted, the routed design read a ``pix_clk`` setup WNS of
-0.520 ns on 27 endpoints. The first ECO round split 7 long clock wires, buffered 107 of 158 SRAM pins over or near their
limits, repaired setup and inserted 69 hold buffers (19 min). The second read -0.421 ns on 12 endpoints from the
first round's extraction, all of them cache macros' data inputs, the worst ``A_DIN[52]`` of macros 0 to 3 behind an
``o21ai_1`` that drove 0.18 pF of wire with a 2.7 ns slew. The repair, on its estimate, started from -0.029 ns; it
buffered 5 more pins and inserted 54 hold buffers (13 min). The third round extracted that result, read it as below,
inserted 1 hold buffer and routed clean (12 min):

.. code-block:: text

    eco before: pix_clk       setup WNS   0.122 TNS     0.000 (0)  hold WNS   0.049 TNS     0.000 (0)
    eco before: fab_clk       setup WNS   0.231 TNS     0.000 (0)  hold WNS   0.051 TNS     0.000 (0)

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at c34a6e4 on this build:

.. code-block:: text

    SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: insertion-report failed
    signoff: 10 passed, 1 failed

Every sign-off check passed. Of the make target's own checks, the withdrawn-macro checks, the reset-crossings check,
the latency, port and power reports, the four-state run, the scan shift and the narrow-band bench run passed. The
insertion report failed on the ``pix_clk`` register skew:

.. code-block:: text

    insertion: slow  pix_clk  register   8832   2.537   2.818   3.042
    insertion: slow  pix_clk  mean register insertion 2.818 ns, target at most 3.000 ns: met
    insertion: slow  pix_clk  register skew 0.505 ns, target at most 0.440 ns: MISSED
    latency: 2    SRAM access to read register        512     0.326

.. list-table:: Before and after: release 1.2 (run 18) and run 19
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - synthesized cells
     - 47,378
     - 47,096
   * - die, core
     - 1942.56 x 2328.48 um, 1934.88 x 2320.92 um
     - the same
   * - cells placed, utilization
     - 63,688, 59.8%
     - 63,321, 59.7%
   * - setup WNS, slow
     - +0.143 ns
     - +0.122 ns
   * - hold WNS, fast
     - +0.051 ns
     - +0.050 ns
   * - power on the workload, typical (goal at most 76.0 mW)
     - 74.4 mW, clock network 20.9 mW
     - 72.8 mW, clock network 19.9 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.074% / 0.083%
     - 0.141% / 0.087%
   * - ``pix_clk`` registers at slow, min / mean / max
     - 2.625 / 2.892 / 3.223 ns
     - 2.537 / 2.818 / 3.042 ns
   * - ``pix_clk`` register skew at slow (target 0.44 ns)
     - 0.599 ns, missed
     - 0.505 ns, missed
   * - port skew (sign-off, at most 0.5 ns)
     - 0.260 ns
     - 0.217 ns
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

Both runs started from an empty folder with the same scripts; the differences in cells, power and the tree come from
the RTL change and from the thread count of the stages up to the global route, which were not separated. The register
skew is still the one missed target of the project's own, and ``signoff/pending`` keeps its row with this run's
figure.

Release check
-------------

``signoff run signoff/simancas_tvf.toml --release`` on this build, with the records commit 25ab699 checked out:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS simancas_tvf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC left out the kit's extra rules, as sign-off does at a release of over 10,000 cells.
