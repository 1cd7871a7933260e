Simancas-TVF interface
======================

Simancas-TVF takes a thermal luminance stream and a visible luma stream that the visible ISP has already scaled to the
thermal field of view, and returns one fused luminance stream of the thermal geometry. It also carries the video DMA's
144-bit stream across the block on its own clock, and gives the chip's memory test controller one BIST port to all ten
SRAM macros. This document gives what you see at the ports and registers, with every number that a testbench needs.
The arithmetic of the fused pixel and of the search is in the Simancas-TVF plan, sections Arithmetic and Search.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - ports on it
   * - ``pix_clk``
     - 8.51 ns (117.5 MHz)
     - ``pix_rst_n``
     - ``thermal_*``, ``visible_*``, ``fused_*``, ``bist_*``
   * - ``fab_clk``
     - 6.666 ns (150 MHz)
     - ``fab_rst_n``
     - ``dma_in_*``, ``dma_out_*``
   * - ``cfg_clk``
     - 40 ns (25 MHz)
     - ``cfg_rst_n``
     - ``reg_*``

The three clocks are mutually asynchronous. Each reset is active low, is asserted asynchronously and is released
through a two-stage synchronizer, so the logic of a domain leaves reset on the second rising edge of its clock after the
pin rises. While a domain is in reset, including those two edges, none of its ports accepts or offers a transfer:
``thermal_ready``, ``visible_ready``, ``fused_valid`` and ``bist_ready`` are low for ``pix_clk``, ``reg_ack`` is low for
``cfg_clk``, and ``dma_in_ready`` and ``dma_out_valid`` are low for ``fab_clk``. The first rising edge on which a port
may accept is the third after its reset pin rises.

Ports
-----

Every stream is valid/ready. A word moves on a rising edge where valid and ready are both 1, and the source holds data
and valid until the word moves.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``thermal_data``
     - in
     - 8
     - pix
     - thermal luminance, raster order
   * - ``thermal_valid``, ``thermal_sof``, ``thermal_eol``
     - in
     - 1
     - pix
     - valid, first pixel of a frame, last pixel of a row
   * - ``thermal_ready``
     - out
     - 1
     - pix
     - the block takes the pixel
   * - ``visible_data``
     - in
     - 32
     - pix
     - four visible pixels, the lowest byte first in the row
   * - ``visible_valid``
     - in
     - 1
     - pix
     -
   * - ``visible_ready``
     - out
     - 1
     - pix
     -
   * - ``fused_data``
     - out
     - 8
     - pix
     - fused luminance, raster order
   * - ``fused_valid``, ``fused_sof``, ``fused_eol``
     - out
     - 1
     - pix
     - valid, first pixel of a frame, last pixel of a row
   * - ``fused_ready``
     - in
     - 1
     - pix
     -
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - cfg
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - cfg
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     -
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``reg_ack`` is 1
   * - ``dma_in_data``, ``dma_in_valid``
     - in
     - 144, 1
     - fab
     - DMA stream in, north edge
   * - ``dma_in_ready``
     - out
     - 1
     - fab
     -
   * - ``dma_out_data``, ``dma_out_valid``
     - out
     - 144, 1
     - fab
     - DMA stream out, south edge
   * - ``dma_out_ready``
     - in
     - 1
     - fab
     -
   * - ``bist_en``
     - in
     - 1
     - pix
     - memory test mode request
   * - ``bist_sel``
     - in
     - 4
     - pix
     - macro select
   * - ``bist_addr``
     - in
     - 9
     - pix
     - word address
   * - ``bist_din``, ``bist_bm``
     - in
     - 64
     - pix
     - write data and bit mask (1 writes the bit)
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - pix
     - memory enable, write, read
   * - ``bist_ready``
     - out
     - 1
     - pix
     - the macros are in test mode and take requests
   * - ``bist_dout``
     - out
     - 64
     - pix
     - read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - each chain's clock
     - shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - each chain's clock
     - chains 0 to 7 on ``pix_clk``, 8 on ``fab_clk``, 9 on ``cfg_clk``

In functional operation ``scan_mode`` and ``scan_en`` must be 0.

Register port
-------------

You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them until ``reg_ack`` is 1 for one
cycle. For a read, ``reg_rdata`` is valid in that cycle. For a write it is 0. You may lower ``reg_req`` in the cycle
after the acknowledge, or present the next request there. The port never acknowledges in the cycle right after an
acknowledge. An ordinary access is acknowledged 1 or 2 cycles after ``reg_req`` is first seen. A ``COMMIT`` write
that meets a commit handshake in progress is acknowledged when that handshake ends, which at the rated clocks is at
most 8 cycles after ``reg_req`` is first seen.

``reg_addr`` is a register number. Numbers that the table does not list read 0, and writes to them are acknowledged
and have no effect.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x54564601
     -
   * - 0x01
     - ``CTRL``
     - holding
     - 0
     - [0] ``FUSE``, [1] ``LOAD_PARALLAX``
   * - 0x02
     - ``COMMIT``
     - write. Read gives [0] commit pending
     - 0
     - any value commits
   * - 0x03
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``CLAMP``, [1] ``RECIP_RANGE``, [2] ``THERMAL_FORMAT``, [3] ``BIST_ABORT``
   * - 0x04
     - ``FRAME_SIZE``
     - holding
     - 1280 x 1024
     - [10:3] width / 8, [26:16] height
   * - 0x05
     - ``BAND``
     - holding
     - -8, 7
     - [7:0] ``BAND_LO``, [15:8] ``BAND_HI``, signed rows
   * - 0x06
     - ``GAIN``
     - holding
     - 16
     - [7:0], unsigned, 1/256 steps
   * - 0x07
     - ``SEARCH_MARGIN``
     - holding
     - 1024
     - [28:0]
   * - 0x08 to 0x10
     - ``H0`` to ``H8``
     - holding
     - identity
     - 32-bit two's complement
   * - 0x11
     - ``PARALLAX_INIT``
     - holding
     - 0, 0
     - [7:0] x, [15:8] y, signed pixels
   * - 0x12
     - ``PARALLAX_LIMIT``
     - holding
     - -32, 31, -16, 15
     - [7:0] x min, [15:8] x max, [23:16] y min, [31:24] y max
   * - 0x18
     - ``PARALLAX``
     - read
     - 0
     - [7:0] x, [15:8] y after the last completed frame
   * - 0x19
     - ``BEST_SCORE``
     - read
     - 0
     - [28:0] of the last completed frame
   * - 0x1A
     - ``FRAME_COUNT``
     - read
     - 0
     - [15:0] thermal frames completed since the pixel reset. A frame counts once its search result is applied.
       BIST abandons a frame unless the block has issued the two rows that it adds after the frame's last pixel by
       the edge after the one that samples ``bist_en`` high. Such a frame's search ends during the BIST entry, and
       the frame counts

The identity homography is ``H0 = H4 = 0x00100000``, ``H8 = 0x10000000`` and 0 elsewhere. Holding registers read
back what was written, masked to their fields (bits [2:0] of the width read 0). They act only through ``COMMIT``, which
copies all of them at once into a committed set. The copy is legalised: the width is clamped to 16 to 1280, the height
to 4 to 1024, and ``BAND_HI`` to ``BAND_LO`` to ``BAND_LO + 21``. ``STATUS`` bits are set by the pixel side, reported
after each frame, and stay set until you write 1 to them. ``PARALLAX``, ``BEST_SCORE`` and ``FRAME_COUNT`` are
updated after each frame's search and at each BIST entry, which repeats the last completed frame's values. A pixel reset
clears them on the second ``cfg_clk`` edge after ``pix_rst_n`` is asserted, so a read taken on the third edge or later
returns 0 until the next report.

Commit
~~~~~~

A ``COMMIT`` write copies the holding registers into the committed set on ``cfg_clk`` and marks it pending. A
four-phase handshake then carries the committed set into a pending set on ``pix_clk``, and ``COMMIT`` reads 0 once it
is delivered. Holding registers may be written again as soon as ``COMMIT`` is acknowledged, because the handshake
carries the committed copy, not the holding registers.

The pixel side applies a set per frame. Frame *k* takes the pending set at the moment the first unit starts frame *k*:
the visible input when it accepts the first beat of the frame, or the thermal input when it accepts the first pixel
with ``thermal_sof``, whichever is first. Every unit then uses that set for the whole of frame *k*, so a frame never
mixes two sets. A set that is taken for the first time and has ``LOAD_PARALLAX`` set loads ``PARALLAX_INIT`` into the
running parallax when the frame's first pixel is issued. The first pixel of a fused frame is not issued before the
visible input has accepted the frame's first beat.

If you commit while frames run, the commit is applied from the first frame that starts after the pending set arrived.
To have a known frame take a set, commit before the visible and thermal data of that frame start and wait until
``COMMIT`` reads 0 and 16 further ``pix_clk`` cycles.

Frames and streams
------------------

A thermal frame is the committed width *W* times height *H*. The block counts columns and rows itself.
``thermal_sof`` must be 1 on the first pixel of a frame only, and ``thermal_eol`` on column *W* - 1 only. A missing or
misplaced mark sets ``THERMAL_FORMAT`` and is otherwise ignored, except that a frame starts only at a pixel with
``thermal_sof``. Pixels that arrive before a pixel with ``thermal_sof`` are taken and dropped, and set
``THERMAL_FORMAT`` in the next frame's report, or in that of a BIST entry that comes first.

The visible stream has no marks. Beat *b* of a row carries pixels 4\ *b* to 4\ *b* + 3, pixel 4\ *b* in bits [7:0].
A row is *W* / 4 beats and a frame *H* rows, counted from the first beat that the block accepts after fusion is
enabled, after a pixel reset and after BIST ends. The visible ISP must therefore start on a frame boundary at those
times. The visible side can run at most one frame ahead of the thermal side and up to the capacity of the 24-row band,
and then by up to 12 beats of the next row, which wait in the input registers and the cache's write buffer.

The fused stream has the thermal geometry. ``fused_sof`` marks pixel (0, 0) and ``fused_eol`` the last pixel of every
row. A fused row leaves while the next thermal row enters, so the output runs one row behind the input. The last
two pixels of fused row *y* wait for the first two pixels of thermal row *y* + 2, because the band-pass window
reaches two columns ahead and the row end is replicated when the next row starts. After the
last thermal pixel of a frame the block finishes the last fused row by itself, and ``thermal_ready`` stays low until the
frame's search result has been applied (about two rows and the pipeline, the frame gap). So frame *n* + 1 is always
warped with the parallax that frame *n* chose. The block passes one fused pixel per ``pix_clk`` cycle. With both inputs
always valid and ``fused_ready`` always high, the fused pixels of a frame leave on consecutive cycles, unless its warp
makes the cache fetch read a new visible row in nearly every cycle. A warp whose running sum wraps within a row, such
as ``H3`` = 0x80000000, can do so at any width, and at 16 columns under a band of 21 rows so can one that moves the
warped row by about 1.2 to 1.4 rows per pixel. The next thermal row then waits for the cache to write the visible row
that it needs, and the fused output loses those cycles (Simancas-TVF plan, Band admission).

With ``FUSE`` clear in a frame's set, the fused pixel is the thermal pixel, the visible stream is not taken for that
frame (``visible_ready`` low) and the search scores nothing, so ``PARALLAX`` stays, apart from a ``LOAD_PARALLAX`` of
the frame's set, and ``BEST_SCORE`` reads 0.

The fused output depends on a thermal row only once the visible rows that its warp can reach have arrived: row *t* is
taken when visible rows up to ``clamp(t + BAND_HI + 1, 0, H - 1)`` are in the band. Warped coordinates outside
``[t + BAND_LO, t + BAND_HI + 1]`` or outside the image are clamped to the nearest row or column, and ``CLAMP`` is set.

Pass-through
------------

The DMA stream crosses on ``fab_clk`` through two register slices, each a two-entry buffer with a registered ready.
Words leave in order and unchanged, one per cycle when ``dma_out_ready`` is high. ``dma_in_data`` enters on the north
edge and ``dma_out_data`` leaves on the south edge, bit *i* at the same x position on both.

BIST
----

``bist_sel`` selects one macro: 0 to 7 are the tile-cache macros C0 to C7, 8 and 9 are the line-store macros L0 and
L1, and 10 to 15 select none (``bist_dout`` reads 0). Cache macro C\ *b* holds the rows whose band slot is even
(*b* < 4) or odd (*b* >= 4), and the words whose index modulo 4 is *b* modulo 4.

Every ``bist_*`` input is registered at the port. When ``bist_en`` rises, the block stops both input streams, lets the
pixels already issued finish (they still leave on the fused port), discards buffered visible words, any single
visible beat, partial line-store words and up to two thermal pixels that were taken but not yet issued, keeps every
macro idle for one cycle, switches all macros to test mode,
keeps them idle for one more cycle and raises ``bist_ready``. This takes at most 110 ``pix_clk`` cycles. Neither
input accepts a transfer after the second rising edge after the one that samples ``bist_en`` high. When ``bist_en``
rises, the visible source withdraws a beat that it is offering, the one exception to the hold rule, and restarts with
the first beat of a frame.

The interrupted frame is abandoned. Its fused output is a prefix of the frame, of a length that is free. A frame that
BIST abandons after its first pixel is issued keeps its number and its ``LOAD_PARALLAX``, which is not made again. A
frame whose first pixel BIST discards takes no number and makes no ``LOAD_PARALLAX``, and the next frame takes the
pending set as if that frame had not taken it. ``BIST_ABORT`` is set at every BIST entry, also when no frame is in
progress.

While ``bist_ready`` is 1, a request is taken on every rising edge. ``bist_men`` with ``bist_wen`` writes ``bist_din``
under the bit mask ``bist_bm`` to word ``bist_addr`` of the selected macro, and ``bist_men`` with ``bist_ren`` reads
it. The data read by a request sampled at rising edge *n* is on ``bist_dout`` from edge *n* + 3 until the next read
replaces it.

``bist_ready`` is low from the edge after the one that samples ``bist_en`` low. The macros then return to functional
mode with an idle cycle on each side of the change, and the band, line store and search are cleared. The thermal
input restarts at the next pixel with ``thermal_sof`` and the visible input at its next beat.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what the other domains see
   * - ``pix_rst_n``
     - clears the pixel pipeline, band, line store, search, parallax (0), frame counters and both frame sets. The
       pending set becomes the reset set with ``FUSE`` clear. With ``bist_en`` held high through the reset, BIST is
       entered again after it
     - the register port keeps working. ``PARALLAX``, ``BEST_SCORE`` and ``FRAME_COUNT`` read 0. A ``COMMIT`` is
       recorded and acknowledged at once and is delivered when the pixel side leaves reset
   * - ``cfg_rst_n``
     - clears the holding registers, the committed set, ``STATUS`` and the readback registers
     - the pixel side keeps running on the sets it has. A commit in flight is discarded by the pixel side
   * - ``fab_rst_n``
     - empties both pass-through slices
     - nothing

After a pixel reset, fusion stays off until a new ``COMMIT`` with ``FUSE`` set reaches the pixel side (one recorded
during the reset counts), and the visible ISP must start a frame then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - holding-register write while a commit is carried
     - taken and acknowledged. It belongs to the next commit
   * - ``COMMIT`` while a commit is carried
     - acknowledged when the first ends. The second then runs with the holding registers as they were at its write
   * - ``COMMIT`` while ``pix_clk`` is in reset
     - recorded and acknowledged. A later ``COMMIT`` in the same reset replaces it. Delivered after the reset
   * - reset of either side while a commit is carried
     - the pixel side discards what it captured. The commit stays pending unless ``cfg_rst_n`` cleared it, and runs
       again when both sides are out of reset
   * - ``COMMIT`` between the visible and the thermal start of a frame
     - the frame keeps the set that its first unit took. The new set starts with the next frame
   * - ``bist_en`` mid-frame
     - the frame is abandoned after the issued pixels leave. No hang, because buffered words are discarded
   * - visible word and cache read on one macro
     - the read goes first if it accesses the macro, and the word waits in the write buffer. A read of the word that
       the previous cycle's fetch read leaves the macro to the write
   * - ``STATUS`` write 1 in the cycle a frame report sets the same bit
     - the bit stays set
