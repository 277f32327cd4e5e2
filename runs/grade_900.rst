Release 1.3: the 900 MHz grade
==============================

Release 1.3 is a faster grade of the tile: the core clock at 900 MHz (1.111 ns), with the function, cycle
latencies, outlines and tile pins of release 1.2. Every level's ``func`` constraints set the 1.111 ns period,
the partitions keep 30% of it at each port (333 ps inside, 778 ps outside), and the top's stream budgets stay in
ps as the specification gives them. Shift mode stays at 10 ns. Each sign-off configuration has the goal
``period_ns`` at most 1.111, so a level that passes also meets the 800 MHz grade of the locked limits.

Baseline
--------

Run grade-base-1 laid out every level with release 1.2's flow on the 1.111 ns constraints (commit 4c15741,
layouts engine-39, dispatch-10 and top-25, 8 threads, ``make -j3 handoff`` in 743 s). Sign-off judged slack,
clocks, electrical limits, power and IR with ``--only``, and ``make flat-timing`` timed the tile flat. The flow's
repair works to the new period, so the partitions came out met. Release 1.2's own layouts, timed at 1.111 ns,
would have read about -54 ps in the engine and -62 ps in dispatch.

.. list-table:: Baseline at 1.111 ns, setup at SS and hold at FF in ps (run grade-base-1)
   :header-rows: 1

   * - Level
     - Setup, global route (flow)
     - Setup, final (flow)
     - Setup, sign-off
     - Hold, sign-off
     - Worst setup path
   * - cipher_engine
     - -16.4
     - +38.7
     - +38.7 (register to register), +46.6 (input)
     - +4.6
     - ``u_datapath.x1_s_forward[15]`` to ``u_datapath.x2_y[6]``, the S-box loop
   * - session_dispatch
     - +20.9
     - +40.4
     - +40.2
     - +6.5
     - ``in_valid`` to the input stage's clock gate
   * - crypto_tile, on the views
     - +99.7
     - +119.7
     - +120.1
     - +4.5
     - ``u_engine_1`` to ``scan_out[18]``
   * - tile, flat
     -
     -
     - +15.9 (internal), +132.6 (inputs), +123.6 (outputs)
     - +4.8
     - ``u_engine_0/u_datapath.x1_s[7]``, the same in every engine

Flat timing reads the engines' worst path 23 ps worse than the engine's own sign-off, and at another
endpoint: ``or_b_file[1]`` to ``x1_s[7]``, whose launch register is clocked 85.7 ps after its capture
register at SS, of which clock reconvergence gives back 46.5 ps. Hold at FF is met with the same thin margins
as release 1.2.

.. list-table:: Baseline power at the workload's activity and static drop (run grade-base-1)
   :header-rows: 1

   * - Level
     - Power (mW)
     - Goal (mW)
     - Static drop
   * - cipher_engine
     - 42.46
     - 44.07
     - 0.52%
   * - session_dispatch
     - 40.99
     - 42.86
     - 0.50%
   * - crypto_tile
     - 214.35
     - 222.7
     - 1.76% VDD, 2.10% VSS (fails 2%)

The tile placed 145,072 cells with fill and taps apart (target 149,500) and 3,122 hold buffers (target 5,550),
by ``make cell-kinds``. SLVT stands on 13.4% of the engine's cells, 9.0% of dispatch's and 0.3% of the top's.

The top's power counts each partition at its own run's figure (grade-base-1's full partition runs, which passed
every check but ``record``). The top's VSS drop, 14.7 mV at ``u_engine_3``, is over its 2% share at the
new power, and its VDD drop is 1.76%. Release 1.2 read 1.62% and 1.93% at 197.9 mW. The engine's own drop
doubled from 0.26% to 0.52% for 8% more power and stays within its 1% share.

Against release 1.2's partition minimums, counted as ``scripts/port_budgets.py`` counts them, the baseline top
brought dispatch's ingress 24.7 ps against 25, its request credits 3.2 against 5 and its ``scan_en`` 212.5
against 235, all at FF. It also brought the scan inputs 33 ps (FF) to 75 ps (SS) before the 0 ps minimum of
both partitions, and needed every partition output held 9 to 49 ps past the partition's mean clock arrival,
where the outputs' 0 ps minimum promises nothing past it.

Port budgets at 900 MHz
-----------------------

``make check-budgets`` holds the top as built to every committed minimum of both partitions, in both modes, at
FF and SS, counted as ``scripts/port_budgets.py`` counts a group's sum before rounding. It now judges every
group, those at 0 ps and below too, since a 0 ps minimum is a promise as well. The derivation no longer stops
at 0 ps: a negative output minimum makes the partition hold its outputs that long past its mean clock arrival,
because the top's capture registers need it.

The minimums were derived again from the baseline top, and each one that the top did not meet was lowered. The
runs that followed changed one cause each.

.. list-table:: Port budget runs, 1.111 ns (partition layouts rebuilt in each)
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - grade-budget-1
     - minimums from the baseline, scan inputs at -80 and -75 ps in both modes
     - stopped at global route: func setup -131.5 ps (engine) and -118.9 ps (dispatch) at the first scan flops,
       whose scan-in paths hold repair had padded by up to 170 ps at SS against the 778 ps func budget
   * - feedthrough-1
     - scan inputs at 0 ps in both modes, the top's scan feed-throughs held to a least delay
     - stopped at the top's placement (below, "Trials that did not land")
   * - grade-budget-2
     - scan inputs held low in func mode by case analysis, timed in shift
     - partitions met (+45.6 and +37.8 ps at the flow's final stage), but flat shift hold -71.9 ps at FF and
       -161.8 ps at SS on 90 scan-in endpoints, because the flow's shift hold repair kept the scan inputs held
   * - grade-budget-3
     - the flow frees the scan inputs with ``scan_en`` for port buffering and shift hold repair
     - flat met in both modes (setup +22.9 ps, hold +6.4 ps at FF); engine response credit 22.6 ps against
       25, scan inputs -83.6 ps (engine) and -89.3 ps (dispatch) at SS against -80 and -75
   * - grade-budget-4
     - engine ``rsp_credit`` at 20 ps, scan inputs at -85 and -90 ps
     - flat met (setup +48.9 ps, hold +4.1 ps at FF); four other groups under their minimums, dispatch's
       ``scan_en`` 172.2 ps against 210 (295.9 ps in grade-budget-3), the scan inputs -92.8 and -100.9 ps at SS,
       dispatch's ``done`` 2.6 ps against 5
   * - grade-budget-5
     - every minimum the least figure over grade-base-1, grade-budget-3 and grade-budget-4, less the group's
       spread between them and at least 10 ps
     - every minimum met (``make check-budgets``); flat setup +42.4 ps, hold +3.8 ps at FF; engine +26.0 ps and
       dispatch +16.5 ps at the flow's final stage

The tops of grade-budget-3 and grade-budget-4 differ only through the partitions' views, yet single groups moved
by up to 19 ps, and dispatch's ``scan_en`` tree by 124 ps. The later-layout term of the derivation (a fifth of
the route, at least 5 ps) does not cover that, so the minimums now also give up each group's spread over the
layouts seen. Grade-budget-3's pin reports were overwritten before they were kept, so its figures enter from its
check output. ``scripts/port_budgets.py`` run on the other two tops gives minimums at or above every committed
one.

The negative output minimums cost the partitions setup margin: the engine's ``rsp_data`` outputs now bind at
+26.0 ps, where hold repair pads them to stay 65 ps past the engine's mean clock arrival, and dispatch's
``done`` inputs, padded for -10 ps, bind at +16.5 ps.

Partitions
----------

Both partitions close at 1.111 ns with release 1.2's flow, so no RTL, placement or threshold change was made
for them. The flow's repair works to the new period: the engine's S-box loop (``x1_s_forward`` to ``x2_y``),
which release 1.2's layout would read at about -54 ps, comes out of the baseline at +38.7 ps with SLVT on 13.4%
of the engine's cells (11.3% in release 1.2), and dispatch at +40.2 ps with 9.0% (2.3%). The two-cycle
forwarding loop is unchanged. Global route read the engine between -34 and -6 ps in the runs above, and the
route stage's repair brought it to +26 to +39 ps at the final stage.

Power and static drop
---------------------

At 1.111 ns each engine's own sign-off counts 42.46 mW and dispatch's 40.99 mW in the baseline, so the top
carried 214.35 mW, and its VSS drop, 2.10% at the middle of ``u_engine_3``, went over the top's 2% share. The
drop was split by solving the network again with one part ideal at a time: the engine's 0.12 um M5 supply pins,
from their middle to the nearest via stack, carried most of it. The top's grid now runs one M6 strap of each net
along the middle of each engine's pins, joined to every pin of its net there, and M7 straps every 5.4 um carry the
current up to the M8 rows. M8, M9 and the bump model are unchanged. ``runs/top_ir.rst``, section "Middle straps
for the 900 MHz grade", gives the trials, among them narrower, wider and realigned M8 rows and M9 on the engine
pins, each of which moved the drop by 0.5 mV or less, and a first strap spacing at which the grid generator
silently left out seven VDD straps in eight. With the committed grid, run so-ir-3 read 1.19% VDD and 1.69% VSS.

Trials that did not land
------------------------

- A least delay on the tile's scan feed-throughs in the layout stages (``set_min_delay -ignore_clock_latency``
  from the scan input ports to the partitions' scan pins), to make the top pad those routes instead of lowering
  the scan input minimums. Its first placement read -165.6 ps: the timer adds the partition view's hold
  requirement at the pin (117 ps at FF) to the least delay, and that requirement doubles at SS, so no single
  figure suits both corners. It was stopped at placement.
- A negative scan input minimum in ``func`` (grade-budget-1) and the flow's shift repair with the scan inputs
  still held (grade-budget-2), in the table above.
- The grid trials of ``runs/top_ir.rst``.

Release run
-----------

Run signoff-make-7 was a ``make signoff -j2 SIGNOFF_ARGS=--record`` from a clean clone of commit 7e773de, with an
empty HOME and the build folder linked under /var/cache. It took 3,718 s and ended with status 0: SIGNOFF PASS
at ``cipher_engine`` (28 checks), ``session_dispatch`` (29) and ``crypto_tile`` (29), and every own check passed
(placement checks, scan shift of 90 chains, the four-state check, the bus check, flat timing,
``check-budgets``, ``check-pins``, ``release-targets`` and ``timer-correlation``). Its layouts are engine-40,
dispatch-11 and top-26, byte for byte those of the working build. ``make clock-latency`` and ``make latency`` ran
on that checkout and build afterwards.

Run release-4 ran ``signoff run --release`` at each level on that build: SIGNOFF PASS at ``cipher_engine`` (29
checks), ``session_dispatch`` (30) and ``crypto_tile`` (30), with nothing open. Run drc-seed-2 drew another 264 of
the top's 1,320 DRC windows (``--only drc --seed 2``) and found no violation.

.. list-table:: Release 1.3's targets, release 1.2 (signoff-make-6) against release 1.3 (signoff-make-7)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 target
     - Release 1.3
     - Judged by
   * - ``func`` period in every level's SDC
     - 1.250 ns
     - 1.111 ns, goal ``period_ns`` at most 1.111
     - 1.111 ns
     - sign-off goals
   * - ``func`` setup at SS, engine / dispatch / top on the views
     - +85.2 / +76.6 / +224.3 ps
     - met at 1.111 ns
     - +25.1 / +15.7 / +108.2 ps
     - sign-off slack and goals
   * - Flat timing, both modes, SS and FF
     - +77.0 ps setup, +4.8 ps hold
     - met at 1.111 ns
     - ``func`` setup +42.4 ps at SS (inside dispatch), ``shift`` +2,389.1 ps; hold +3.8 ps at FF in both
       modes; no endpoint misses flat or on the views
     - ``make flat-timing``, ``make release-targets``
   * - Hold at FF, every level, both modes
     - +4.8 / +5.2 / +5.1 ps
     - met
     - engine +7.6, dispatch +0.7, top +6.2 ps
     - sign-off slack
   * - Static drop, each rail
     - top 1.62% / 1.93%
     - top at most 2%, partitions at most 1%
     - top 1.19% / 1.68%; engine 0.22% / 0.23%; dispatch 0.45% / 0.38%
     - sign-off ``ir``
   * - ``power_mw`` at sign-off (workload activity)
     - engine 39.17, dispatch 38.10, tile 197.94 mW
     - at most 44.07, 42.86, 222.7 mW
     - engine 42.38, dispatch 40.77, tile 214.3 mW
     - sign-off goals
   * - Placed cells, tile, fill and taps apart
     - 142,415
     - at most 149,500
     - 146,089
     - ``make release-targets``
   * - Hold-repair cells, tile
     - 2,471
     - at most 5,550
     - 4,205
     - ``make release-targets``
   * - Partition minimum delays against the top as built
     - three under
     - none under, checked under ``make signoff``
     - none under, in both modes at SS and FF
     - ``make check-budgets``
   * - Outline and pins
     - equal to release 1.0
     - equal to release 1.0
     - equal at every level; no pin moved
     - ``make check-pins``
   * - Latency, uncontended, and a lone chained AES-128 block
     - 7 and 3 cycles, 55 cycles
     - at most 9 and 5, at most 64
     - 7 and 3 cycles, 55 cycles
     - ``make latency``
   * - SLVT share
     - 11.3% / 2.3% / 0.7%
     - at most 25% at each level
     - 12.1% / 9.2% / 1.3%
     - ``make check-LEVEL``
   * - Mutants, all and control
     - engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%)
     - at least 85% and 70%
     - the same figures and survivors
     - sign-off ``mutants``

The hold cells rose from 2,471 to 4,205, most of them on the partitions' ports, which the negative minimums
have the partitions pad: the engine's outputs to 65 ps past its mean clock arrival, dispatch's request outputs to
50 ps. By ``make cell-kinds``, each engine has 736 (466 in the baseline), dispatch 870 (719) and the top 391 (539),
which fell as the partitions took over that padding.

.. list-table:: Power by group at the workload's activity, in mW, release 1.2 (signoff-make-6) against 1.3 (signoff-make-7)
   :header-rows: 1

   * - Group
     - Engine 1.2
     - Engine 1.3
     - Dispatch 1.2
     - Dispatch 1.3
     - Top's own cells 1.2
     - Top's own cells 1.3
   * - Clock network
     - 1.73
     - 2.10
     - 3.38
     - 3.71
     - 0.92
     - 1.24
   * - Registers
     - 3.03
     - 3.41
     - 1.06
     - 1.19
     - 1.54
     - 1.75
   * - Combinational logic
     - 3.68
     - 4.53
     - 0.63
     - 0.69
     - 0.70
     - 1.01
   * - Macros
     - 30.74
     - 32.34
     - 33.04
     - 35.18
     - 194.79
     - 210.26
   * - Leakage (within the above)
     - 0.79
     - 0.83
     - 0.79
     - 0.78
     - 0.02
     - 0.02
   * - Total
     - 39.17
     - 42.38
     - 38.10
     - 40.77
     - 197.94
     - 214.30

The top's macro group is the four engines and dispatch at their own runs' figures. The workload ran in
14,688 ns against 16,511 ns, and its energy fell from 646.7 to 622.4 nJ in the engine and from 629.2 to
598.8 nJ in dispatch, so power rose by 8.2% and 7.0% where the clock rose by 12.5%. ``runs/release_1_4.rst``
(section "Workload energy from release 1.2 to 1.3") traces the lower energy to the fixed SRAM allowance in
``power_mw``.

Top and flat
------------

The top's own paths keep a wide margin at 1.111 ns: +108.2 ps at SS on the views, and the bus plan check passes
with every bus within its planned length. Flat timing reads +42.4 ps of setup at SS inside dispatch (+51.3 ps
inside the engines), and +3.8 ps of hold at FF, inside dispatch on a scan path between two of its registers.
The tile's clock reaches its registers in 407.1 to 574.9 ps at SS (skew 167.9 ps) and 254.0 to 330.9 ps at FF
(skew 76.8 ps); release 1.2 read 147.1 and 71.8 ps of skew. The global route of the final top left one gcell
edge over its tracks after rerouting, and detailed routing ended with no violation.

Open
----

- Hold at FF at dispatch's ``done`` inputs is +0.7 ps, where dispatch pads them for its -10 ps minimum.
- Dispatch's setup at SS is +15.7 ps and the engine's +25.1 ps, less than release 1.2's, because the negative
  minimums pad the ports that bind now.
- The minimums rest on three layouts of the top, and a fourth may bring a group lower than their spread allows.
  ``make check-budgets`` then fails, and the minimum must be lowered again.
- The tile's clock skew grew to 167.9 ps at SS; it has no limit.
- ``make timer-correlation`` compares setup at SS and hold at FF only.
- DRC covers the drawn windows only: 264 of the top's 1,320 in each of the two draws, 429 in both together
  (``runs/release_1_4.rst``, "DRC windows on the top").
