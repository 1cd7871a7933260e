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
       readback, a reset pulse with ``scan_mode`` set
   * - ``commit``
     - commits between frames, during a pixel reset, and between the visible and thermal start of one frame
   * - ``bist``
     - entry mid-frame and with the band full, writes and reads of all ten macros, requests with ``bist_men`` low,
       the frame after exit
   * - ``passthru``
     - the DMA stream with backpressure on both sides
   * - ``band``, ``search``, ``sets``, ``warp``, ``fuse_off``
     - the design-review cases of their names (Design review)

Results on the frozen RTL (``signoff run --only lock,design,bench,coverage,mutants`` at commit 91c2adb): every run
passes, mutants catch 26 of 30 over all modules and 17 of 20 in control logic, and
the runs cover 100% of the RTL's lines (1,823) and branches (706). One branch
is excluded: the default of ``tvf_bist_mux``'s full case, which no input reaches because the sequencer state only
ever holds its enumerated codes.

Surviving mutants
-----------------

These survivors change no port in functional operation, but the tool's proof did not finish on them. Each was worked
through by hand.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test sees it
   * - ``report_req`` never reset (``tvf_cfg_sync``)
     - its synchronous clear acts within two pixel edges of a configuration reset, long before that side leaves reset
   * - ``held_status`` never reset (``tvf_cfg_sync``)
     - it is loaded at every report start, before the request rises
   * - clock of the L0 edge-row nibble-2 gate inverted (``tvf_line_store``)
     - the register loads half a cycle early with the same data, and is read only when an edge word completes
   * - flush tokens taken as issued (``tvf_line_store``, two mutants)
     - they touch only delay words of row *H* + 2, which serve as the row above row 0 of the next frame, which
       emits nothing
   * - ``report_frame_count`` capture stuck at 1 (``tvf_regs``)
     - the held count cannot change between capture and update while the pixel side is alive
   * - ``commit_clean`` stuck at 1 (``tvf_cfg_sync``)
     - it is redundant with the configuration side's alive flag, which already blocks promotion

The overall score sits exactly on the bar, so an RTL change that brings a new survivor into the draw fails it.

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
