Run 23: admission on the row-closing choice and the tree balanced again at the global route
=============================================================================================

Run 23 lays out the RTL of commit a00aa2f with the tree and global-route scripts of commit 6b657a0, merged at
c6cb460, every stage from synthesis on. Synthesis, placement and the tree ran at 8 threads, and the global route,
detailed route, ECO rounds and sign-off at 12, with ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. The RTL change
raises ``row_written`` from the write pick's choice of a row's last word and lets band control admit on that choice,
two cycles sooner than before (the plan, sections Band admission and RTL freeze). The tree stage reads every lift gap
before it changes a delay cell, and the global route stage balances the ``pix_clk`` registers again on the global
route's parasitics (the plan, section Clock trees). The outline, pins, macros and grid are run 19's.

Function
--------

``signoff run ... --only lock,design,bench,coverage,mutants`` at a00aa2f: every run passes, 100% of lines and branches
are covered, and mutants catch 27 of 30 and 18 of 20, with the same survivors as at 4c76f4d. Case ``warp_steep`` fails
the rate check in all ten frames on the RTL of release 1.3 and passes at a00aa2f. A scratch probe outside the bench
ran 1,800 random frames of 16 x 32 (x scaled by 0 to 1.2, 0 to 1.6 rows per pixel either way, bands of 21 rows) on
both: 88 lost cycles on release 1.3's RTL and 6 at a00aa2f, each of those 6 one cycle before four rows. The probe's
wrapping and steep frames that still lose cycles are in Simancas-TVF verification, Known miss.

Synthesis, placement, tree and global route
-------------------------------------------

.. code-block:: text

    floorplan: 48113 cells of 853737 um2, 10 macros of 1501024 um2
    floorplan: core 1934.88 x 2320.92 um, utilization 52.4%, height/width 1.200
    place: pix_clk      WNS  -0.086 ns  TNS    -0.483 ns  10 failing endpoints
    cts: pix_clk register spread 0.591 ns before, 0.344 ns after 42 lifts with 28 delay cells
    cts: pix_clk       setup WNS   0.085 TNS     0.000 (0)  hold WNS   0.002 TNS     0.000 (0)
    grt: pix_clk register spread 0.978 ns before, 0.414 ns after 0 delay cells shed, 18 cells made faster, 44 lifts with 17 delay cells
    grt: 0 congested global cells after repair
    grt: pix_clk       setup WNS   0.087 TNS     0.000 (0)  hold WNS   0.018 TNS     0.000 (0)
    grt: fab_clk       setup WNS   0.126 TNS     0.000 (0)  hold WNS   0.053 TNS     0.000 (0)

The placement misses, on ideal clocks, are the write pick's path from the warp's row registers through the reuse
flags and the pick to ``write_macro``, 0.25 ns worse than in run 20 with the same logic. The tree's repair met it.
The tree stage's spread is on the placement estimate, with the derates. The global route read the same registers
over 0.978 ns on its own parasitics, and its balancing brought them to 0.414 ns. The channels between the cache
macros read a mean use of 35% to 46% and no overflow.

Route and ECO
-------------

The detailed route took 19 min and its antenna round 4.5 min, and ended with no routing violation and 11 antenna
nets, which the first ECO round's diodes cleared. The three ECO rounds read, from the extraction before each:

.. code-block:: text

    eco before: pix_clk       setup WNS  -1.036 TNS    -3.044 (10)  hold WNS  -0.069 TNS    -0.863 (40)
    eco before: pix_clk       setup WNS  -0.155 TNS    -0.597 (4)  hold WNS  -0.003 TNS    -0.010 (4)
    eco before: pix_clk       setup WNS   0.112 TNS     0.000 (0)  hold WNS   0.048 TNS     0.000 (0)

The first round split 8 long clock wires, buffered a gated clock leaf and 173 SRAM pins over or near their limits,
sized 7 cells up for capacitance and inserted 72 hold buffers (18 min). The second read four cache macros'
``A_DIN[41]`` at -0.155 ns and inserted 77 hold buffers (9 min), and the third 1 (9 min). The flow's own bound on
``scan_en`` and ``scan_mode`` (8.5 ns, timed only in the flow, since sign-off's modes hold both by case analysis)
read -0.309 ns on 23 line-store clock-gate test enables after the first round, at the end of a chain of about 20
repair buffers. Sign-off does not time it, and it was left.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at c6cb460 on this build:

.. code-block:: text

    SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: insertion-report failed
    signoff: 9 passed, 1 failed

Setup reads +0.088 ns at slow (a ``fab_clk`` input), hold +0.052 ns at fast, +0.092 ns at typical and +0.149 ns
at slow. The worst capacitance is an SRAM output at 56.8 fF of 64, and the worst slew an SRAM mask input at 0.526 ns
of 0.595. Of the make target's own checks, the withdrawn-macro checks, the reset-crossings check, the latency, port
and power reports, the four-state run and the scan shift passed. The insertion report failed on the ``pix_clk``
register skew:

.. code-block:: text

    insertion: slow  pix_clk  register   8897   2.449   2.702   3.163
    insertion: slow  pix_clk  mean register insertion 2.702 ns, target at most 3.000 ns: met
    insertion: slow  pix_clk  register skew 0.714 ns, target at most 0.440 ns: MISSED

Between the 1st and 99th percentile the registers span 2.536 to 2.957 ns. The late end is bank 3's read registers
behind the gclk buffers of clock gates ``u_gate_5`` and ``u_gate_6`` (3.10 to 3.16 ns, 107 registers over 2.95 ns),
and the early end eight of bank 2's behind ``u_gate_1`` (2.45 to 2.50 ns). The extraction of the detailed route,
before any ECO round, read 2.400 to 3.046 ns (0.646 ns), so the global route's estimate, on which the balancing ran,
still stands up to 0.3 ns off on these gated branches, and the ECO's clock buffers added 0.07 ns. A detailed route of
the same scripts on run 22's placement, made while the scripts were written, read 0.471 ns before any ECO round.
Trimming the gated branches on the extraction is left open in ``signoff/pending``.

.. list-table:: Before and after: release 1.3 (run 22) and run 23
   :header-rows: 1

   * - figure
     - run 22
     - run 23
   * - synthesized cells
     - 48,228
     - 48,113
   * - standard-cell area finished, utilization
     - 1,197,260 um2, 60.1%
     - 1,191,490 um2, 60.0%
   * - setup WNS, slow
     - +0.103 ns
     - +0.088 ns
   * - hold WNS, fast
     - +0.049 ns
     - +0.052 ns
   * - power on the workload, typical (goal at most 76.0 mW)
     - 69.9 mW, clock network 20.6 mW, SRAM macros 7.8 mW
     - 68.8 mW, clock network 19.6 mW, SRAM macros 7.8 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.145% / 0.087%
     - 0.095% / 0.086%
   * - ``pix_clk`` registers at slow, min / mean / max
     - 2.581 / 2.919 / 3.722 ns
     - 2.449 / 2.702 / 3.163 ns
   * - ``pix_clk`` register skew at slow (target 0.44 ns)
     - 1.141 ns, missed
     - 0.714 ns, missed
   * - SRAM clocks ahead of the register mean, slow
     - 0.50 ns
     - 0.53 ns
   * - port skew (sign-off, at most 0.5 ns)
     - 0.188 ns
     - 0.301 ns
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The register skew fell from 1.141 to 0.714 ns but misses both the 0.44 ns target and release 1.2.1's 0.505 ns. The
``pix_clk`` port registers spread further from their mean (0.301 ns against 0.188), within sign-off's 0.5 ns.
