Tile-cache rebanking
====================

The tile cache was planned on four 1024 x 64 single-port macros, one per logical bank of a 2 x 2 interleave. That
shape is withdrawn in the current SRAM release, and the technology set-up removes it from the memory set, so a view
that names it fails the build. The cache now uses eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros at the same
capacity.

Mapping
-------

A row goes to band slot ``R mod 24`` by its running row number *R*, and a pixel *x* lies in word ``x >> 3``. The
logical bank is still ``{slot[0], word[0]}``, and each logical bank is split into two macros by ``word[1]``:

.. list-table::
   :header-rows: 1

   * - macro
     - slot parity
     - word index modulo 4
   * - C0, C1, C2, C3
     - even
     - 0, 1, 2, 3
   * - C4, C5, C6, C7
     - odd
     - 0, 1, 2, 3

The macro address is ``(slot >> 1) * 40 + (word >> 2)``. Twelve slot pairs of 40 words use 480 of the 512 words of
each macro.

Why the read is still conflict-free
-----------------------------------

A bilinear fetch needs rows *y0* and *y0* + 1 and columns *x0* and *x0* + 1. The two rows have different slot
parities, and the two columns lie in one word or in two adjacent words of different parity. So the fetch touches at
most four words in four different logical banks, and within each logical bank ``word[1]`` picks one of its two
macros. A fetch therefore reads one macro per logical bank, at most four of the eight, and never two words of one
macro.

Latency
-------

The specification's read latency stands: 4 cycles from the warp address register to the interpolator input register,
SRAM read included. The rebank adds a 2:1 bank mux by ``word[1]`` per logical bank in front of the byte select. Both
sit in the stage after the read registers, which hold nothing but the SRAM access. The last stage picks each of the
four pixels from the four banks' bytes by row and word parity, a 4:1 byte mux, and covers the distance to the
interpolator. The plan (section Tile cache and the rebank) gives the stage table, an assertion in ``tvf_tile_cache``
holds the latency, and the tile-cache unit test compares the RTL with the reference model's read trace cycle for
cycle.

Cost
----

Eight macros instead of four double the macro count of the cache and its read buses: 512 read-data bits reach the
bank muxes, against 256 before. Each logical bank's bank mux sits in its own pin channel, so those wires stay short
and only the selected bytes and one BIST word per bank leave the channel. The macros take 1.20 mm2, against 1.06 mm2 for the four withdrawn ones (14% more), because each macro carries its
own periphery. The floorplan places them in two
columns of four rows, with each pair of rows facing across a pin channel that holds the read registers and the bank
mux of its logical banks.
