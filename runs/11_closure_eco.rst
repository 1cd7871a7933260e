Run 11: closure ECO on run 10's routed database
===============================================

``make eco THREADS=12`` with ``flow/eco.tcl`` of commit 5567150, on ``build/drt/simancas_tvf.odb`` of run 10. The
routed database was extracted in a session of its own, and the repair session read those parasitics.

Repair
------

.. code-block:: text

   eco before: pix_clk       setup WNS  -1.036 TNS   -16.592 (44)  hold WNS  -0.265 TNS    -5.132 (93)
   eco before: fab_clk       setup WNS   0.282 TNS     0.000 (0)  hold WNS   0.098 TNS     0.000 (0)
   [INFO RSZ-0038] Inserted 28 buffers in 43 nets.
   final |  0 |  47 |  0 |  0 |  33 |  +0.0% |  0.010 |  0.0 |  0.0 |  0 | u_warp.digits\[6\]_reg/D
   [INFO RSZ-0032] Inserted 201 hold buffers.
   eco: 620 nets changed by repair

Repair took under two minutes. The 620 changed nets and the three nets of the detailed route's shorts lost their
wires and were routed again. The first attempt stopped at once, because the router's report escapes the brackets of
bus bits and the script dropped them, so ``u_warp.numerator_row[18]`` was not found. The names are now taken as
written.

Routing
-------

The reroute reached 12 violations at iteration 21 in 1,690 s. At 8 threads it had reached the same 12 at the same
iteration, and iterations 22 to 24 then took 12 minutes each, single-threaded, with no change, so the stage now ends at
iteration 21. Every violation lies over cache macro 6 at x = 222 to 258 um, among warp nets
(``u_warp.numerator_row``, ``u_warp.frame_h``) and two of its clock nets, on TopMetal1 and Metal5:

.. code-block:: text

   violation type: Short srcs: net:_10290_ net:u_warp.numerator_row\[17\] bbox = (233.7000, 1372.1600) - (235.3400, 1397.3200) on Layer TopMetal1
   violation type: Short srcs: net:_10290_ net:u_warp.frame_h\[91\] bbox = (233.6600, 1260.7400) - (233.8600, 1260.9400) on Layer Metal5

One antenna round (8 nets) cleared every antenna violation but took 5,546 s and left 18 routing violations. The
stage then stopped at its placement check, before writing its database:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (13).
   [ERROR DPL-0033] detailed placement checks failed.

Cause: the script locks every placed cell around legalisation, so the cells that repair sized up kept their places
and overlapped their neighbours. The script now frees the resized cells before ``detailed_placement``. That change
has not been run.

Sign-off on the rerouted database
---------------------------------

``signoff run --only slack,electrical,placement -D layout=build/eco/routed.odb`` on the database saved after the
reroute, before antenna repair:

.. list-table::
   :header-rows: 1

   * - item
     - run 10 finished
     - run 11 rerouted
   * - setup WNS, func, slow
     - -0.927 ns (33 endpoints)
     - -0.063 ns (4), ``addr_valid_reg`` to cache macro 6 ``A_MEN``
   * - hold WNS, worst corner
     - -0.195 ns (22 endpoints)
     - +0.065 ns, no miss
   * - slew, slow
     - 65 pins over, worst 3.02 ns
     - 54 pins over, worst 0.672 ns against 0.595 at cache ``A_BIST_BM`` pins
   * - capacitance, slow
     - 7 pins over
     - 7 pins over, worst line-store macro 0 ``A_DOUT[32]`` 87 fF against 64
   * - placement
     - clean
     - 13 overlaps and one cell off its row

Not run: the rest of the sign-off on this database, finishing, GDS and views. The finished layout of record stays run
10's. The shorts over cache macro 6 need a change before detailed routing (the warp unit's wires crossing that macro),
not another reroute.
