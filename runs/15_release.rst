Run 15: timing models with the sign-off derates, and release 1.0.1
==================================================================

Run 15 rebuilt the block from an empty build folder with the layout scripts of run 14 unchanged, wrote the Liberty
models again under the sign-off derates, and ran the whole sign-off. The layout stages ran at commit e34dcb7 (8
threads to placement, 10 for the tree and global route, 12 from the detailed route on). The views stage ran at
d9dd80c and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 3a4afdf, which changed no input of a layout stage.

The same layout
---------------

The placed, global-routed and detailed-routed databases are byte for byte those of run 14. The ECO and finished
databases differ in their bytes, but the finished DEF and both netlists are identical, and the GDS differs only in
the dates of its library and structure records (8,523,183 records compared). Stage times, wall clock:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to placement
     - 4 min
   * - clock tree and global route
     - 11 min
   * - detailed route
     - 36 min
   * - closure ECO, two rounds
     - 32 min
   * - finishing and GDS
     - 1 min
   * - views, with the model checks
     - 6 min

Why the release 1.0 models read better than the block
------------------------------------------------------

One path was timed by hand in both timers: ``thermal_valid`` rising to ``u_input.port_x_last_reg`` at slow, with
sessions that drop the driving cells, then the derates too. The block's slack is 0.584 ns. Release 1.0's model,
counted from the mean register arrival as its port report did, read 0.910 ns.

.. list-table::
   :header-rows: 1

   * - term
     - model better by (ns)
   * - input reference: the mean (3.586) in place of the reference register's late arrival (3.800)
     - 0.214
   * - capture clock path without its 5% early derate
     - 0.168
   * - data path without its 5% late derate
     - 0.147
   * - data port driver and slew left out
     - 0.025
   * - clock port driver left out of the capture path (0.160 of delay, the rest its slew)
     - -0.227
   * - CRPR, library setup time
     - 0
   * - total
     - 0.327

``write_timing_model`` sets the constraints' derates aside while it runs (it swaps them out with the port delays and
loads), so every arc was undrated. On the ``fab_clk`` inputs the same terms cancel: 0.081, 0.051, 0.095 and 0.026
against 0.250 for that clock port's driver, which takes the root buffer's large input. A second cause showed in the
clock-to-output tables. ``write_timing_model`` adds the output driver's delay at the table's load to the path delay
at the port's own load, less the driver's delay at its pin load alone, so the port wire's capacitance drops out. Its
tables read up to 51 ps early at 10 fF (``dma_out_data[132]``: 1.704 ns against 1.752 ns timed).

The fix
-------

The views stage writes each model as before, then measures every arc again in the same session under the sign-off
constraints and parasitics (``flow/model_arcs.tcl``). It times the top's ``sg13g2_buf_4`` into each pin of the model
in a wrapper netlist (``flow/model_drive.tcl``), and writes the measured values, less that delay, into a late and an
early model per corner (``flow/model_arcs.py``). Measured without derates, the values equal the model's own:

.. code-block:: text

   model_arcs: check  largest difference -0.0 ps at check setup reg_we cfg_clk fall ok
   model_arcs: output largest difference +50.8 ps at output late dma_out_data[132] fab_clk rise not judged
   model_arcs: tree   largest difference +0.0 ps at every arc ok

``make port-report``, which the views stage also runs, times the two models of a corner in the wrapper with the
block's clocks, uncertainty, drivers, loads and budgets, each budget counted from the reference register's late
arrival for setup and its early one for hold. It fails where a model reads better than the block by more than 5 ps.
On run 14's models it fails:

.. code-block:: text

   port_model: thermal inp     11        0.584        0.838       0.477       0.769
   port_model: the slow model reads better than the block by more than 5 ps: bist input setup +0.233 ns, bist input
   hold +0.278 ns, dma_in input setup +0.124 ns, dma_in input hold +0.103 ns, ... visible output hold +0.040 ns

On run 15's models every interface, check and corner agrees within 1 ps either way, at the three-decimal rounding of
the report. The slow table is in the integration notes (section Timing models against the block), and
``build/reports/ports.txt`` holds all three corners.

No model reads worse than the block by more than 0.1 ns, because the early model gives hold its own
clock-to-output times. The three resets keep ``write_timing_model``'s own recovery arcs, without derates, since the
block holds them to a maximum delay from their ports.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 3a4afdf passed 8 of 8 in 35 minutes, the views being built
already:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 495 s
   PASS  drc          3 of 3 items passed, 1917 s
   SIGNOFF PASS simancas_tvf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan: chain lengths 1102 1103 1103 1103 1103 1103 1103 1103 584 997
   signoff: 8 passed, 0 failed

The figures equal run 14's: setup +0.061 ns at slow on ``addr_x0[4]_reg`` to cache macro 2, hold +0.033 ns at fast,
84.4 mW, 60.7% utilization, IR drop 0.090%, no DRC marker. The insertion and latency reports are byte for byte run
14's. ``runs/signoff.csv``, written again by ``--record``, is unchanged, since it holds no mutant figure. Mutants
catch 26 of 30 and 18 of 20 in control logic, where run 14 caught 17 of 20: the ``resets`` run now sweeps one-pixel
configuration reset pulses across a ``COMMIT`` with ``scan_mode`` set, which catches ``commit_clean`` stuck at 1. The
other six survivors are worked through in the verification document. Coverage is 100% of lines and branches.

``.ci/run`` on a fresh clone of 3a4afdf with an empty ``HOME``, at 8 threads beside the sign-off run, passed 8 of 8 in
20 minutes, with the coverage check now among its sign-off checks (47 s).

``signoff run signoff/simancas_tvf.toml --release -j 12`` on the same build then gave SIGNOFF PASS in 12 minutes:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS simancas_tvf: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not checked
--------------------

The models were timed only in the wrapper with the sign-off driver, ``sg13g2_buf_4``, on every input. A top that
drives the clock ports with another cell, or through a long wire, sees the driver's own delay correctly but not the
block's port wire shielding it, which ``fab_clk`` showed is worth about 40 ps (the difference between the wrapper's
lumped pin load and the block's extracted one, removed by timing the top driver into each pin). The output tables are
exact at their index loads and linear between them, which read 1 ps better than the block at 10 fF.
