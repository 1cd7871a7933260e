Simancas-TVF integration notes
==============================

You place ``simancas_tvf`` as one hardened block. These notes give what the chip top must provide and what it gets.
The ports and registers are in the interface document, and the floorplan and clocking in the plan.

Views
-----

``make views`` writes the hand-off views from the routed database into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``simancas_tvf.gds``
   * - abstract
     - ``simancas_tvf.lef``
   * - netlist
     - ``build/final/simancas_tvf.v`` without fill cells, ``build/final/simancas_tvf_physical.v`` with fill cells
       and supply pins
   * - parasitics
     - ``simancas_tvf_slow.spef``, ``simancas_tvf_typ.spef``, ``simancas_tvf_fast.spef``
   * - timing models
     - ``simancas_tvf_slow.lib``, ``simancas_tvf_typ.lib``, ``simancas_tvf_fast.lib``, each written in a session with
       that corner alone
   * - constraints
     - ``simancas_tvf_func.sdc`` and ``simancas_tvf_shift.sdc``, the block's constraints in each mode with the port
       budgets and propagated clocks
   * - pin order
     - ``doc/pin_order.csv``: edge, order on the edge, port, direction, layer, position along the edge, clock domain
       and interface of every port, generated from the database by ``make pin-order``

The views stage fails when the committed pin order differs from the database, when a ``dma_out`` pin on the south
edge is not at the x and order of its ``dma_in`` partner on the north edge, or when a pin lies off its edge. It then
reads each view back: OpenROAD reads the abstract and the three timing models over the kit's LEFs and checks the
abstract's size and ports, and OpenSTA links the netlist to the kit's cells, reads the slow parasitics and reports the
worst setup slack, failing on any net left without parasitics.

No view may name the withdrawn 1024 x 64 macro. ``make check-withdrawn-views`` searches every built view for it.

Supplies
--------

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``. TopMetal2 is left empty for the chip's grid,
whose straps must cross the TopMetal1 stripes and connect to them with vias. The block's static IR drop of at most 3%
per rail is measured from feed points where horizontal TopMetal2 straps cross the stripes. The straps are assumed to
alternate between ``VDD`` and ``VSS`` every 100 um, so each net has a strap every 200 um, the first ``VDD`` strap 100 um
and the first ``VSS`` strap 200 um above the core's bottom edge. A chip grid with a wider pitch gives a larger drop
inside the block. The chip's own strap drop comes on top and belongs to the chip budget.

The TopMetal1 stripes are 3.6 um wide on a 75.44 um pitch, ``VSS`` first with its centre at x = 22.96 um and
``VDD`` 36.08 um to its east. Each stripe is centred between two TopMetal1 routing tracks.

Clocks and resets
-----------------

``pix_clk``, ``fab_clk`` and ``cfg_clk`` are asynchronous to one another, and each reset may be asserted at any time
without the others. Port budgets are measured from the mean clock arrival at the port registers: thermal 3.8 ns in,
visible 4.25 ns in, fused 3.4 ns out, pass-through 3.65 ns in and 3.35 ns out, register port 16 ns each way.

The visible stream has no frame marks. After fusion is enabled, after a pixel reset and after BIST ends, the visible
ISP must start sending at the first beat of a frame. After a pixel reset alone, fusion stays off until software
writes a new ``COMMIT`` with ``FUSE`` set.

Test
----

The block has ten scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``pix_clk``, 8 on ``fab_clk`` and 9
on ``cfg_clk``. Shift runs at 25 MHz with ``scan_mode`` and ``scan_en`` at 1. The BIST port serves all ten macros
through ``bist_sel``. The memory test controller must raise ``bist_en`` and wait for ``bist_ready`` before its first
request.
