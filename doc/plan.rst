Simancas-TVF plan
=================

Simancas-TVF is the visible-thermal edge-fusion block of the thermal camera SoC. It fuses a 1280 x 1024, 60 Hz thermal
stream with visible luma that the visible ISP has already scaled to the thermal field of view. For each thermal pixel
the block warps the visible image by the frame's homography and the current parallax, samples it bilinearly from a
24-row tile cache, band-passes the result and adds it to the thermal pixel under a programmed gain. Edge maps of both
images drive a correlation search over 24 candidate shifts (12 horizontal by 2 vertical), whose frame-end pick sets
the parallax of the next frame.
Throughput is one fused pixel per ``pix_clk`` cycle.

The block is one flat hardened macro, ``simancas_tvf``, on IHP SG13G2, with ten ``RM_IHPSG13_1P_512x64_c2_bm_bist``
SRAMs and about 46,600 standard cells (section Size). The RTL is SystemVerilog, and the flow is Yosys and OpenROAD Tcl driven by make.
Ports and registers are in the interface document. This plan gives how the block works and how its
sizes and margins follow.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup / hold uncertainty (ns)
     - clocks
   * - ``pix_clk``
     - 8.51
     - 0.256 / 0.05
     - pixel pipeline, tile cache, line store, BIST port
   * - ``fab_clk``
     - 6.666
     - 0.200 / 0.05
     - the two pass-through slices
   * - ``cfg_clk``
     - 40.0
     - 1.2 / 0.05
     - register port and register file

Setup uncertainty is 3% of each period. The clocks are mutually asynchronous, and every crossing is a two-flop
synchronizer or data held steady and qualified by one. Timing bounds each crossing with a maximum delay of one
``pix_clk`` period measured without clock latency.

Sign-off uses two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and each clock port
runs at 40 ns with the uncertainties of ``cfg_clk``. Chains never cross a clock domain: eight run on ``pix_clk``, one on
``fab_clk`` and one on ``cfg_clk``, so no lockup latches are needed. In ``scan_mode`` the reset synchronizers pass the
reset pins straight through, so resets are controllable during test.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``tvf_clock_gate``, with ``scan_en`` on the test enable. They gate
the wide register banks that load rarely or in bursts: the frame settings, the search accumulators and the warp's
row-start sums. SRAMs, clock gates and synchronizers are always instantiated through their wrappers
(``tvf_sram_512x64``, ``tvf_clock_gate``, ``tvf_sync``, ``tvf_reset_sync``).

Clock trees
-----------

Each tree is built by ``flow/cts.tcl`` on the placed design in five steps, and every step finds its objects by
query.

1. Every clock gate is placed at the centre of its sinks and cloned where they spread. Its sinks are halved across
   their longer side until each group spans at most 300 um and holds at most 32 registers, and each group gets its
   own gate (119 gates become 354). The tree builder drives a small gated tree's leaves straight from its root
   buffer, so a group of 32 sinks, four leaves of eight, keeps every net within the kit's fanout limit of 8 without a
   split after the builder. A gate next to its sinks also keeps its gated tree short, which the builder would
   otherwise pad everywhere else to match.
2. The SRAM clock pins (``A_CLK``, ``A_BIST_CLK``) are taken off the tree, and the builder balances the registers
   and gates alone. Each SRAM then gets its own ``sg13g2_buf_8`` beside the driver of the nearest ungated net that
   arrives at least 0.8 ns before the SRAM's target, which is 0.7 ns ahead of the registers' mean at slow. Delay
   cells beside the SRAM trim it to the lead.
3. The builder uses ``sg13g2_buf_8`` for the trunk and the gated trees, with repeaters 400 um apart, and
   ``sg13g2_buf_4`` leaves. A leaf of eight flip-flops within 80 um carries about 22 fF of clock pins and 15 fF of
   wire, well inside an ``sg13g2_buf_4``. No dummy loads are added.
4. A load that the builder hung more than 650 um from its driver moves to the nearest net of the same gating domain
   (the same clock gate, or none) whose driver arrives within 0.15 ns of its own driver, stands at most half as far
   and drives fewer than eight pins. The builder had fed two ``fab_clk`` leaves of the southern slice from a branch
   buffer 1.4 mm north, and their registers came 0.5 ns after the clock's mean; seven loads move on this placement.
5. Branches whose registers all arrive more than 0.30 ns (slow, with the derates) before the clock's latest register
   get delay cells at their input, from the root down, as far as their own latest register allows. Every branch's
   gap is read before any delay cell changes, because branches on one net move each other's arrivals.

The global route stage balances the ``pix_clk`` registers once more, on the global route's parasitics, in a 0.30 ns
window centred on the median register. A late branch first sheds a buffer or delay cell that stands within 100 um of
its single load, then takes faster cells at its top, as long as none of its registers falls under the window. Early
branches are lifted as in step 5. Branches that hold an SRAM clock pin keep their cells, so that the SRAM lead of
step 2 stands.

The insertion budget of ``pix_clk`` at slow, without derates, is 3.0 ns on average at the registers with at most
0.44 ns between the earliest and the latest. The clock pin lies on the west edge, 591 um up, and the sinks' centre
lies near the core's centre, so the trunk crosses about 1 mm before it branches. The table gives the budget of a median
register at slow, as run 16 built it, from the global route's estimate without derates.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - arrival at its end (ns)
   * - clock pin to the placement's port buffer, 0.5 mm in
     - 1
     - 0.46
   * - trunk to the sinks' centre and the first H-tree level
     - 2
     - 1.00
   * - the builder's balancing buffers and one lift
     - 6
     - 1.40
   * - three more H-tree levels and the leaf
     - 3
     - 2.44
   * - clock gate
     - 1
     - 2.66
   * - gated tree
     - 2
     - 2.99

Where the fanout limit of 8 forces a level, the gated tree carries it: a gate clone drives one root buffer, which
drives at most eight leaves. The SRAM branches leave the trunk about 1.2 ns in, so they need no lift of the
registers.

Port registers must stay within 0.5 ns of their clock's mean register arrival at every corner, sign-off's window for
these clocks, because every port budget counts from that mean. Step 4 keeps leaves near their drivers for that
reason, and the closure ECO's first round splits any clock wire still over 600 um with a buffer halfway; the later
rounds extract that buffer and repair hold around it.

The register skew of ``pix_clk`` is set less by the tree as built than by how far the estimate that it is balanced
on stands from the extracted layout. The cache banks' read registers sit between the macros, and their clock wires
detour around them: on run 22's routed database a 518 um leaf net carried 0.28 pF of wire. The placement estimate
reads such wires short, so it put the registers 0.19 ns later on average than the extraction, with a standard
deviation of 0.078 ns, and bank 3's read registers up to 0.54 ns early. The global route follows the detours. It put
every register later than the extraction, 0.35 ns on average with a standard deviation of 0.057 ns, which is why
the second balancing runs there.

Pipeline
--------

A thermal pixel is taken only when its row is admitted by band control and the output FIFO has credit for the pixel
that will come out of it. Behind that issue stage nothing stalls, so the cache latency is fixed and every unit is a
plain valid-tagged pipeline.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input
     - ``tvf_input``
     - stream registers, frame tracking and checks, frame sets, issue stage, border rows, frame gap
   * - band control
     - ``tvf_band_ctrl``
     - rolling 24-row band, visible write admission and thermal row admission
   * - warp
     - ``tvf_warp``, ``tvf_recip``
     - incremental homography, reciprocal, parallax add, clamps, warp address register
   * - tile cache
     - ``tvf_tile_cache``
     - eight macros, write buffer, bank addresses, bank mux, pixel select
   * - interpolator
     - ``tvf_interp``
     - bilinear sample of the 2 x 2 neighbourhood
   * - line store
     - ``tvf_line_store``
     - two macros with the row delays and edge-map rows
   * - gradients
     - ``tvf_gradient`` (two)
     - Sobel magnitude to a 4-bit edge value
   * - detail
     - ``tvf_detail``
     - 5 x 3 band-pass of warped luma, gain, sum with the thermal pixel
   * - correlation
     - ``tvf_search``
     - candidate scores, frame-end pick, parallax
   * - output
     - ``tvf_output``
     - fused FIFO and issue credits
   * - registers
     - ``tvf_regs``, ``tvf_cfg_sync``
     - register file, commit and readback handshakes
   * - pass-through
     - ``tvf_passthru``
     - two register slices on the DMA stream
   * - BIST
     - ``tvf_bist_mux``
     - port registers, entry and exit sequencer, read-data mux

The fused output runs one row behind the thermal input and the search two rows behind. After the last thermal pixel
of a frame the input unit issues two border rows by itself. They use no warp or cache access: the row delays replicate
the last row. The first border row completes the last fused row, and the second completes the last search row. Then
``thermal_ready`` stays low until the frame-end pick has set the new parallax. That gap is about two rows plus the
pipeline, 2 x 1280 + 200 cycles at full size, far inside the 647,000 spare cycles of a 60 Hz frame at 117.5 MHz
(8.51 ns x 1,310,720 pixels = 11.2 ms of the 16.7 ms frame).

Frame settings
--------------

A ``COMMIT`` copies the holding registers into a committed set on ``cfg_clk``. A four-phase handshake carries it into
a staging set on ``pix_clk``. The staging set becomes the pending set only when the request falls and the
configuration side has stayed out of reset, as seen through an asynchronously asserted reset synchronizer, for the
whole time since the capture. A reset of ``cfg_clk`` that tears the held data during the capture therefore always
discards it, because the synchronizer's output falls at once while the promotion waits at least two cycles.

The pixel side keeps two active sets, indexed by the parity of the frame number. The first unit to start frame *k*,
the visible input or the thermal input, copies the pending set into set *k* mod 2. The visible input may start frame
*k* only after the thermal side has started frame *k* - 1, so two sets always suffice. Every later unit of frame *k*
uses the same set, which closes the case in which the visible input started a frame under one commit and the warp
under the next.

Arithmetic
----------

Warp
~~~~

``H0``, ``H1``, ``H2`` and ``H3``, ``H4``, ``H5`` are signed Q12.20, and ``H6``, ``H7``, ``H8`` signed Q4.28. The
running sums ``U = H2 + x H0 + y H1``, ``V = H5 + x H3 + y H4`` and ``D = H8 + x H6 + y H7`` are 32-bit and wrap.
They are evaluated with one add per pixel and one per row.

The denominator is clamped into [0.5, 2) (``0x08000000`` to ``0x1FFFFFFF``), which sets ``RECIP_RANGE``. It is then
normalised, by truncation, to a Q1.15 mantissa *m* in [1, 2) with an exponent *e* of 0 or 1. A 64-entry seed table
indexed by ``m[14:9]`` gives ``r0 = round(2^23 / (128 + 2i + 1))``, and two Newton-Raphson steps refine it, each
truncating: ``t = m r``, ``r = (r ((2^32 - t) >> 16)) >> 15``. The reciprocal is ``r2 << e`` in Q2.16. The worst error
over all mantissas is given by the model's self-test.

The coordinates are ``u = ((U >>> 12) * recip + 2^19) >>> 20`` and likewise for *v*, in Q.4 visible pixels. The
rounding matters: the truncating steps give ``recip(1.0) = 65535``, and without it the reset homography would
read every pixel 1/16 of a pixel toward the origin. The parallax is
added in whole pixels, and *u* is clamped to [0, *W* - 1] and *v* to the admitted rows [lo, hi] with
``lo = clamp(t + BAND_LO, 0, H - 1)`` and ``hi = clamp(t + BAND_HI + 1, 0, H - 1)``. The integer parts and the 4-bit
fractions make the warp address register. The neighbour column is ``min(x0 + 1, W - 1)`` and the neighbour row
``min(y0 + 1, hi)``, so a fetch never reaches a word that was not written.

Interpolation
~~~~~~~~~~~~~

``top = a (16 - fx) + b fx``, ``bottom = c (16 - fx) + d fx`` and
``warped = (top (16 - fy) + bottom fy + 128) >> 8``, exact in 8 bits.

Band-pass and gain
~~~~~~~~~~~~~~~~~~

The kernel spans 5 columns and rows *y* - 1, *y*, *y* + 1, and sums to zero:

.. code-block:: text

   -1  -1  -2  -1  -1
   -1  -2  18  -2  -1
   -1  -1  -2  -1  -1

Its response on 8-bit input lies in -4590 to 4590 (14 bits signed). The detail term is ``(GAIN * bp) >>> 8``, so
``GAIN`` = 16 adds one sixteenth of the band-pass. The fused pixel is ``clamp(thermal + detail, 0, 255)``. Borders
replicate the edge pixel in both directions.

Edges
~~~~~

Both gradient units compute the Sobel pair on a 3 x 3 window with replicated borders, and the edge value is
``min(15, (|gx| + |gy|) >> 4)``.

Search
~~~~~~

Each candidate (*dx*, *dy*) scores ``sum E_T(x, y) E_V(x + dx, y + dy)`` over the frame, where both rows and columns
lie inside the image. *dx* runs from ``-SEARCH_WIDTH/2`` to ``SEARCH_WIDTH/2 - 1``. Even frames score *dy* in {0, +1}
and odd frames *dy* in {-1, 0}, so a registered scene always has a zero vertical candidate. Frames are numbered from 0
at the pixel reset, and every frame whose first pixel is issued takes a number, one that BIST abandons too. The
search holds the current edge row *c* and the delayed row *d* = *c* - 1 of each image. *dy* = 0 pairs V(*d*) with
T(*d*), *dy* = +1 pairs V(*c*) with T(*d*), and *dy* = -1 pairs V(*d*) with T(*c*), so both vertical directions are
formed. The largest score is 225 x 1280 x 1024 = 294,912,000, inside the 29-bit accumulator.

At frame end, with *S0* the score of (0, 0) and *best* the largest score, the parallax moves only when
``best > S0 + SEARCH_MARGIN``. It then moves by the first candidate in order (*dy*, then *dx*, ascending) that scores
*best*, clamped to ``PARALLAX_LIMIT``. Ties and a featureless frame leave it where it is. Visible coordinates are
``H(x, y) + parallax``, so a match at (*x* + *dx*, *y* + *dy*) adds (*dx*, *dy*).

Tile cache and the rebank
-------------------------

The band holds 24 rows of up to 1280 pixels, eight pixels to a 64-bit word: 24 x 160 = 3,840 words of the 4,096 in
eight 512 x 64 macros. Rows go to slots by their running row number modulo 24. Logical bank
``{slot[0], word[0]}`` is the 2 x 2 interleave of the original plan, and each logical bank is now two macros selected
by ``word[1]``. A bilinear footprint touches at most two rows and two adjacent words, which always lie in four
different logical banks, so a fetch never conflicts with itself. The macro address is
``(slot >> 1) * 40 + (word >> 2)``, which uses 480 of 512 words.

.. list-table:: Read path, from the warp address register to the interpolator input
   :header-rows: 1

   * - edge
     - register
     - logic before it
   * - 0
     - warp address register
     - end of the warp pipeline
   * - 1
     - SRAM address latch
     - per-macro read or write select, wire to the macro
   * - 2
     - read register at each macro's ``A_DOUT``
     - the SRAM access alone (6.4 to 6.7 ns at the slow corner)
   * - 3
     - pixel register, one per logical bank
     - bank mux (2:1 by ``word[1]``) and the byte select of the pixels that this bank gives to the fetch
   * - 4
     - interpolator input register
     - a 4:1 byte mux per pixel by row and word parity. This stage also absorbs the distance to the interpolator

Each logical bank's read registers, bank mux and pixel register form one unit (``tvf_cache_bank``), which the
placer keeps in that bank's half of a pin channel. Only the two bytes that the bank gives to a fetch and one 64-bit
word for the BIST read leave it, 80 nets against 128 read-register bits before the restructuring that the first
placement called for (runs, run 3).

A fetch accesses a macro only for a word that the fetch just before it did not read. The warp flags, in its address
register, each of the four words whose row and word column were both among the previous fetch's. If the previous
fetch was served (no BIST and no flush in that cycle), the tile cache leaves the macro of a flagged word idle, and
the bank takes the word from that macro's read register, which loads only on an access. Each bank steers its mux by
the macro that the fetch uses, accessed or held. A warp that compresses x or drives a coordinate into its clamp keeps
the fetch on the same words for many cycles, and those macros stay free for writes meanwhile.

Reads win the macros that they access. Visible beats are paired into words in a write buffer of four words. In each
cycle the buffer picks the word that it will write in the next cycle: the oldest one whose macro the next fetch will
not access. The warp shows the tile cache that fetch's four macros and reuse flags a cycle ahead, from the inputs of
its address register, so the pick is exact and the macro enables see only registers and the fetch decode. Each
entry carries its macro address, formed when the word enters the buffer. The words behind a blocked one go first,
and the buffer writes up to one word per cycle against one arriving every two. A row's last word that is written
ahead of older words hands its last-word flag to the next older one, so a row becomes readable only when every word
of it is in its macro. A word also waits until band control lets its row be written (Band admission). So the
latency is 4 cycles in every case, and an assertion in the RTL holds it. Other assertions hold that no slot is read
once the next row has begun to overwrite it, that no macro is written while it is read, and that a fetch that skips
an access finds its word in the read register.

Band admission
~~~~~~~~~~~~~~

Band control counts visible rows with a running row number *R* that does not restart at a frame boundary. Frame *k*
starts at running row *B(k)*. Thermal row *t* is admitted when running rows up to ``B(k) + hi(t)`` are complete.
Visible row *R* may be written once ``R - 24`` is older than the oldest row still needed,
``B(k) + lo(t_old)``, where *t_old* is the oldest thermal row in flight or waiting. The visible input may take row
*R* one row earlier: its words wait in the cache's write buffer until band control's write limit lets them in.

Row *t* + 1 can start without a stall only if row ``t + BAND_HI + 2`` can be written while row *t* is still in
flight, that is ``t + BAND_HI + 2 - 24 < t + BAND_LO``. That gives ``BAND_HI - BAND_LO <= 21``, the legal range of the
``BAND`` register. The same bound lets the first ``BAND_HI + 2`` rows of frame *k* + 1 be written while the last rows
of frame *k* are read, so back-to-back frames neither stall nor deadlock. Clamping both targets into the frame keeps a
negative ``BAND_HI`` from admitting row 0 before any visible row exists.

The bound counts rows, not cycles. At ``BAND_HI - BAND_LO = 21``, row ``t + BAND_HI + 2`` may be written only once
row *t* - 1 is released, and it must count for admission when row *t* + 1 is due, one row time later. A row is released
``WARP_LATENCY`` - 3 cycles after its last issue. Three band control registers and the write pick then let the first
word of the reused slot in no earlier than the cycle of that slot's last fetch, the fetch coming ``WARP_LATENCY`` + 1
cycles after the issue, and only into a macro that the fetch does not access. Since the visible input took the row a
row ahead, its words are already in the buffer. The write pick raises ``row_written`` when it chooses a row's last
word, a cycle before the word goes in, and band control admits on that choice as well (``row_closing``). A thermal row
can therefore issue in the cycle in which the last word of the row that it needs is written, and its first fetch still
comes ``WARP_LATENCY`` + 1 cycles later. The words of the reused slot so have *W* - 12 cycles, four at 16 columns and
twelve at 24.

A fetch accesses a macro only when it moves to a new row or word column, so a word finds its macro free within those
cycles unless the fetches read a new row of its bank in every one of them. Two kinds of warp can do that. A running
sum that wraps within a row sends consecutive pixels alternately inside the band and to its edge, and the macro then
alternates between two words for as long as the fetch stays in one word column, at any width. At 16 columns under
the widest band, a warp that moves the fetch by about 1.2 to 1.4 rows per pixel can read a new row of the bank in each
of the four cycles around a row change. The next row then waits for the write, and the fused output loses those cycles
(Simancas-TVF verification, Known miss).

Line store
~~~~~~~~~~

L0 holds two warped-luma row delays and the visible edge-map row, and L1 two thermal row delays and the thermal
edge-map row, each at addresses 0 to 159, 160 to 319 and 320 to 399 (800 of 1,024 words). In every 16 pixels each
delay reads and writes two words and the edge row reads and writes one, so each macro is busy on 10 of 16 cycles.

Floorplan
---------

Each macro is 784.48 x 191.34 um with its signal pins on Metal2 along one long edge and its supply pins on Metal4.
The core is 1934.88 x 2320.92 um (4,031 sites by 614 rows), the size at which the frozen netlist's standard cells
and macros filled 52% of it with height / width = 1.2; the outline and pins stay fixed, so a later netlist raises
the utilization (52.2% with the netlist of commit a3b2166), and the floorplan stage stops past 55%. The macros alone
are 1.50 mm2.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north half, two columns flush with the west and east core edges
     - the eight cache macros in four rows. Rows 1 and 2 face each other across one 130 um pin channel, rows 3 and 4
       across another, so each channel holds the read registers and bank mux of one logical bank per column
   * - centre corridor between the columns, full height
     - the DMA bus and both slices, free of macros. Cache address and read-data routes
   * - middle band, full width
     - input, band control and warp toward the west edge, pixel select and interpolator below the corridor, line-store
       logic, gradients, detail, search and output toward the east edge
   * - south edge, both columns
     - L0 and L1, pins facing up into the band

A pin channel carries about 64 write-data, 64 mask, 64 read-data and 40 address and control nets along its length.
With horizontal routing on Metal3 and Metal5 at a 0.42 um pitch, a 110 um channel offers 2 x 262 = 524 tracks, about
twice the nets. The BIST data and mask share the functional nets, so they add no tracks. The placed design still
overflowed at the mouths of the lower channel at 110 um, where every net turns from the corridor into the channel,
so the channels are 130 um (2 x 309 tracks) and logic is kept 60 um clear of each mouth (runs 5 and 6). Macros keep
a 40 um halo elsewhere.

A pin channel holds only the logic of its own two macros: every cell on a signal net that reaches no other macro,
the rest of the logical bank whose read registers these are, and the logic driven only from those cells, such as
the bank mux. Any other cell placed there joins logic on both sides of a macro, and its nets can then cross the
macro only on TopMetal1. Global placement holds each channel to the area of its own logic with a quarter to spare,
by a partial blockage, so the pins draw that logic in and leave no room for the rest. Buffers and inverters that
repair puts on a channel's own nets count as its own, and any other cell may make up at most a tenth of the cells in
a channel. ``make check-floorplan`` holds this rule on the placed design.

Power
-----

The grid has Metal1 rails, Metal5 stripes across every macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on
``VDD``), and TopMetal1 stripes over the whole core, which are the block's supply pins. The TopMetal1 stripes are
3.6 um wide at a pitch of 23 routing tracks (75.44 um), with each stripe centred between two tracks. It then covers
both of them and leaves the next track on either side legal, so the global router counts exactly the tracks that the
detailed router can use. Over the macros TopMetal1 is the only upright routing layer. Nothing is drawn on TopMetal2,
which belongs to the chip's grid. Static IR drop is at most 3% on ``VDD`` and on ``VSS``, measured from feed points
where the chip's TopMetal2 straps will cross the TopMetal1 pins.

Release 1.1 draws at most 76.0 mW on the sustained workload at the typical corner, 10% below release 1.0.1's
84.4 mW (``[[goal]]`` on ``power_mw`` in the sign-off configuration). In release 1.0.1 the clock network drew 31.5 mW
of it, and its buffers, repeaters, dummy loads and wires about 25 mW, while the registers' own clock power, 31.4 mW, and
the SRAMs, 11.4 mW, are set by the RTL. The saving therefore comes from the tree (section Clock trees), and
``make power-report`` shows where the power goes by clock-network part, clock and unit.

Timing plan
-----------

The SRAM is slow: clock to ``A_DOUT`` is 6.4 to 6.7 ns at the slow corner, and hold on address and data is 0.85 to
1.05 ns at slow and 0.34 to 0.41 ns at fast. So nothing but a wire lies between ``A_DOUT`` and its read register, and
the macros' ``A_CLK`` and ``A_BIST_CLK`` are clocked about 0.7 ns before the registers that drive them at the slow
corner. This useful skew covers most of the input hold and widens the ``A_DOUT`` window
(8.51 - 0.256 - 6.7 x 1.05 + 0.7 = 1.92 ns before the read register's setup), and it is built by the clock-tree
script.

Flow and sign-off time the cells with the same Liberty, the kit release under ``PDK_ROOT``, and extract with the same
rules and corner scaling. The closure ECO works on extracted parasitics in three rounds, each extracting the one
before. It sizes cells to 0.1 ns of setup margin first, because a resized cell keeps its extracted wires, and only
then buffers, to 0.05 ns, on wires that are estimated until the next round extracts them. Hold is repaired to 0.05 ns
over the derated check, to leave room for the routes of the delay cells that the repair adds. SRAM pins are buffered
past 90% of their limits (64 fF at ``A_DOUT``, 0.5952 ns at the inputs), because routing other nets again and antenna
diodes add a few femtofarads later. A standard cell whose extracted load is over 90% of its capacitance limit is
replaced by the next drive strength of the same cell, since repair judges its long scan or broadcast wire on the
placement estimate and leaves it.

Size
----

``SEARCH_WIDTH`` (12 to 24, even) sets the search's size and so the block's. The first synthesis of the full RTL,
at ``SEARCH_WIDTH`` = 16 (32 candidates), gave 47,848 logic cells (without buffers and ties), with 10,684
flip-flops making 61% of the standard-cell area. The search alone costs about 1,340 cells plus 234 per candidate,
so no width in the allowed range reaches the planned 31,000. ``SEARCH_WIDTH`` = 12 comes nearest and is the chosen
value: 46,573 logic cells, 10,366 flip-flops and 0.834 mm2 of standard cells before scan (``make synth``, commit
recorded in the runs table). The horizontal search range is then -6 to +5 pixels a frame. The per-bank read path
and the port counter changes that placement called for bring the count to 46,175 (runs table, run 5).

.. list-table:: Cells by unit, each synthesized alone at the slow corner with scan flops
   :header-rows: 1

   * - unit
     - planned
     - measured
   * - search (24 candidates)
     - 7,000
     - 6,948
   * - line store, gradients, detail, output
     - 5,500
     - 7,261
   * - input and band control
     - 2,500
     - 3,628
   * - tile cache control, read registers, bank mux, pixel select
     - 4,000
     - 2,715
   * - interpolator
     - (in line store)
     - 848

The excess over the plan lies mostly in flip-flops: four copies of the 410-bit frame settings on the pixel side
(staging, pending and the two active sets), the row-delay assembly registers of the line store, and the pipelined
warp. Each copy is needed by a rule of the interface (a frame never mixes two sets, a torn capture is never
applied), so the size was accepted rather than cut by dropping function. The locked size limit is 62,000 cells.

RTL freeze
----------

The RTL was frozen at commit ada2961, where the bench passed its 12 runs with 100% of lines and branches covered
(one excluded default) and 26 of 30 mutants killed. Since then an RTL change needs a reason from a report, a review
finding or a failing test, and this table names each. "Before" is the RTL of release 1.1 (ae15abf), "after" commit
a3b2166, except in the last three rows. The first of them has before a3b2166 and after c34a6e4, the second before
c34a6e4 and after 87455b2, and the last before 87455b2 and after a00aa2f.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - shown by
   * - The carry-save step, the row compressor and the prefix adder move from ``tvf_warp`` and ``tvf_recip`` into
       the package, sized for the warp's 40-bit words and 12 rows. The reciprocal's 32-bit products leave the upper
       bits unread.
     - review finding: the two modules repeated about 50 lines of adder functions
     - ``tests/equivalence/run.sh`` proves ``tvf_warp``, with the reciprocal inside it, equivalent to its RTL at
       ada2961 (Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct``, 1,954 matched signals). It fails on a
       prefix adder with one wrong propagate term (150 signals unproven).
   * - ``tvf_tile_cache``: the write buffer writes its oldest word whose macro the fetch leaves free, chosen a cycle
       ahead, and a last-word flag that goes ahead of older words passes to the next older one. ``tvf_input``
       retires a row ``WARP_LATENCY`` - 6 cycles after its last issue instead of ``WARP_LATENCY`` + 2, since the
       fetch reads a row at most 13 cycles after its issue and a released slot is written 9 cycles later at the
       earliest; a new assertion holds that no slot is read once its next row has begun to overwrite it
     - failing test: with ``BAND`` -21..0 at 64 x 32 the fused output stopped for 17 cycles before every other row
       from row 21, because words waited at the head of the buffer until the fetch left their macro
     - case ``band_rate`` in the ``band`` run (``BAND`` -21..0 at 64 x 32 and 32 x 32, -20..0 at 16 x 32, -10..11
       at 64 x 40) fails before and passes after. The 16- and 24-column frames are the last row's. The new assertion
       fails on a scratch copy whose retire delay is 1 cycle.
   * - ``tvf_input``: BIST exit clears the taken set and the visible lead and restores the delivered set
     - failing test: after BIST with the visible input a frame ahead, the next frame kept the set latched for the
       abandoned frame, and a new ``FRAME_SIZE`` stopped both streams
     - case ``bist_ahead`` in the ``bist`` run: before, the frame after BIST has the old gain and the second new size
       hangs; after, it passes
   * - ``tvf_input``: a frame takes its set when the thermal port accepts the pixel with ``thermal_sof``, if the
       visible input has not started the frame
     - failing test: a frame that the thermal input started first took the set pending when the visible input started
     - case ``thermal_first`` in the ``commit`` run fails before (the frame uses the later set) and passes after
   * - ``tvf_cfg_sync`` and ``tvf_regs``: each request has a copy that the other side's reset clears asynchronously and
       that feeds only the other side's synchronizer, and a copy that the decisions use, cleared synchronously; the
       readback registers clear synchronously when the pixel side is not alive
     - review finding: ``commit_req``, ``report_req`` and the readback registers were cleared at once by the other
       side's reset and fed decisions on their own clock in the same cycle, so a reset near an edge could lose a
       commit or load part of a set
     - ``make reset-crossings`` on the synthesized netlist: before, 63 findings (``commit_req`` with 451 loads,
       ``report_req`` with 72 and 61 readback register bits); after, the two request copies each feed only their
       synchronizer. The ``resets`` run sweeps pixel resets onto the configuration edges of a commit and of a second
       ``COMMIT``'s wait; it passes before and after, since a zero-delay simulation cannot show the race.
   * - ``tvf_tile_cache``: the latency assertions check only after reset has been released for their whole window
     - failing test: a pixel reset low across exactly one edge fired the latency assertion after its release
     - ``one_edge_pixel_reset`` in the ``resets`` run fails before (assertion) and passes after
   * - ``tvf_band_ctrl``, ``tvf_tile_cache`` and ``tvf_input``: the visible input takes a row one row before it may
       be written, and the write pick holds each word until band control's write limit passes its row; rows release
       ``WARP_LATENCY`` - 3 cycles after their last issue, and admission counts a row from its ``row_written`` pulse
     - failing test: with ``BAND`` -21..0 the fused output was idle for 4 gaps of 9 cycles at 16 x 32 and 8 gaps of 1
       cycle at 24 x 32, because the visible ready, port and pairing registers lay between a release and the next
       admission, which at these widths is shorter than that path
     - case ``band_rate_narrow``, now in the ``band`` run, fails before and passes after; the twelve bench runs pass
       after. A release at ``WARP_LATENCY`` - 4 fires the slot-overwrite assertion in the ``band`` run
   * - ``tvf_warp`` and ``tvf_tile_cache``: the warp flags each word of a fetch that the previous fetch also read, and
       the tile cache leaves that word's macro idle and takes the word from the bank's read register. Each bank steers
       its mux by the macro that the fetch uses. The write pick chooses from the next fetch's macros and flags, which
       the warp gives a cycle ahead, so the write no longer checks the fetch, and buffer entries carry their macro
       address
     - failing test: with ``H0`` = x / 2 and ``BAND`` -21..0 at 16 x 32 the fused output was idle for 7 gaps of 16
       cycles, because a fetch held on one or two word columns for a whole row read those macros in every cycle and
       kept the visible words of that row in the write buffer
     - case ``warp_rate`` in the ``band`` run (x / 2, x / 4, a shear of y / 2 and the single column 100.5, at 16 to
       128 columns under ``BAND`` -21..0 and -8..7) fails before in all seven frames and passes after.
       ``tests/equivalence/run.sh`` proves the warp's other outputs equivalent to ada2961. The write-read assertion
       fires when the unit bench leaves the next fetch unconnected
   * - ``tvf_tile_cache``, ``tvf_band_ctrl`` and ``tvf_input``: ``row_written`` rises from the write pick's choice of
       a row's last word, a cycle before the word goes in, and band control also admits on that choice
       (``row_closing``), so a thermal row is admitted in the cycle of the last write; the pick's row count starts from
       the rows counted so far
     - failing test: at 16 x 32 under bands 21 rows wide, with x / 2 or x / 4 and the warped row moving 0.5 to 1.4 rows
       per pixel, the fused output was idle for 4 gaps of 1 or 2 cycles, because the two words of a reused slot had to
       be written in the two cycles after its release
     - case ``warp_steep`` in the ``band`` run fails before in all ten frames and passes after; ``warp_steep_random``
       passes before and after. In a scratch probe outside the bench, 88 of 1,800 random frames of 16 x 32 (x
       scaled by 0 to 1.2, 0 to 1.6 rows per pixel either way, bands of 21 rows) lose cycles before and 6 after
