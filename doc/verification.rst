Simancas-TVF verification
=========================

The top-level testbench, ``tb/simancas_tvf_tb.sv``, was written from the interface document and checks the fused
stream and the readbacks against the reference model's cases in ``tests/cases``. Sign-off runs it on the RTL in
twelve runs (``design.json``), and ``make ci`` runs it with mutants.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - both inputs always valid, ``fused_ready`` high; prints ``FIGURE pixels_per_kcycle``, the power workload
   * - ``stalls`` (two seeds)
     - random gaps on every input and output stream
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after each, resets swept across a commit and a
       readback, pixel resets on the configuration edges of a commit and of a second ``COMMIT``'s wait (at the edge
       and 1 ps before it), configuration reset pulses of one pixel cycle swept across a commit with ``scan_mode``
       set, a pixel reset pulse with ``scan_mode`` set, a pixel reset low across exactly one edge in mid-frame
   * - ``commit``
     - commits between frames, during a pixel reset, and between the visible and thermal start of one frame with
       either input first, also to a set with ``FUSE`` clear
   * - ``bist``
     - entry mid-frame and with the band full, writes and reads of all ten macros, requests with ``bist_men`` low,
       the frame after exit, entry with the visible input a frame ahead and a new set and size after exit
   * - ``passthru``
     - the DMA stream with backpressure on both sides
   * - ``band``
     - the design-review band cases (Design review), and with both inputs always valid ``BAND`` -21..0 at 64 x 32 and
       32 x 32, -20..0 at 16 x 32, -10..11 at 64 x 40, and -21..0 at 16 x 32 and 24 x 32 (``band_rate_narrow``,
       also alone as ``+test=band_narrow``), warps that hold the fetch on one or two word columns, x / 2, x / 4, a
       shear and a constant column at 16 to 128 columns (``warp_rate``, also alone as ``+test=warp_rate``), and x * 4
       and the column 103.5 on the last pixel of a word (``warp_zoom``, also alone as ``+test=warp_zoom``), x / 2 and
       x / 4 with the warped row moving 0.5 to 1.4 rows per pixel at 16 x 32 under bands of 21 rows (``warp_steep``,
       also alone as ``+test=warp_steep``), and random frames of that kind at 16 to 40 columns with up to 3 rows per
       pixel (``warp_steep_random``, also alone as ``+test=warp_steep_random``), where the fused pixels of a frame
       must leave on consecutive cycles
   * - ``search``, ``sets``, ``warp``, ``fuse_off``
     - the design-review cases of their names (Design review)

Results at commit a00aa2f (``signoff run --only lock,design,bench,coverage,mutants``): every run passes, and the
runs cover 100% of the RTL's lines (1,869) and branches (754), with one branch excluded: the default of
``tvf_bist_mux``'s full case, which no input reaches because the sequencer state only ever holds its enumerated codes.
Mutants catch 27 of 30 over all modules and 18 of 20 in control logic, and one more in each draw is proved equivalent.
Case ``warp_steep`` fails the rate check in all ten frames on the RTL before that commit, with 4 gaps of 1 or 2 cycles
each, and its fused values equal the model's there too.

Surviving mutants
-----------------

Five mutants of the default draw survive. Four of them change no port or register in functional operation, where
``scan_mode`` and ``scan_en`` are 0 and every reset is released through its synchronizer. The tool's proof did not
finish on them, so the table gives the reason for each from the RTL. Mutant 3 is a weakness of the bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 3
     - bit 0 of one of the write pick's priority muxes stuck at 1 (``tvf_tile_cache``)
     - The pick then takes the fourth entry where the third is the oldest free one. That matters only when the two
       oldest entries are both blocked and the third is free. A scratch copy of 4c76f4d with a counter on that state
       read 0 cycles in the ``band``, ``workload``, ``stalls``, ``warp_rate`` and ``bist`` runs and in scratch frames
       of zooming, steep and shifted warps, although the buffer held three or more words in up to 30,342 cycles of a
       run, because those words then wait for band control's write limit, which blocks the third as well. No test
       reaches the state.
   * - 7
     - ``held_status`` never reset (``tvf_cfg_sync``)
     - It is loaded at every report start, before the request rises, and a pixel reset clears the request at the same
       time as it would clear the status.
   * - 14
     - clock of the L0 edge-row nibble-2 gate inverted (``tvf_line_store``)
     - The register loads on the falling edge instead of the next rising edge. Its enable and data come from
       registers, so it takes the same value, and the nibble is read only in later cycles. Zero-delay simulation
       cannot tell the two apart.
   * - 94
     - ``report_frame_count`` loaded in every cycle, not only at capture (``tvf_cfg_sync``)
     - The readback registers load the captured count only at the update, and the held count cannot change between
       capture and update while the pixel side is alive. A pixel reset in between clears ``report_clean``, so no
       update follows, and clears the readback registers.
   * - 103
     - flush tokens taken as issued in the byte loads (``tvf_line_store``)
     - They touch only the delay words of the row after the last, which the next frame reads as the row above its row
       0. That row emits nothing, and its words are written again before row 2 reads them.

Known miss
----------

Two kinds of warp still make the fused output lose cycles with both inputs always valid, because the words of a
reused band slot find their macro read in every cycle of the write's window (Simancas-TVF plan, Band admission). The
fused values stay equal to the model's in both. The bench holds no case of either, since its rate check would fail.

A running sum that wraps within a row, as ``H3`` = 0x80000000 does, sends consecutive pixels alternately inside the
band and to its edge. The bank's macro then alternates between two words for as long as the fetch stays in one word
column. A scratch probe outside the bench, with ``H0`` = x / 8 under ``BAND`` -10..11, lost 104 cycles in 7 gaps at
64 x 32, and with x / 32 it lost 520 cycles in 14 gaps at 256 x 32. Of 40 random frames with wrapping
``H3`` at each width, 9 lost cycles at 16 columns, 1 at 24 and none at 32 or 40.

At 16 columns, a warp that scales x down and moves the fetch by about 1.2 to 1.4 rows per pixel under a band whose
``BAND_LO`` is about -18 to -21 can read a new row of the bank in each of the four cycles around a row change. Of
1,800 random frames of 16 x 32 in the same probe (x scaled by 0 to 1.2, 0 to 1.6 rows per pixel either way, bands of
21 rows), 6 lost one cycle before each of 4 rows, for example ``H0`` = 0x000542F3 and ``H3`` = 0xFFED6045 under ``BAND``
-20..1. No frame of 24 to 40 columns lost a cycle without a wrapping sum, neither the probe's 180 frames of 24 x 32
(x scaled by 0 to 1 and 0.5 to 3 rows per pixel either way, under three band positions) nor those of
``warp_steep_random``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - shown failing on
   * - tile-cache read trace, cycle for cycle
     - ``make unit-cache``
     - an expected trace with one byte changed
   * - four-state run, no unknown control output after reset
     - ``make fourstate``
     - a converted netlist with one output register's reset removed
   * - shift through all ten scan chains
     - ``make scan-shift``
     - a netlist with one scan input cut
   * - floorplan and scan targets of the placed design
     - ``make check-floorplan``
     - a database with a macro turned, a pin moved and a chain ending on a synchronizer
   * - withdrawn macro in no file or view
     - ``make check-withdrawn``
     - an RTL copy that instantiates the withdrawn macro
   * - cases equal to the model
     - ``make cases-check``
     - a committed status file edited by hand
   * - registers that the other side's reset clears feed only a handshake synchronizer (functional mode)
     - ``make reset-crossings``
     - the synthesized netlist of release 1.1's RTL (63 findings)
