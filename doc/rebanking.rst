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
each macro. Pixel 8\ *w* + *i* lies in bits [8\ *i* + 7:8\ *i*] of word *w*. *R* is 0 for the first visible row after a
pixel reset or BIST.

Why the read is still conflict-free
-----------------------------------

A bilinear fetch needs rows *y0* and *y0* + 1 and columns *x0* and *x0* + 1. The two rows have different slot
parities, and the two columns lie in one word or in two adjacent words of different parity. So the fetch touches at
most four words in four different logical banks, and within each logical bank ``word[1]`` picks one of its two
macros. A fetch therefore reads one macro per logical bank, at most four of the eight, and never two words of one
macro.

Writes and BIST
---------------

Reads win the macros that they access, and a fetch accesses a macro only for a word that the fetch before it did
not read: a word read again comes from the bank's read register, and the warp flags such words in its address
register. Visible beats are paired into 64-bit words in a write buffer of four words, which writes its oldest word
whose macro the fetch does not access, at most one a cycle. The buffer picks that word a cycle ahead from the next
fetch's macros, which the warp gives from the inputs of its address register, so the macro enables see only
registers and the fetch decode. A row becomes readable only when all of its words are in their macros, so a fetch
never waits for a write.

BIST drives each macro's test enable, address and access pins (``A_BIST_EN``, ``A_BIST_ADDR`` and the like), while
its write data and mask share the functional data and mask nets. ``bist_sel`` values 0 to 7 select C0 to C7, the same
numbering as the table above. While ``bist_en`` is high the pixel pipeline is drained and stopped, so functional reads
and writes never meet a BIST access. The BIST read data of each logical bank leaves its pin channel as one 64-bit word.

Latency
-------

The specification's read latency stands: 4 cycles from the warp address register to the interpolator input register,
SRAM read included. The rebank adds a 2:1 bank mux by ``word[1]`` per logical bank in front of the byte select. Both
sit in the stage after the read registers, which hold nothing but the SRAM access. The last stage picks each of the
four pixels from the four banks' bytes by row and word parity, a 4:1 byte mux, and covers the distance to the
interpolator. ``make latency-report`` gives the worst setup slack of each edge on the signed-off layout at the slow
corner (runs 14 and 15, one layout):

.. list-table::
   :header-rows: 1

   * - edge
     - ends at
     - logic
     - endpoints
     - slack (ns)
   * - 1
     - SRAM address and enables (``A_ADDR``, ``A_MEN``, ``A_REN``)
     - read or write select, wire to the macro
     - 88
     - 0.061
   * - 2
     - read register at each macro's ``A_DOUT``
     - the SRAM access alone
     - 512
     - 0.135
   * - 3
     - pixel register, one per logical bank
     - bank mux and byte select
     - 64
     - 3.347
   * - 4
     - interpolator input register
     - 4:1 byte mux by row and word parity
     - 32
     - 6.637

Edges 1 and 2 bind. The macros are clocked about 0.4 ns ahead of the registers at slow. That gives the SRAM access
(6.4 to 6.7 ns at slow) more of the period and takes the same time from the address edge, which holds the block's
worst setup path (``addr_x0[4]_reg`` to a cache macro's ``A_MEN``). ``make unit-cache`` compares the RTL with the reference model's read trace cycle
for cycle (equal over 7,771 cycles), and an assertion in ``tvf_tile_cache`` holds the 4-cycle latency in every bench
run.

Cost
----

Eight macros instead of four double the macro count of the cache and its read buses: 512 read-data bits reach the
bank muxes, against 256 before. Each logical bank's bank mux sits in its own pin channel, so those wires stay short
and only the selected bytes and one BIST word per bank leave the channel. The macros take 1.20 mm2, against 1.06 mm2 for the four withdrawn ones (14% more), because each macro carries its
own periphery. The floorplan places them in two columns of four rows, with each pair of rows facing across a pin
channel that holds the read registers and the bank mux of its logical banks.

The tile cache's control, read registers, bank muxes and pixel select synthesize to 2,715 cells, against 4,000 in the
plan's unit estimate (the plan, section Size). On the sustained workload at typical the eight cache macros draw
5.3 mW of the block's 84.4 mW (sign-off's power check, runs 14 and 15). The withdrawn macro has no view, so its power was
never measured and no comparison is given.
