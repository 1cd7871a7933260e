Run 12: TopMetal1 over the macros, and the closure ECO with macro-pin buffers
============================================================================

Why the shorts stay over cache macro 6
--------------------------------------

Runs 10 and 11 left every routing violation over cache macro 6 (x = 200 to 260 um). The nets there join warp logic
placed under the macro (y = 1,140 to 1,165 um) with warp logic placed in the pin channel above it (y = 1,410 to
1,505 um), for example ``u_warp.numerator_row[18]``, driven at (224.6, 1160.5) and read at (239.0, 1432.6). Over a
macro only TopMetal1 runs upright: Metal2 and Metal4 are obstructed or carry the macro's supply pins. A count of the
nets with pins on both sides of each macro, from ``build/eco/routed.odb`` of run 11, gave 160 for macro 6 (35 with
their pins at x = 200 to 300 um) and 229 for macro 7; macro 7 routes clean, so the count alone is not the cause.

``flow/tm1_report.tcl`` (``make tm1-report``) counts, in each 7.2 um column of global cells over each macro, the
TopMetal1 guides at the macro's middle and the tracks that the 3 um supply stripes leave free under the layer's
1.64 um spacing. On run 10's global route (``build/grt/simancas_tvf.odb``):

.. code-block:: text

   tm1 report: u_cache.g_macro\[6\].u_sram.u_macro      112 guides, 188 usable tracks,  9 guides over the tracks of their column 360.0:1/0 352.8:2/1 244.8:1/0 201.6:3/2 0.0:2/1 396.0:1/0 208.8:1/0 280.8:1/0 129.6:1/0
   tm1 report: u_cache.g_macro\[7\].u_sram.u_macro      101 guides, 190 usable tracks,  2 guides over the tracks of their column 1908.0:1/0 1569.6:1/0
   tm1 report: 34 guides over the usable tracks of their column

The global router's capacity counts the tracks beside each stripe that the detailed router cannot use. The excess
columns sit beside the stripes at x = 211.7 and 249.5 um, where the shorts are. The global router reported no
overflow (``GRT-0053``: TopMetal1 166,152 resources, 0% derated).

Global-route settings tried
---------------------------

Each on run 10's clock-tree database, pin access and global route only, 7 threads, with the probe of the report
above (``build/exp_grt``):

.. list-table::
   :header-rows: 1

   * - setting
     - TopMetal1 guides over the tracks
     - overflow
     - wire length (um)
   * - as run 10 (TopMetal1 adjustment 0)
     - 34
     - 0
     - 5,715,439
   * - A: TopMetal1 layer adjustment 0.3
     - 0
     - 76 (54 on Metal5)
     - 6,180,616
   * - B: region adjustment 1.0 over each stripe's blocked band, over the macros
     - 34 (no effect)
     - 0
     - 5,714,575
   * - D: region adjustment 0.3 over each macro
     - 0
     - 61 (46 on Metal5)
     - 6,173,704
   * - E: region adjustment 0.45 over each macro
     - 0
     - 46 (39 on Metal5)
     - 6,176,505

Any TopMetal1 adjustment made the global router leave the layer almost entirely (its demand fell from 26,159 edges to
1,156 in A, 1,835 in D and 1,859 in E), added 8% of wire and overflowed on Metal5, so none of these was taken into the
flow. B's bands are narrower than a global cell, and it changed nothing. The fix before detailed routing is still
open: the candidates are keeping the warp unit's cells out of the row 3/row 4 pin channel, or supply stripes over the
macros that leave whole global-cell columns free.

Closure ECO
-----------

``make eco THREADS=12`` with ``flow/eco.tcl`` of commit 74c9d2a, on run 10's ``build/drt/simancas_tvf.odb``. Two changes
since run 11:

- Macro pins over their slew or capacitance limit on the extracted parasitics get a ``sg13g2_buf_4`` beside the pin:
  after each line-store ``A_DOUT`` output over 64 fF (5), and before the pins of each cache macro on a shared
  ``A_BM``/``A_DIN`` net (27). ``repair_design`` had left each of them as it was in run 11, since it judged the nets it
  touched by the placement estimate (``EST-0027``).
- The nets that cross a macro near a marker of the detailed route are routed again, with a TopMetal1 obstruction over
  the marked span for the global route only. The obstruction did not take: 9 TopMetal1 guides of the 16 crossing nets
  still lay in the held span after the incremental global route, whose capacities were not rebuilt.

.. code-block:: text

   eco: 32 buffers at macro pins
   eco: 47 resized cells freed for legalisation
   eco: repair took 58 s
   eco: 669 nets changed by repair
   eco: 9 TopMetal1 guides of the crossing nets lie in the held spans
   eco: detailed route took 1356 s, 12 violations

The 12 violations are again over cache macro 6, now at x = 200 to 205 um (``u_warp.frame_h[88]`` against the macro's
Metal4 VSS pin and a Metal5 VDD stripe, and TopMetal1 shorts) and single TopMetal1 shorts at x = 230 and 335 um.

Sign-off on the rerouted database
---------------------------------

``signoff run --only slack,electrical -D layout=build/eco/routed.odb --out build/signoff/eco12_routed``, on the
database saved after the reroute, before antenna repair:

.. list-table::
   :header-rows: 1

   * - item
     - run 10 finished
     - run 11 rerouted
     - run 12 rerouted
   * - setup WNS, func, slow
     - -0.927 ns (33 endpoints)
     - -0.063 ns (4)
     - -0.065 ns (3 of 23,721), TNS -0.090, ``addr_valid_reg`` to cache macro 6 ``A_MEN``
   * - hold WNS, worst corner
     - -0.195 ns (22)
     - +0.065 ns
     - +0.065 ns, no miss in either mode
   * - slew, slow
     - 65 pins over, worst 3.02 ns
     - 54 pins over, worst 0.672 ns against 0.595
     - 4 pins over, worst 0.5963 ns against 0.5952 at cache macro 0 ``A_BM[46]``
   * - capacitance, slow
     - 7 pins over
     - 7 pins over, worst 87 fF against 64
     - 3 pins over, worst 67.9 fF against 64 at line-store macro 1 ``A_DOUT[61]``

The setup path's delay is in three weak drivers on long wires: ``addr_valid_reg/Q`` (``sg13g2_sdfrbpq_1``,
130 fF, 0.83 ns), ``fanout25520`` (``sg13g2_buf_1``, 158 fF, 0.83 ns) and ``_67634_`` (``sg13g2_nor2_1``, 82 fF,
1.01 ns). The pins now over their limits were under them before the ECO, so a second pass of the same buffering on
the new parasitics would reach them.

Antenna repair, finishing and sign-off
--------------------------------------

One antenna round on the rerouted database (9 nets) took 1,093 s and left 13 routing violations and no antenna
violation. Finishing (``make finish gds ECO=1``; ``ECO`` is now 1 by default) placed 135,009 fill cells with 62,287
cells and macros. ``signoff run --only routing,lvs,antenna,slack,electrical,placement,clocks --out
build/signoff/run12_final`` on the finished layout, 881 s at 8 jobs:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 72 s
   OPEN  electrical   15 of 19 items passed, 138 s
   OPEN  slack        38 of 39 items passed, 142 s
           fail setup/func/slow_1p08V_125C: -0.080467 ns (at least 0), addr_valid_reg/Q to u_cache.g_macro[6].u_sram.u_macro/A_MEN; 3 of 23721 endpoints miss, by 0.1016 ns in all
   PASS  clocks       22 of 22 items passed, 410 s
   OPEN  routing      4 of 6 items passed, 780 s
           fail shorts: 1 shorts: _10290_ to net25229 on TopMetal1 at 231.240 1234.590 um
   OPEN  lvs          9 of 10 items passed, 881 s
   figures: cell_area_um2=1.2381e+06 wire_length_um=4.5524e+06 period_ns=8.51 setup_slack_ns=-0.080467 hold_slack_ns=0.064699

The router's 13 markers came down to one short in sign-off's routing check and in LVS. Electrical is as on the rerouted
database: slew 4 pins over by at most 1 ps, capacitance 3 pins over, worst 67.9 fF. This finished layout is now the
layout of record (``doc/images/layout.png``).

Not run on it: drc (4,760 s on run 10), power, ir, and the function and netlist checks (gatesim, equiv, rtl, size,
structure, crossings and the rest), the views, the scan shift and the withdrawn-macro check of the views. Each of these
passed on run 10's layout; the ECO added 32 buffers and its repair's cells since.
