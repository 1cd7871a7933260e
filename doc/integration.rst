Simancas-TVF integration notes
==============================

You place ``simancas_tvf`` as one hardened block of 1942.56 x 2328.48 um. These notes give what the chip top must
provide and what it gets. The ports and registers are in the interface document, and the floorplan and clocking in
the plan. Every figure below comes from run 23 (commit c6cb460), the ``make signoff`` of release 1.4, unless another run
is named. Release 1.1 keeps release 1.0.1's outline, pins, macros and power grid, and rebuilds the clock
trees and everything after them.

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
     - ``simancas_tvf_slow.lib``, ``simancas_tvf_typ.lib``, ``simancas_tvf_fast.lib`` with the latest
       clock-to-output times, and ``simancas_tvf_slow_early.lib`` and so on with the earliest, functional mode, each
       corner written in a session of its own
   * - constraints
     - ``simancas_tvf_func.sdc`` and ``simancas_tvf_shift.sdc``, the block's constraints in each mode with the port
       budgets and propagated clocks
   * - pin order
     - ``doc/pin_order.csv``, generated from the database by ``make pin-order``

The views stage fails when the committed pin order differs from the database, when a ``dma_out`` pin on the south
edge is not at the x and order of its ``dma_in`` partner on the north edge, or when a pin lies off its edge. It then
reads each view back: OpenROAD reads the abstract and the six timing models over the kit's LEFs and checks the
abstract's size and ports, and OpenSTA links the netlist to the kit's cells, reads the slow parasitics and fails on
any net left without them. ``make check-withdrawn-views`` searches every view for the withdrawn 1024 x 64 macro.

The pin-order table first landed at commit 742765a, written from run 13's database, and the databases of runs 14, 15,
17 and 18 match it pin for pin. No table was committed with the first full pass (run 10), and the part of the
floorplan script that places the pins has not changed in function since before that run.

Timing models
-------------

Each corner has two Liberty models of the block. ``simancas_tvf_CORNER.lib`` holds the latest clock-to-output times
and ``simancas_tvf_CORNER_early.lib`` the earliest. Read them as the maximum and minimum libraries of one corner
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA), so that setup takes the late times and hold the early
ones. Their setup, hold and clock insertion arcs are the same in both.

The arcs carry the sign-off derates, 5% early and late on cells and nets, and count from the model's pins. An input's
setup arc is its latest data path less the earliest capture clock path, plus the register's setup time. Its hold arc
is the latest capture clock path less the earliest data path, plus the hold time. Clock uncertainty is left to you.
The clock-to-output tables are indexed by the load outside the block and already hold the block's own port wire, so
the output pins have no capacitance of their own. The three resets have no clocked arc, because the block holds them
to a maximum delay from their ports (section Resets), and their recovery arcs are written without derates.

Set your own 5% derates at the top, and none on the model's instance (``set_timing_derate -cell_delay 1.0`` on it),
because its arcs carry the block's derates already.

``make views`` builds the models at each corner in a session of its own. ``write_timing_model`` writes the pins,
arcs and table axes, but it sets the constraints' derates aside while it runs, and its clock-to-output tables leave
the port wire's capacitance out of the load. ``flow/model_arcs.tcl`` therefore measures every arc again from the
sign-off constraints and parasitics, with the ``sg13g2_buf_4`` driver that sign-off puts on each input.
``flow/model_arcs.py`` writes the measured values into the models, less the delay of that driver into each model pin,
which your timer counts itself (``flow/model_drive.tcl`` times it). Measured without derates at slow, the input arcs
and insertion ranges equal ``write_timing_model``'s own values to 0.1 ps, and the stage fails if they differ by more
than 2 ps. In run 15, ``write_timing_model``'s clock-to-output tables read up to 51 ps early at 10 fF, for the port
wire.

Timing models against the block
-------------------------------

``make port-report``, which ``make views`` also runs, times each interface of the finished block with its budgets at
slow, typical and fast. It then times the two models of the corner alone, in a wrapper netlist, with the block's own
constraints: the same clocks and uncertainty, ``sg13g2_buf_4`` drivers, 10 fF loads, and each budget counted from the
reference register's clock arrival, late for setup and early for hold, as sign-off counts it. The views stage fails
where a model reads better than the block by more than 5 ps. The worst slack of each interface at slow, in ns:

.. list-table:: Slow corner, run 23
   :header-rows: 1

   * - interface
     - ports
     - block setup
     - model setup
     - block hold
     - model hold
   * - ``thermal_*`` in
     - 11
     - 0.622
     - 0.622
     - 0.400
     - 0.400
   * - ``visible_*`` in
     - 33
     - 0.334
     - 0.334
     - 0.439
     - 0.439
   * - ``fused_*`` out
     - 11
     - 3.303
     - 3.303
     - 0.508
     - 0.508
   * - ``dma_in_*`` in
     - 145
     - 0.088
     - 0.088
     - 0.291
     - 0.291
   * - ``dma_out_*`` out
     - 145
     - 2.265
     - 2.266
     - 0.415
     - 0.414
   * - ``bist_*`` in
     - 145
     - 0.350
     - 0.350
     - 0.486
     - 0.486
   * - ``bist_*`` out
     - 65
     - 2.504
     - 2.504
     - 0.447
     - 0.447
   * - ``reg_*`` in
     - 42
     - 15.095
     - 15.095
     - 0.358
     - 0.358
   * - ``reg_*`` out
     - 33
     - 21.979
     - 21.979
     - 0.476
     - 0.476

The models agree with the block within 1 ps at every interface, check and corner (``build/reports/ports.txt``), at
run 23 as at runs 15, 17, 18, 19 and 22.

The models of release 1.0 (run 14) read ``pix_clk`` input setup up to 0.37 ns better than the block. One path shows
why, ``thermal_valid`` rising to ``u_input.port_x_last_reg`` at slow. The block's slack is 0.584 ns, and release
1.0's model read 0.910 ns with the budget counted from the mean register arrival, as that release's port report
did. Term by term, in ns of slack:

.. list-table::
   :header-rows: 1

   * - term
     - block
     - release 1.0 model
     - model better by
   * - input reference (clock arrival at ``u_line_store.g_macro[0].delay_2_next[16]_reg``)
     - 3.800, late
     - 3.586, the mean
     - 0.214
   * - data path
     - 3.115, derated late
     - 2.944, undrated, no port driver
     - 0.147 derate, 0.025 driver and slew
   * - capture clock path
     - 3.413, derated early, with the port driver
     - undrated, from the pin, no driver
     - 0.168 derate, -0.227 driver delay (0.160) and its slew
   * - library setup time, CRPR
     - 0.368, 0
     - the same
     - 0
   * - total
     - 0.584
     - 0.910
     - 0.327

The clock path's derate is counted twice in the block, on the reference's launch and on the capture, and the model
had neither (0.382 ns together). The data path's derate adds 0.147 ns, and leaving out the clock port's driver takes
0.227 ns off. On the ``fab_clk`` inputs the same terms cancel within 5 ps, because that clock port's driver takes
0.25 ns into the root buffer.

Clocks
------

``pix_clk``, ``fab_clk`` and ``cfg_clk`` are asynchronous to one another. Your clock tree must balance its own leaves
against the block's insertion delay, which ``make insertion-report`` gives at each corner without OCV derates, from
the clock port to the register and SRAM clock pins:

.. list-table:: Insertion delay (ns), run 23
   :header-rows: 1

   * - clock
     - sinks
     - slow min / mean / max
     - typical min / mean / max
     - fast min / mean / max
   * - ``pix_clk``
     - 8,897 registers
     - 2.449 / 2.702 / 3.163
     - 1.528 / 1.679 / 1.972
     - 1.006 / 1.107 / 1.297
   * - ``pix_clk``
     - 10 SRAMs (20 clock pins)
     - 1.942 / 2.175 / 2.396
     - 1.214 / 1.388 / 1.554
     - 0.803 / 0.940 / 1.068
   * - ``fab_clk``
     - 584 registers
     - 1.319 / 1.371 / 1.549
     - 0.853 / 0.886 / 0.993
     - 0.584 / 0.607 / 0.671
   * - ``cfg_clk``
     - 998 registers
     - 1.020 / 1.187 / 1.259
     - 0.630 / 0.734 / 0.775
     - 0.412 / 0.479 / 0.499

The SRAMs are clocked about 0.5 ns ahead of the registers' mean at slow on purpose, so that each read has more of the
period. Release 1.0.1 (run 15) reached the ``pix_clk`` registers at 3.352 / 3.620 / 3.801 ns at slow, so a top
balanced to release 1.0.1 must take about 0.9 ns out of its ``pix_clk`` path to this block.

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

The mean arrival that the budgets count from, with the block's OCV derates, is 2.795 ns for ``pix_clk``, 1.353 ns
for ``fab_clk`` and 1.179 ns for ``cfg_clk`` at slow, and 1.138, 0.593 and 0.475 ns at fast. The reset ports have no
budget. They are bounded by a maximum delay of 8.5 ns, because they are synchronized inside the block.

Supplies
--------

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, 3.6 um wide on a 75.44 um pitch, ``VSS``
first with its centre at x = 22.96 um and ``VDD`` 36.08 um to its east. TopMetal2 is left free for the chip's grid,
whose straps must cross the stripes and connect to them with vias.

The block's static IR drop was measured from feed points where horizontal TopMetal2 straps cross the stripes. The
straps are assumed to alternate between ``VDD`` and ``VSS`` every 100 um, so each net has a strap every 200 um, the
first ``VDD`` strap 100 um and the first ``VSS`` strap 200 um above the core's bottom edge. With that grid the block
drops 1.14 mV (0.095%) on ``VDD`` and 1.03 mV (0.086%) on ``VSS`` on the sustained workload at typical, which leaves
the rest of the 3% budget per rail to the chip's straps, bumps and package. A strap pitch wider than 200 um gives a
larger drop inside the block.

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
     - 998

``make scan-shift`` shifts a pattern through every chain of the final netlist. In functional operation
``scan_mode`` and ``scan_en`` must be 0.

BIST
----

The BIST port serves all ten macros through ``bist_sel``, on ``pix_clk``. Every ``bist_*`` input is registered at the
port. Raise ``bist_en`` and wait for ``bist_ready``, which takes at most 110 cycles while the block drains its
pipeline and switches the macros to test mode. A request is then taken on every rising edge, and read data appears on
``bist_dout`` three edges after its request. Drop ``bist_en`` to leave. The interface document, section BIST, gives
the edge on which ``bist_ready`` falls. The frame that BIST interrupted is abandoned, and the streams must restart on
a frame boundary.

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
