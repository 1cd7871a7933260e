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
     - the design-review band cases (Design review), and bands of 21 rows at widths 64 and 16 with both inputs
       always valid, where the fused pixels of a frame must leave on consecutive cycles
   * - ``search``, ``sets``, ``warp``, ``fuse_off``
     - the design-review cases of their names (Design review)

Results on the frozen RTL (``signoff run --only lock,design,bench,coverage,mutants`` with the bench of commit
99dcef9): every run passes in 12.5 s of wall time together, mutants catch 26 of 30 over all modules and 18 of 20 in
control logic, and the runs cover 100% of the RTL's lines and branches. One branch is excluded: the default of
``tvf_bist_mux``'s full case, which no input reaches because the sequencer state only ever holds its enumerated
codes. The score over all modules sits exactly on the bar, so an RTL change that brings a new survivor into that
draw fails it.

Surviving mutants
-----------------

Six mutants of the default draw survive. None of them changes a port or a register in functional operation, where
``scan_mode`` and ``scan_en`` are 0 and every reset is released through its synchronizer. The tool's proof did not
finish on them, so each was worked through by hand.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test sees it
   * - 6
     - ``report_req`` never reset (``tvf_cfg_sync``)
     - Its synchronous clear acts within two pixel edges of either reset, while the configuration side stays in reset
       for two configuration edges. Only a configuration pulse in ``scan_mode`` that misses every pixel edge keeps
       the request, and the interface document does not say whether a report in flight then survives.
   * - 14
     - clock of the L0 edge-row nibble-2 gate inverted (``tvf_line_store``)
     - The register loads on the falling edge instead of the next rising edge. Its enable and data come from
       registers, so it takes the same value, and the nibble is read only in later cycles. Zero-delay simulation
       cannot tell the two apart.
   * - 29, 102
     - flush tokens taken as issued in the delay read and the byte loads (``tvf_line_store``)
     - They touch only the delay words of the row after the last, which the next frame reads as the row above its row
       0. That row emits nothing, and its words are written again before row 2 reads them.
   * - 30
     - ``held_status`` never reset (``tvf_cfg_sync``)
     - It is loaded at every report start, before the request rises, and a pixel reset clears the request at the same
       time as it would clear the status.
   * - 94
     - ``report_frame_count`` loaded in every cycle, not only at capture (``tvf_cfg_sync``)
     - The held count cannot change between capture and update while the pixel side is alive, and a pixel reset holds
       the readback registers in reset. Only a pixel pulse in ``scan_mode`` shorter than a configuration cycle
       separates the two. There the unmutated design keeps the count from before the reset, against the interface
       document, so no check of that case can pass.

``commit_clean`` stuck at 1 (mutant 106) survived the earlier bench. It is redundant with the pixel side's view of
the configuration reset only while the synchronizer delay outlasts the handshake. The ``resets`` run now sets
``scan_mode`` and sweeps a configuration reset of one pixel cycle across a ``COMMIT``, and a pulse that lands before
the commit is delivered must leave the old set in force, which catches it.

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
