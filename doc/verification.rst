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
       also alone as ``+test=band_narrow``), where the fused pixels of a frame must leave on consecutive cycles,
       and in ``warp_zoom``, x * 4 and column 103.5 on the last pixel of a word (also alone as ``+test=warp_zoom``)
   * - ``search``, ``sets``, ``warp``, ``fuse_off``
     - the design-review cases of their names (Design review)

Results at commit 6e2d641 (``signoff run --only lock,design,bench,coverage,mutants``): every run passes, with
18.3 s of simulation over the runs together; the runs cover 100% of the RTL's lines and branches, with one branch
excluded: the default of ``tvf_bist_mux``'s full case, which no input reaches because the sequencer state only ever
holds its enumerated codes. Mutants catch 28 of 30 over all modules and 18 of 20 in control logic; one more in each
draw is proved equivalent.

Surviving mutants
-----------------

Four mutants of the default draw survive. None of them changes a port or a register in functional operation, where
``scan_mode`` and ``scan_en`` are 0 and every reset is released through its synchronizer. The tool's proof did not
finish on them, so the table gives the reason for each from the RTL. The last row is a mutant of an earlier draw that
the present draw leaves out; applied to a scratch copy of 6e2d641's RTL, it passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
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
   * - earlier draw's 30
     - the write choice of the tile cache sees macro 7 as free while the fetch reads it (``tvf_tile_cache``)
     - The chosen word then waits until the fetch leaves that macro, and younger words wait behind it. It delays
       writes of the odd-slot words of column 3 only, which frames under 32 columns do not have; the written data
       and the order of rows are unchanged. No fused-rate check of the twelve runs reaches it; it shows only in
       when ``visible_ready`` falls, which the interface document does not fix. This is a weakness of the bench.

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
