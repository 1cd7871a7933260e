Simancas-TVF design review
==========================

The plan was reviewed twice against the requirements alone, by working concrete cases through it. Each finding below
was fixed in the plan before the RTL was written, or is marked where no fix was needed. The last column names the
bench run (``+test=NAME`` of the top-level testbench), unit test or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Band rows counted within a frame: with 1024 = 42 x 24 + 16 the next visible frame's rows 0 to 15 overwrite
       the slots of rows 1008 to 1023 while the last thermal rows still read them. A late visible frame lets thermal
       row 0 read the last frame. A negative target admits row 0 before any visible row exists.
     - serious
     - Running row number across frames, slot counter, admission targets clamped into the frame, the waiting thermal
       row counts as in flight, ``BAND_HI - BAND_LO <= 21``.
     - ``band`` (both band cases, visible early and late), ``workload``
   * - The frame-end pick needs the last two rows' edges, and nothing pushed the last fused row out before the next
       frame, so the throughput over a frame could not reach 1000 pixels per 1000 cycles.
     - serious
     - Two border rows issued by the block, ``thermal_ready`` low until the pick is applied, throughput counted from
       a frame's first fused pixel to its last.
     - ``workload`` (``FIGURE pixels_per_kcycle``), ``search`` (frame *n* + 1 warped with frame *n*'s pick)
   * - A half-row vertical bias left no zero vertical candidate, so a registered scene flips every frame and a
       featureless frame walks the parallax to its limit.
     - serious
     - Vertical candidates {0, +1} on even and {-1, 0} on odd frames. The parallax moves only past
       ``SEARCH_MARGIN``.
     - ``search`` (static scene, flat frame, planted shift)
   * - Raising ``bist_en`` only refused new transfers: accesses in flight hit the macros around the ``A_BIST_EN``
       change, and the band then held BIST patterns marked complete.
     - serious
     - BIST sequencer with drain, an idle cycle on each side of the change, ``bist_ready``, and a clear of band and line
       store on exit.
     - ``bist``; RTL assertion on the idle cycles
   * - With ``pix_rst_n`` held low a ``COMMIT`` never finished and the next register write hung the port.
     - serious
     - The pixel reset is seen on ``cfg_clk``. A ``COMMIT`` during it is recorded, acknowledged and delivered after
       the reset.
     - ``commit``, ``resets``
   * - A reset edge inside a handshake changed the held data while the other side copied it, and a mixed set was
       applied at the next frame.
     - serious
     - A reset of either side cancels the handshake and the receiving side discards its capture.
     - ``resets``, ``commit``
   * - The committed set was applied at the thermal frame start, after the visible frame had begun, so a width change
       merged rows and the last fused row used the new gain.
     - serious
     - Every unit of a frame uses the set that the frame's first unit took (see the second review, case 2).
     - ``sets``
   * - The plan added visible frame marks that the required interface lacks.
     - serious
     - No visible marks. Rows and frames are counted in beats against the committed size.
     - every run (the bench drives only data, valid and ready)
   * - A 60 um pin channel had to carry about 296 nets on about 284 tracks.
     - serious
     - Pin channels of at least 110 um, now 130 um with 60 um mouths; BIST data and mask share the functional nets;
       each logical bank's read path stays in its channel.
     - global route with the congestion map (runs 3 to 14). Run 14, the signed-off run, routes with no overflow
       (``doc/images/congestion.png``)
   * - A fetch at the last column read a word that is never written, which gives X in four-state simulation.
     - minor
     - Neighbour indices clamped into the image and the admitted rows.
     - four-state simulation after reset. Unit test of the tile cache at the row and column edges
   * - The chip's TopMetal2 drop adds to the block's own.
     - minor
     - None to the limit. The block keeps 3% from its TopMetal1 pins at modelled strap crossings and the integration
       notes state the strap pitch.
     - sign-off ``ir`` with feed points at the modelled crossings. On run 14's finished layout the drop is 0.090% on
       VDD and 0.088% on VSS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - failing case
     - severity
     - fix
     - covered by
   * - The search paired the delayed visible row with the current thermal row only, so one vertical direction was
       scored twice and the other never.
     - serious
     - *dy* = +1 pairs the current visible row with the delayed thermal row, *dy* = -1 the delayed visible row with
       the current thermal row. The sign convention is in the plan.
     - ``search`` (shifts of one row in each direction)
   * - A ``COMMIT`` between the visible and the thermal start of one frame gave the frame two sets.
     - serious
     - Sets are chosen per frame number by the first unit to start the frame. Two active sets.
     - ``sets``, ``commit``
   * - BIST entry waited for the write buffer to drain, which can need rows that the interrupted thermal row will
       never release, so ``bist_ready`` never rose.
     - serious
     - Issued accesses finish, then the write buffer, a single visible beat, partial line-store words and up to two
       taken but unissued thermal pixels are discarded (a taken pixel may itself wait for a row that never comes).
     - ``bist`` (entry with the band full)
   * - After a pixel reset alone the visible stream was counted from mid-frame, and the settings were undefined.
     - serious
     - A pixel reset clears the sets and turns fusion off until a new ``COMMIT``. The integration notes require the
       ISP to restart on a frame boundary.
     - ``resets``
   * - A ``COMMIT`` recorded during a pixel reset was carried from the holding registers, which later writes had
       already changed in part.
     - serious
     - ``COMMIT`` copies the holding registers into a committed set on ``cfg_clk``, and the handshake carries that
       copy.
     - ``commit``
   * - A configuration reset asserted during the capture tore the held data, and a frame could start with it before
       the reset was seen.
     - serious
     - The staging set is promoted only after the request falls and the configuration side stayed out of reset,
       seen through an asynchronously asserted synchronizer, since the capture.
     - ``resets``
