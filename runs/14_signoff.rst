Run 14: one cell Liberty for flow and sign-off, a sizing-first ECO, and a clean rebuild to SIGNOFF PASS
=======================================================================================================

Run 13 missed setup at one endpoint and left two nets over the antenna ratio. Run 14 found why the ECO's own timing
disagreed with sign-off's, changed the closure ECO, and rebuilt every stage from an empty build folder.

Two Liberty files for one kit
-----------------------------

Sign-off's default corners read the cell Liberty of the flow platform's copy of the kit (revision 0.1.3). The flow
reads the kit release under ``PDK_ROOT`` (revision 0.1.4), whose slow-corner cells are slower. The same layout and
extraction, timed in one OpenROAD session per case on run 13's finished layout:

.. list-table::
   :header-rows: 1

   * - cell Liberty
     - parasitics
     - worst setup, func, slow (ns)
   * - platform copy, 0.1.3 (sign-off's default)
     - sign-off's extraction
     - -0.115
   * - kit release, 0.1.4
     - sign-off's extraction
     - -0.253
   * - kit release, 0.1.4
     - the flow's own extraction
     - -0.253

The two extractions agree exactly. The whole 0.14 ns lay in the cell models, so the ECO repaired against other
delays than sign-off judged. ``signoff/simancas_tvf.toml`` now names the kit release's Liberty for all three corners,
so flow and sign-off read the same cells. ``signoff run --only timing`` on run 13's layout then passes electrical,
clocks and corners and leaves setup at -0.253 ns on the same one endpoint. Hold there read +0.029 ns.

Sizing first in the ECO
-----------------------

The failing path starts at ``u_bist.select_pipe[4]_reg``, an ``sg13g2_sdfrbpq_1`` driving 177 fF at 1.11 ns of slew.
Run 13's ECO had claimed +0.057 ns for the pix_clk group after its full repair (unbuffer, size, swap pins, buffer,
clone), and the finished layout read -0.253 ns. Moves that change a net's pins make the resizer estimate that net
from its placement, which is far shorter than its route around the macros. A resized cell keeps its nets' extracted
parasitics instead. On run 13's finished layout, with the extracted parasitics read:

.. code-block:: text

   repair_timing -setup -setup_margin 0.1 -sequence sizeup
       final |  0 |  7 |  0 |  0 |  0 | +0.0% | 0.111 | 0.0 | 0.0 | 0 | u_cache.g_bank\[3\].u_bank.read_data\[81\]_reg/D
   worst slack max 0.1111          (as claimed)
   worst slack max 0.1111          (after read_spef of the same parasitics)

With global-route estimates under the extracted parasitics, the same sizing claimed +0.111 ns and read -0.045 ns
once the extraction was read again, and the full move list read -0.240 ns. So the ECO (``flow/eco.tcl``) now sizes
to a 0.1 ns margin first and repairs what is left with every move to 0.05 ns. Hold is repaired to 0.05 ns.

Trial of the new ECO on run 13's detailed route
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - pix_clk setup (ns)
     - hold (ns)
   * - detailed route, extracted
     - -0.750 (15 endpoints)
     - -0.093 (55)
   * - first round: sizing claimed, 15 cells sized
     - +0.113
     -
   * - first round: 234 hold buffers, 55 macro-pin buffers, 27 repair buffers
     -
     - +0.050 claimed
   * - first round, routed and extracted again
     - -0.233 (3 endpoints)
     - +0.029
   * - second round: sizing claimed, 4 cells sized
     - +0.057
     -
   * - second round, routed, extracted by a separate session
     - +0.10
     -
   * - sign-off on the finished layout, func, slow / fast
     - +0.093
     - +0.034 (fast)

The first round's repair still works on estimated wires where it buffers, so its claim does not hold. The worst path
after it ran from ``addr_x0[4]_reg`` to cache macro 5 ``A_WEN`` through an ``sg13g2_buf_1`` driving 189 fF. The
second round starts from fresh parasitics and changes little topology, and its claim held.

That finished layout also showed one cache ``A_DOUT`` pin at 64.07 fF against 64 in sign-off's electrical check. The
ECO had seen it just under the limit, and routing the neighbouring nets again moved it over. The ECO now buffers every
macro pin past 90% of its limit (42 pins on run 13's finished layout) in place of only those over it.

Antennas
--------

A diode beside the failing gate alone left run 13 with two nets over the ratio, because each reroute can move the
failure to another gate of the net. The ECO now puts an ``sg13g2_antennanp`` beside every gate input of a failing net
and allows four rounds. Nets over the ratio in the trial, round by round: 25, 7, 1, 0 in the first ECO round and 7,
2, 0 in the second.

The clean rebuild
-----------------

Every stage was rebuilt from an empty ``build/`` in a fresh clone at commit 545cc52, with 8 threads up to
placement, 10 for the clock tree and global route and 12 from the detailed route on, then ``make signoff THREADS=12
SIGNOFF_FLAGS=--record``. The scripts of every stage up to the detailed route differ from run 13's only in their
comments, and the placed and detailed-routed databases came out byte for byte equal to run 13's.

The ECO on that route, round by round:

.. list-table::
   :header-rows: 1

   * - round
     - macro-pin buffers
     - cells sized
     - hold buffers
     - diodes (rounds)
     - pix_clk setup before / claimed (ns)
   * - first
     - 107 (175 pins over or near)
     - 15
     - 234
     - 81 (32, 8, 1, 0)
     - -0.750 / +0.113
   * - second
     - 3 (3 pins near)
     - 7
     - 17
     - 16 (7, 0)
     - -0.116 / +0.059

Sign-off on the finished layout, from the same make (``build/signoff/simancas_tvf``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        39 of 39 items passed, 158 s
   PASS  lvs          10 of 10 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 2434 s
   SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup, func, slow (ns)
     - -0.115 (0.1.3 cells), -0.253 (0.1.4)
     - +0.061 (``addr_x0[4]_reg`` to cache macro 2)
   * - hold, fast (ns)
     - +0.068 (0.1.3 cells), +0.029 (0.1.4)
     - +0.033
   * - nets over the antenna ratio
     - 2
     - 0
   * - worst SRAM output load (fF, limit 64)
     - under 64 (the figure was not kept)
     - 57.6
   * - static IR drop, VDD / VSS
     - 0.090% / 0.088%
     - 0.090% / 0.088%
   * - power, typical, workload (mW)
     - 83.6
     - 84.4
   * - standard cells and macros, finished
     - not kept
     - 63,384 (137,369 fill cells)

Stage times of the rebuild, wall clock, with the trial's ECO and sign-off runs sharing the 15 cores for most of it:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - synthesis, floorplan, scan, power grid
     - 8
     - 3 min
   * - placement
     - 8
     - 6 min
   * - clock tree
     - 10
     - 6 min
   * - global route
     - 10
     - 7 min
   * - detailed route with one antenna round
     - 12
     - 52 min (31 min alone in run 13)
   * - ECO, two rounds with their extractions
     - 12
     - 38 min
   * - fill, GDS, views
     - 12
     - 3 min
   * - sign-off run
     - 12
     - 42 min, then the scan shift, four-state run and reports in 3 min

From an empty build folder to GDS this took 1 h 51 min while other runs shared the machine.

``signoff run signoff/simancas_tvf.toml --release -j 12`` on the same build, after the record, took 38 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 931 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS simancas_tvf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a fresh clone of the recording commit, with an empty ``HOME`` and 8 threads, passed all 8 checks in
17 minutes while the release run shared the machine.

Open and unchecked
------------------

- ``pix_clk`` arrives at the registers 3.35 to 3.80 ns after its port at slow (mean 3.62 ns without OCV derates).
  The tree was not rebuilt in this run, so the 3 ns mean that the tree study aimed at is still not reached.
- The first ECO round's claim does not hold, because it buffers on estimated wires. The second round makes up for
  it, and with 0.06 ns left at slow a later change to the first round may need a third.
- The global route databases of run 13 and run 14 differ in their bytes while the detailed routes are equal. The
  difference was not looked into.
