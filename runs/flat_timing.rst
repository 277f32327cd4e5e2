Flat timing of the tile
=======================

Run flat-1 timed the tile flat across its partitions and compared it with the top timed on the partition
views, in the functional and scan shift modes at the slow and fast corners. You repeat it with
``make flat-timing NUM_THREADS=4``, which writes its reports, summaries and table to
``build/crypto_tile/flat/``. A later run of the target replaces every figure in this record.

The run read the layouts that stood in the build folder, made from the working tree at the time. The engine
came from the database of sign-off run engine-full-1 and the top from top-full-2. The dispatch views had been
written again after the top was routed, so the top's wires to dispatch were extracted against the earlier
dispatch abstract. The run did not check whether any dispatch pin moved.

How the two are timed
---------------------

Each mode and corner gets two sessions of the layout tool, each with the Liberty of that corner only. The flat
session links the top's final netlist with both partition netlists as modules. It reads the top's parasitics
and each partition's parasitics on its instance path, once for each of the four engines and once for
``u_dispatch``. The views session reads the top's final DEF with the partitions as their Liberty views and the
top's parasitics alone, as sign-off does. Both read the top's constraints of the mode with propagated clocks,
and both use the flow's own extraction of each level. Every driver with a load was annotated in every session.

Two changes to the top's constraints make the flat session comparable, and the session writes them to
``build/crypto_tile/flat/MODE-CORNER.flat.sdc``:

- The port budgets count from the register that the views session counts from. Left to itself, the mean
  clock arrival takes in every partition register, and at the slow corner it then picked a register 150 ps
  earlier than the top's.
- The partitions' 10% derates on their SRAMs are added, because the SRAMs have a typical view only.

Results
-------

Slack is in ps. WNS and WHS are the worst setup and hold slack, positive where met. The difference is flat
minus views, and the failing counts are setup and hold endpoints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat WNS
     - Flat WHS
     - Views WNS
     - Views WHS
     - WNS difference
     - WHS difference
     - Failing flat
     - Failing views
   * - func
     - slow
     - -195.3
     - 20.7
     - -303.0
     - 20.7
     - 107.8
     - 0.0
     - 55 / 0
     - 86 / 0
   * - func
     - fast
     - 115.5
     - 6.0
     - 35.0
     - 6.0
     - 80.4
     - 0.0
     - 0 / 0
     - 0 / 0
   * - shift
     - slow
     - 1501.7
     - 20.7
     - 3150.8
     - 20.7
     - -1649.0
     - 0.0
     - 0 / 0
     - 0 / 0
   * - shift
     - fast
     - 3293.6
     - 6.0
     - 4095.7
     - 6.0
     - -802.1
     - 0.0
     - 0 / 0
     - 0 / 0

Hold agrees in every case, because the worst hold path lies in the top's own egress merge (a scan input of
``u_merge``) in both sessions. Setup differs by far more than a few ps, for the two causes below.

The summaries also split the figures by path class. These classes moved most between the two sessions:

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Mode and corner
     - Flat
     - Views
   * - scan inputs into the engines
     - setup
     - func, slow
     - -195.3
     - -303.0
   * - scan outputs from the engines
     - setup
     - func, slow
     - -16.1
     - -74.5
   * - registers across a partition boundary
     - setup
     - func, slow
     - 142.5
     - 126.3
   * - registers across a partition boundary
     - hold
     - func, fast
     - 50.9
     - 34.5
   * - ``scan_en`` into the partitions
     - setup
     - shift, slow
     - 1501.7
     - not timed

Views read worse in the functional mode
---------------------------------------

The worst setup path in both sessions runs from ``scan_in[0]`` into the first scan flop of ``u_engine_0``
(``u_datapath.pattern_address[0]``). The flat report shows where the time goes inside the engine::

   1692.9 v rebuffer2797/Y (BUFx12f_ASAP7_75t_SL)
   1873.7 v u_engine_0/load_slew503/Y (BUFx6f_ASAP7_75t_SL)
   1987.4 v u_engine_0/rebuffer14823/Y (BUFx3_ASAP7_75t_SL)
   -195.3   slack (VIOLATED)

The views session takes the same path to the engine pin and then a setup of 90.1 ps from the engine view,
for -303.0 ps. Each partition view is written from the partition's final database, which keeps the layout
tool's setting from the constraints hook in ``tools/hooks/`` that makes its timing foretell sign-off with
crosstalk and extra late delay. The view arcs carry that setting, and the flat session times the plain
tables. Inside the engine this path takes about 290 ps flat and 390 ps with the setting, and about half of
the gap lies on the 33 fF net from ``load_slew503`` to ``rebuffer14823``. The same setting is the likely cause
where the views read worse on the scan outputs and on the register paths across every partition boundary, by 7
to 60 ps in setup and 15 to 70 ps in hold. Views written without that setting should close most of the gap,
which a later run must show.

Scan enable untimed on the views in shift
-----------------------------------------

The partition views are written from the functional constraints, which hold ``scan_en`` at 0, so the views
have no arc from ``scan_en``. Timed on the views, the top leaves ``scan_en`` into the partitions untimed in
shift, and its worst setup then lies on the top's own clock gates. The flat session times the whole
``scan_en`` tree, and its worst setup in shift runs from ``scan_en`` to the clock gates and scan flops of the
register file in ``u_engine_1``. It is met by 1501.7 ps at the slow corner and 3293.6 ps at the fast one.

Paths inside the partitions
---------------------------

Only the flat session sees the register paths inside each partition. In the functional mode the engines read
40.5 ps of setup at the slow corner and 10.2 ps of hold at the fast one, and dispatch 161.3 ps and 13.6 ps.
Each partition timed alone in the same way, on its own DEF and constraints with the same parasitics, gave
exactly these figures, so hold inside a block is no worse in the tile than alone. The engine view's minimum
period, which top-full-2 read as 263 ps short, likely carries the same setting as above, because every
register path inside the engines meets at the slow corner here.

Run flat-3 on the layouts of the second round
---------------------------------------------

Run flat-3 repeated the comparison on engine-31, dispatch-5 and top-11 (``signoff_round2.rst``), whose
partition views are written by the plain timer and whose top clock feeds each partition by a branch of its
own. Flat and views now agree on hold at every mode and corner within 1.7 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat WNS
     - Flat WHS
     - Views WNS
     - Views WHS
     - Failing flat
     - Failing views
   * - func
     - slow
     - -11.9
     - 32.3
     - 153.9
     - 34.0
     - 16 / 0
     - 0 / 0
   * - func
     - fast
     - 340.8
     - 8.0
     - 340.9
     - 8.0
     - 0 / 0
     - 0 / 0
   * - shift
     - slow
     - 1561.4
     - 32.3
     - 3380.7
     - 34.0
     - 0 / 0
     - 0 / 0
   * - shift
     - fast
     - 3327.2
     - 8.0
     - 4179.2
     - 8.0
     - 0 / 0
     - 0 / 0

Every path across a partition boundary meets with room: at the slow corner 398 to 484 ps of setup into and
out of the engines and 229 ps for dispatch, and at the fast corner at least 24 ps of hold. The only flat
miss lies inside each engine, on the ``rk_base`` paths from the microcode store, at -11.9 ps on the flow's
extraction. The engine view carries the same figure as its minimum period (1,261.9 ps), while sign-off's own extraction of the engine
meets these paths (run engine-full-4). The views session does not see paths inside the partitions, which is
the whole difference in the functional mode at the slow corner. In shift the views still leave ``scan_en``
into the partitions untimed.

What was not checked
--------------------

- Every SRAM path rests on the typical-only SRAM models, read at both corners, so those figures are estimates.
- The parasitics are the flow's own extraction of each level, with no crosstalk, not the fresh extraction of
  sign-off. Sign-off does not judge flat timing.
- Minimum period, pulse width, slew, capacitance and the typical corner were not reported.
- The run was made to fail on a missing partition SPEF and on an engine SPEF that held one net. Both sessions
  stopped with an error. An empty report section was not provoked.
