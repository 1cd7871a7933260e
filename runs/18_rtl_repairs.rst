Run 18: the RTL repairs laid out from an empty build folder
===========================================================

Run 18 lays out the RTL of commit a3b2166, which mends five faults of release 1.1's RTL (the plan, section RTL
freeze), from an empty build folder on a new machine, every stage from synthesis on. Synthesis to the global route
ran with 8 threads and the detailed route, the three ECO rounds, finishing, GDS, views and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` with 12, at 61b2dd8. The flow scripts are release 1.1's but for
the floorplan's core size (below).

First pass: the core grew
-------------------------

The mended RTL synthesizes to 47,388 cells, 1,066 more than release 1.1's netlist (the write buffer's choice, the
request copies and the readback clears). The floorplan script then sized the core from the netlist at 52%:

.. code-block:: text

    floorplan: 47378 cells of 844222 um2, 10 macros of 1501024 um2
    floorplan: core 1938.72 x 2324.70 um, utilization 52.0%, height/width 1.199

The die became 1946.40 x 2332.26 um (4,539,511 um2), over the 4,530,000 um2 limit, and 645 of the 663 pins moved
by a track or more. That pass routed clean (detailed route 31 min, three ECO rounds 43 min), but ``make signoff``
stopped in the views stage, whose pin-order table no longer matched the database, so sign-off itself did not run
on it. Commit 38a575e fixed the core at 4,030 sites by 614 rows, one site narrower than release 1.1's core, and
was stopped in its detailed route when that showed; commit 61b2dd8 fixes it at release 1.1's 4,031 sites by 614 rows
(1934.88 x 2320.92 um), whose pins match ``doc/pin_order.csv`` row for row. With this netlist the core is 52.2% full,
and the stage stops past 55% (seen stopping on a scratch copy whose bound was lowered to 52%). Every stage from the
floorplan on was run again at 61b2dd8.

Placement, tree and global route
--------------------------------

With the fixed core the placement, tree and global route read as in run 17. The tree's lift step left a narrower
spread than in run 17 (0.483 ns there), on the placement estimate that it balances on:

.. code-block:: text

    place: pix_clk      WNS   0.131 ns  TNS     0.000 ns  0 failing endpoints
    place: fab_clk      WNS   0.063 ns  TNS     0.000 ns  0 failing endpoints
    cts: pix_clk register spread 0.664 ns before, 0.403 ns after 45 lifts with 25 delay cells
    grt: 0 congested global cells after repair
    grt: pix_clk       setup WNS   0.069 TNS     0.000 (0)  hold WNS  -0.042 TNS    -0.109 (4)
    grt: fab_clk       setup WNS   0.119 TNS     0.000 (0)  hold WNS   0.050 TNS     0.000 (0)

The four hold misses at the global route are left to the ECO's hold repair on the extraction, as in earlier runs.

Route and ECO
-------------

The detailed route took 26 min at 12 threads and ended with no routing violation and 4 antenna nets, which the
ECO's diode rounds cleared. The first ECO round split 9 long clock wires, buffered 98 of 146 SRAM pins over or near
their limits, inserted 168 hold buffers and routed clean (25 min). The second buffered 10 more pins and inserted 47
hold buffers (13 min), and the third extracted that result and routed clean (12 min), reading before it:

.. code-block:: text

    eco before: pix_clk       setup WNS   0.143 TNS     0.000 (0)  hold WNS   0.050 TNS     0.000 (0)
    eco before: fab_clk       setup WNS   0.154 TNS     0.000 (0)  hold WNS   0.066 TNS     0.000 (0)

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 61b2dd8 on this build:

.. code-block:: text

    SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: insertion-report failed
    signoff: band-rate-narrow failed
    signoff: 9 passed, 2 failed

Every sign-off check passed, crossings with the narrowed reset entry among them. Of the make target's own checks,
the withdrawn-macro checks, the reset-crossings check, the latency, port and power reports, the four-state run and
the scan shift passed. The insertion report failed on the ``pix_clk`` register skew, and the narrow-band bench run
failed as listed (4 gaps of 9 cycles at 16 x 32, 8 gaps of 1 at 24 x 32):

.. code-block:: text

    insertion: slow  pix_clk  register   8819   2.625   2.892   3.223
    insertion: slow  pix_clk  mean register insertion 2.892 ns, target at most 3.000 ns: met
    insertion: slow  pix_clk  register skew 0.599 ns, target at most 0.440 ns: MISSED
    latency: 2    SRAM access to read register        512     0.471

.. list-table:: Before and after: release 1.1 (run 17) and run 18
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - synthesized cells
     - 46,322
     - 47,378
   * - die, core
     - 1942.56 x 2328.48 um, 1934.88 x 2320.92 um
     - the same
   * - cells placed, utilization
     - 62,332, 59.5%
     - 63,688, 59.8%
   * - setup WNS, slow
     - +0.130 ns
     - +0.143 ns
   * - hold WNS, fast
     - +0.050 ns
     - +0.051 ns
   * - power on the workload, typical (goal at most 76.0 mW)
     - 72.5 mW, clock network 19.9 mW
     - 74.4 mW, clock network 20.9 mW
   * - ``pix_clk`` registers at slow, min / mean / max
     - 2.452 / 2.827 / 3.126 ns
     - 2.625 / 2.892 / 3.223 ns
   * - ``pix_clk`` register skew at slow (target 0.44 ns)
     - 0.675 ns, missed
     - 0.599 ns, missed
   * - port skew (sign-off, at most 0.5 ns)
     - 0.288 ns
     - 0.260 ns

Power rose by 1.9 mW with the larger netlist. The register skew is still the one missed target of the project's own,
and ``signoff/pending`` keeps its row with this run's figure. Not done in this run: a ``--release`` sign-off run with
the records commit checked out.
