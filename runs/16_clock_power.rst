Run 16: clock-network power and a shorter pixel-clock tree, release 1.1
=======================================================================

Run 16 builds a new clock tree on the placement of release 1.0.1 and closes the block with it. The placement and
every stage before it are release 1.0.1's, whose inputs did not change, and their databases were taken from run 15's
build. The clock tree and global route ran at commit 5d4270b with 8 threads, and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran at 1403cf9, which added the ECO's clock-wire split, from the
detailed route on (12 threads).

Where the power went in release 1.0.1
-------------------------------------

``make power-report`` times the finished database at the typical corner on sign-off's extraction and annotates the
activity of sign-off's own workload run by pin name, so its total equals sign-off's to within 0.2 mW (84.24 against
84.43 mW, which adds the macros' model of sign-off's run). It walks each clock from its port and sorts every cell of
the network by what it drives. A clock wire's switching is split between the wire and the pins on it by their
capacitance.

.. list-table:: Run 15 at typical, mW
   :header-rows: 1

   * - part
     - ``pix_clk``
     - ``fab_clk``
     - ``cfg_clk``
   * - root and trunk buffers (640, 27 and 54 cells)
     - 5.90
     - 0.60
     - 0.10
   * - repeaters
     - 1.79
     - 0.09
     - 0.02
   * - leaf buffers (1,644 ``sg13g2_buf_8`` and other cells that drive sinks only)
     - 8.00
     - 0.83
     - 0.15
   * - fanout-split buffers
     - 0.20
     -
     -
   * - delay cells of the SRAM lead
     - 0.20
     -
     -
   * - balancing dummy loads (469 cells)
     - 1.29
     - 0.07
     - 0.01
   * - clock gates
     - 0.28
     -
     - 0.00
   * - clock wires
     - 4.43
     - 0.87
     - 0.08
   * - clock pins, sinks and tree cells
     - 5.82
     - 0.69
     - 0.12
   * - clock network
     - 27.89
     - 3.15
     - 0.48
   * - registers (8,823, 584 and 997)
     - 26.08
     - 4.71
     - 0.63
   * - SRAM macros
     - 11.35
     -
     -

The rest, 9.96 mW, is the logic and its data nets with the repair buffers. The clock network is 31.5 mW in all.
The tree's structure sets the buffers, repeaters, dummy loads and wires, 22.1 mW on ``pix_clk``, and part of the
pin switching through the buffers' input capacitance. The RTL sets the registers' own power, which is nearly all
internal power on the clock pin, the sinks' pin capacitance and the share of registers behind a clock gate. The
``pix_clk`` registers reached their clock pins through 16 to 23 cells, 20.3 on average, and the register branches
carried two delay cells each for the SRAM lead.

.. list-table:: Run 15, ``pix_clk`` by unit at typical, mW
   :header-rows: 1

   * - unit
     - tree cells
     - tree
     - registers
   * - shared trunk
     - 917
     - 11.45
     -
   * - top level (frame settings copies and stream registers)
     - 463
     - 2.86
     - 6.69
   * - ``u_search``
     - 195
     - 3.45
     - 6.04
   * - ``u_warp``
     - 230
     - 2.15
     - 3.96
   * - ``u_line_store``
     - 544
     - 2.43
     - 2.25
   * - ``u_cache``
     - 344
     - 2.51
     - 1.86
   * - ``u_input``
     - 25
     - 0.38
     - 1.71
   * - ``u_detail``
     - 44
     - 0.87
     - 1.14
   * - ``u_cfg_sync``
     - 99
     - 0.26
     - 0.70
   * - ``u_output``
     - 154
     - 0.63
     - 0.56
   * - the other six units
     - 31
     - 0.99
     - 1.19

No unit's registers are clocked without need: the wide banks that load rarely already sit behind the 119 clock
gates, and the bench is locked. So no clock gate was added in the RTL, and the work went into the tree.

Trials
------

Each trial built the tree on run 15's placement in a scratch copy of the clock-tree script, without the timing
repair, and was read with the placement estimate: the insertion report's figures without OCV derates at slow, the
power report on the workload activity, and the tree's fanout misses. The first row repeats release 1.0.1's settings
and reads 3.86 ns and 83.4 mW where the routed block gives 3.62 ns and 84.2 mW, so the estimates run high.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean insertion, all clock pins (ns)
     - register skew (ns)
     - power (mW)
     - clock nets over fanout 8
   * - t0
     - release 1.0.1's tree
     - 3.86
     - 0.41
     - 83.4
     - 0 (after the split)
   * - t3
     - gates cloned per 320 um tile, SRAM pins off the tree and fed early, no delay cells on the register branches
     - 2.81
     - 0.42
     - 85.6
     - 0 (after the split)
   * - t4
     - and ``sg13g2_buf_8`` trunk, repeaters 400 um apart, no dummy loads, no split
     - 2.72
     - 0.53
     - 78.2
     - 40
   * - t7
     - and ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` roots
     - 2.62
     - 0.58
     - 70.2
     - 40
   * - t8
     - ``sg13g2_buf_2`` leaves in place of ``sg13g2_buf_4``
     - 2.59
     - 0.61
     - 68.6
     - 40
   * - t9
     - t7 with a buffer at every branch point of 40 um and more
     - 3.33
     - 0.37
     - 75.8
     - 0
   * - t12
     - t7 with gates cloned per group of at most 32 sinks within 300 um
     - 2.57
     - 0.60
     - 72.3
     - 0
   * - t11
     - t12 with early branches lifted to a 0.36 ns budget
     - 2.68
     - 0.56
     - 72.4
     - 0

Cloning the gates alone (t3 against t0) moved little, since the builder balances every gated tree with the deepest
one. Taking the SRAMs off the tree took 1 ns off every register, because release 1.0.1 made the SRAM lead by delaying
all register branches by 0.7 ns. The smaller buffers then took 15 mW off the tree. The ``sg13g2_buf_2`` leaves saved
another 1.6 mW but widened the skew, and ``sg13g2_buf_4`` was kept. The builder drives a small gated tree's leaves from
its root buffer, 16 or 32 of them, so gates are cloned by count as well as span: a group of 32 sinks makes four
leaves and keeps the root within the fanout limit with no net split afterwards. Branch-point buffers (t9) also keep
the limit and halve the skew, but cost 3.7 mW and 0.7 ns of insertion.

None of these brings the register skew under 0.44 ns. The spread comes from the gated trees, which the builder
balances only coarsely against the ungated one, and from a few branches that its delay buffers overshoot. The lift
step adds delay cells to branches whose registers all arrive early, but a branch that also holds a late register
can't be lifted whole, and the timing repair after the tree moves the arrivals again. A second lift after the setup
repair (tried in the committed script) widened the spread and raised the mean, and was taken out.

The built tree
--------------

The committed script (5d4270b) cloned the 119 clock gates into 354, took the 20 SRAM clock pins off the tree and fed
each SRAM through its own buffer from a net 1.2 to 1.3 ns in, lifted early branches with 50 delay cells, and trimmed
the SRAMs to leads of 0.60 to 0.72 ns with 15 delay cells. Its lines::

    cts: 119 clock gates placed at their sinks, 235 clones added
    cts: 20 macro clock pins taken off the tree
    cts: pix_clk register spread 0.804 ns before, 0.476 ns after 56 lifts with 50 delay cells
    cts: pix_clk       setup WNS   0.035 TNS     0.000 (0)  hold WNS   0.011 TNS     0.000 (0)
    grt: 0 congested global cells
    grt: pix_clk       setup WNS  -0.352 TNS    -0.352 (1)  hold WNS   0.050 TNS     0.000 (0)

Global route had no overflow, and the pin channels' mean use was 34% to 42%. On the global route's database the power
report read 72.1 mW with the placement estimate. At that point the ``fab_clk`` port registers of the southern slice
sat up to 0.5 ns after their clock's mean, because the builder feeds one southern leaf from a branch buffer 1.3 mm
north. The closure ECO (1403cf9) therefore puts a buffer halfway along every clock wire over 600 um ahead of its
repair. The detailed route finished with no violation at 12 threads in 32 min, and the two ECO rounds with none.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran at 1403cf9 on this build. Sign-off failed three checks and
passed every other:

.. code-block:: text

    FAIL  slack        37 of 39 items passed
        fail hold/func/fast_1p32V_m40C: -0.038884 ns (at least 0), u_cache.g_bank[1].u_bank.read_data[95]_reg/Q
             to u_cache.g_bank[1].u_bank.g_macro[1].u_read_gate.enable_reg/SCD; 1 of 23539 endpoints miss
    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cache.g_macro[6].u_sram.u_macro/A_DOUT[0]
             64.79 fF (at most 64)
    FAIL  clocks       21 of 22 items passed
        fail port_skew/func/slow_1p08V_125C/fab_clk: 0.50856 ns (at most 0.5),
             u_passthru.g_stage[1].skid_data[50]_reg/CLK at 1.9, mean 1.391; 9 of 582 port registers over

The hold miss is a scan hop between two registers of one cache bank. Its launch clock passes a buffer that the
second ECO round added to a long clock wire after that round's extraction, so the round's hold repair judged the net
on its estimate. Splitting only in the first round, which the second round then extracts, is the fix, and it is on
main (after 1403cf9) but was not run. The ``fab_clk`` miss is the southern leaf above: the three repeaters that the
ECO added still leave 0.77 ns from the branch buffer to the leaf at slow. A ``fab_clk`` tree that starts its branches
from the slices' own positions, north and south, is the next step there. The SRAM output picked up its last 0.8 fF
after the second round's macro-pin check, and was not looked into further.

.. list-table:: Before and after, release 1.0.1 (run 15) against run 16
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - power on the workload, typical
     - 84.4 mW
     - 72.8 mW
   * - clock network power
     - 31.5 mW
     - 20.1 mW
   * - ``pix_clk`` register insertion at slow, mean (min to max)
     - 3.620 (3.352 to 3.801) ns
     - 2.831 (2.454 to 3.128) ns
   * - ``pix_clk`` register skew at slow
     - 0.449 ns
     - 0.674 ns, missed
   * - setup WNS, slow
     - +0.061 ns
     - +0.121 ns
   * - hold WNS, fast
     - +0.033 ns
     - -0.039 ns, missed
   * - cells placed, utilization
     - 60.7%
     - 62,276, 59.5%

``make insertion-report`` failed on run 15's tree (mean 3.620 and skew 0.449 ns, both missed) and on run 16's
(skew 0.674 ns). The register skew target was missed after three attempts: the stock balancing with cloned gates
(t12, 0.60 ns estimated), branch-point buffers (t9, 0.37 ns estimated but 3.7 mW and 0.7 ns of insertion more), and the
lift of early branches (0.674 ns routed). It is listed in ``signoff/pending``. ``make port-report`` passed at all
three corners, and the power report on the finished run 16 reads 72.5 mW. The integration notes still give run 15's
model and insertion tables.
