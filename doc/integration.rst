Simancas-TVF integration notes
==============================

You place ``simancas_tvf`` as one hardened block of 1942.56 x 2328.48 um. These notes give what the chip top must
provide and what it gets. The ports and registers are in the interface document, and the floorplan and clocking in
the plan. Every figure below comes from run 14 (commit 545cc52), the clean ``make signoff`` that signed the block
off, unless another run is named.

Views
-----

``make views`` writes the hand-off views from the finished database into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/final/simancas_tvf.gds``, the stream that sign-off checked
   * - abstract
     - ``simancas_tvf.lef``
   * - netlist
     - ``build/final/simancas_tvf.v`` without fill cells, ``build/final/simancas_tvf_physical.v`` with fill cells,
       diodes, ties and supply pins
   * - parasitics
     - ``simancas_tvf_slow.spef``, ``simancas_tvf_typ.spef``, ``simancas_tvf_fast.spef``, from the extraction rules and
       corner scaling that sign-off uses
   * - timing models
     - ``simancas_tvf_slow.lib``, ``simancas_tvf_typ.lib``, ``simancas_tvf_fast.lib``, functional mode, each written in
       a session with that corner alone
   * - constraints
     - ``simancas_tvf_func.sdc`` and ``simancas_tvf_shift.sdc``, the block's constraints in each mode with the port
       budgets and propagated clocks
   * - pin order
     - ``doc/pin_order.csv``, generated from the database by ``make pin-order``

The views stage fails when the committed pin order differs from the database, when a ``dma_out`` pin on the south
edge is not at the x and order of its ``dma_in`` partner on the north edge, or when a pin lies off its edge. It then
reads each view back: OpenROAD reads the abstract and the three timing models over the kit's LEFs and checks the
abstract's size and ports, and OpenSTA links the netlist to the kit's cells, reads the slow parasitics and fails on
any net left without them. ``make check-withdrawn-views`` searches every view for the withdrawn 1024 x 64 macro.

The pin-order table first landed at commit 742765a, written from run 13's database, and run 14's database matches it
pin for pin. No table was committed with the first full pass (run 10), and the part of the floorplan script that places the
pins has not changed in function since before that run.

Timing models against the block
-------------------------------

``make port-report`` times each interface of the finished block with its budget, and times the same ports through
the Liberty model with the same budgets and clock reference. The worst slack of each interface, in ns:

.. list-table:: Slow corner (outputs at 10 fF)
   :header-rows: 1

   * - interface
     - ports
     - block setup
     - model setup
     - block hold
     - model hold
   * - ``thermal_*`` in
     - 11
     - 0.584
     - 0.910
     - 0.477
     - 1.142
   * - ``visible_*`` in
     - 33
     - 0.335
     - 0.562
     - 0.463
     - 1.127
   * - ``fused_*`` out
     - 11
     - 3.299
     - 3.583
     - 0.568
     - 0.402
   * - ``dma_in_*`` in
     - 145
     - 0.237
     - 0.241
     - 0.276
     - 0.685
   * - ``dma_out_*`` out
     - 145
     - 2.329
     - 2.650
     - 0.389
     - 0.159
   * - ``bist_*`` in
     - 145
     - 0.461
     - 0.765
     - 0.311
     - 0.962
   * - ``bist_*`` out
     - 65
     - 2.518
     - 2.799
     - 0.499
     - 0.325
   * - ``reg_*`` in
     - 42
     - 14.452
     - 14.804
     - 0.420
     - 0.758

.. list-table:: Fast corner (outputs at 10 fF)
   :header-rows: 1

   * - interface
     - ports
     - block setup
     - model setup
     - block hold
     - model hold
   * - ``thermal_*`` in
     - 11
     - 2.976
     - 3.148
     - 0.086
     - 0.352
   * - ``visible_*`` in
     - 33
     - 2.521
     - 2.653
     - 0.084
     - 0.350
   * - ``fused_*`` out
     - 11
     - 4.318
     - 4.394
     - 0.199
     - 0.160
   * - ``dma_in_*`` in
     - 145
     - 1.787
     - 1.828
     - 0.068
     - 0.212
   * - ``dma_out_*`` out
     - 145
     - 2.830
     - 2.918
     - 0.119
     - 0.065
   * - ``bist_*`` in
     - 145
     - 2.671
     - 2.835
     - 0.078
     - 0.344
   * - ``bist_*`` out
     - 65
     - 3.472
     - 3.548
     - 0.179
     - 0.137

At slow the models read input setup up to 0.35 ns, output setup up to 0.33 ns and input hold up to 0.7 ns better
than the block's own timing on the ``pix_clk`` interfaces, and within 5 ps of it on the ``fab_clk`` inputs. Output
hold reads up to 0.23 ns worse through the model, because each output has one clock-to-output table for both checks.
The cause of the ``pix_clk`` difference was not traced, so do not count on it: keep each interface inside its budget
at the top, which the block's own timing holds.

Clocks
------

``pix_clk``, ``fab_clk`` and ``cfg_clk`` are asynchronous to one another. Your clock tree must balance its own leaves
against the block's insertion delay, which ``make insertion-report`` gives at each corner without OCV derates, from
the clock port to the register and SRAM clock pins:

.. list-table:: Insertion delay (ns)
   :header-rows: 1

   * - clock
     - sinks
     - slow min / mean / max
     - typical min / mean / max
     - fast min / mean / max
   * - ``pix_clk``
     - 8,823 registers
     - 3.352 / 3.620 / 3.801
     - 2.151 / 2.311 / 2.440
     - 1.471 / 1.583 / 1.699
   * - ``pix_clk``
     - 10 SRAMs (20 clock pins)
     - 2.887 / 3.234 / 3.485
     - 1.836 / 2.092 / 2.277
     - 1.262 / 1.460 / 1.605
   * - ``fab_clk``
     - 584 registers
     - 1.308 / 1.379 / 1.654
     - 0.842 / 0.891 / 1.094
     - 0.582 / 0.621 / 0.777
   * - ``cfg_clk``
     - 997 registers
     - 1.103 / 1.257 / 1.314
     - 0.699 / 0.799 / 0.838
     - 0.475 / 0.542 / 0.565

The SRAMs are clocked about 0.4 ns ahead of the registers at slow on purpose, so that each read has more of the
period.

Port budgets
------------

Each budget is counted from the mean clock arrival at the block's registers, not from the clock port. Drive an input
no later than the budget after that mean arrival, and expect an output no later than the budget after it. The
minimum input and output delay is 0 in every case.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input budget (ns)
     - output budget (ns)
   * - ``thermal_*``, ``thermal_ready``
     - ``pix_clk``
     - 3.8
     - 3.8
   * - ``visible_*``, ``visible_ready``
     - ``pix_clk``
     - 4.25
     - 4.25
   * - ``fused_*``, ``fused_ready``
     - ``pix_clk``
     - 3.4
     - 3.4
   * - ``bist_*``
     - ``pix_clk``
     - 4.25
     - 4.25
   * - ``dma_in_data``, ``dma_in_valid``, ``dma_out_ready``
     - ``fab_clk``
     - 3.65
     -
   * - ``dma_in_ready``, ``dma_out_data``, ``dma_out_valid``
     - ``fab_clk``
     -
     - 3.35
   * - ``reg_*``
     - ``cfg_clk``
     - 16.0
     - 16.0

The mean arrival that the budgets count from, with the block's OCV derates, is 3.586 ns for ``pix_clk``, 1.367 ns
for ``fab_clk`` and 1.239 ns for ``cfg_clk`` at slow, and 1.561, 0.612 and 0.532 ns at fast. The reset ports have no
budget. They are bounded by a maximum delay of 8.5 ns, because they are synchronized inside the block.

Supplies
--------

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, 3.6 um wide on a 75.44 um pitch, ``VSS``
first with its centre at x = 22.96 um and ``VDD`` 36.08 um to its east. TopMetal2 is left free for the chip's grid,
whose straps must cross the stripes and connect to them with vias.

The block's static IR drop was measured from feed points where horizontal TopMetal2 straps cross the stripes. The
straps are assumed to alternate between ``VDD`` and ``VSS`` every 100 um, so each net has a strap every 200 um, the
first ``VDD`` strap 100 um and the first ``VSS`` strap 200 um above the core's bottom edge. With that grid the block
drops 1.08 mV (0.090%) on ``VDD`` and 1.06 mV (0.088%) on ``VSS`` on the sustained workload at typical, which leaves the rest of the
3% budget per rail to the chip's straps, bumps and package. A strap pitch wider than 200 um gives a larger drop inside
the block.

Resets
------

Each of ``pix_rst_n``, ``fab_rst_n`` and ``cfg_rst_n`` is active low and may be asserted at any time without the
others. The block synchronizes the release, so a domain leaves reset on the second rising edge of its clock after its
pin rises, and its ports accept a transfer from the third. No order between the three is required. After a pixel
reset alone, fusion stays off until software writes a new ``COMMIT`` with ``FUSE`` set, and the visible ISP must then
start at the first beat of a frame. The visible stream has no frame marks, so the same restart applies after fusion
is enabled and after BIST ends.

Scan
----

The block has ten scan chains from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 25 MHz with ``scan_mode`` and
``scan_en`` at 1, and in ``scan_mode`` the reset pins bypass their synchronizers. Chains never cross a clock domain,
so they need no lockup latch:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops per chain
   * - 0 to 7
     - ``pix_clk``
     - 1,102 to 1,103
   * - 8
     - ``fab_clk``
     - 584
   * - 9
     - ``cfg_clk``
     - 997

``make scan-shift`` shifts a pattern through every chain of the final netlist. In functional operation
``scan_mode`` and ``scan_en`` must be 0.

BIST
----

The BIST port serves all ten macros through ``bist_sel``, on ``pix_clk``. Every ``bist_*`` input is registered at the
port. Raise ``bist_en`` and wait for ``bist_ready``, which takes at most 110 cycles while the block drains its
pipeline and switches the macros to test mode. A request is then taken on every rising edge, and read data appears on
``bist_dout`` three edges after its request. Drop ``bist_en`` to leave, and ``bist_ready`` falls on the next edge.
The frame that BIST interrupted is abandoned, and the streams must restart on a frame boundary.

Pass-through
------------

The DMA stream crosses on ``fab_clk`` through two register slices, each a two-entry buffer with a registered ready,
so a word takes two cycles and the bus runs at one word per cycle. ``dma_in_data`` enters on the north edge and
``dma_out_data`` leaves on the south edge, bit *i* at the same x position on both, so the chip's bus runs straight
through. ``fab_rst_n`` empties both slices and touches nothing else.

Pins and keep-outs
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - north
     - Metal2
     - 148: ``dma_in_*``, ``fab_clk`` and ``fab_rst_n``
   * - south
     - Metal2
     - 146: ``dma_out_*``
   * - west
     - Metal3
     - 125: the thermal and visible streams, the register port, ``pix_clk``, ``cfg_clk`` and their resets
   * - east
     - Metal3
     - 244: the fused stream, BIST and scan

The abstract blocks Metal1 to TopMetal1 over the whole outline, apart from the pins, and leaves TopMetal2 free. Keep
your routing on TopMetal2 over the block, and keep your own cells and wires out of the outline on every lower layer.
