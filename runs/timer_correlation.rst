Timer correlation of the layout flow with sign-off
==================================================

The flow's timer read the engine's final layout 444 ps worse in setup than sign-off did (-457.1 ps against
-13.3 ps), and the engine's slow timing view gave a minimum period of 1,261.9 ps, which failed the top's
``min_period`` item although sign-off's own extraction of the engine meets the same ``rk_base`` paths. This
record compares the two timers endpoint by endpoint on the same routed databases, before and after the fix.

The databases are the final ones that sign-off judged in signoff-make-1: the engine of engine-full-5, dispatch
of dispatch-full-8 and the top of top-full-6 (layouts engine-31, dispatch-5 and top-15). Their DEF files are
byte for byte the ones that those runs read. Place and route was not run again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What and how
   * - tc-before
     - The flow's timing of each final database with the flow of commit 52f5e58: the stage loaded as
       ``flow/final.tcl`` loads it (both corners, functional constraints, propagated clocks, the hook after the
       constraints), with the flow's own extraction ``build/LEVEL/views/LEVEL.spef`` read at both corners.
       Every endpoint's slack was listed by a report of all endpoints, setup at the slow corner and hold at the
       fast one.
   * - tc-after
     - The same databases with the fixed flow (commits cf90161 and f7d7448). Each final database was copied
       as the level's ``eco.odb`` and the final stage was run again,
       ``env LEVEL=LEVEL BUILD_DIR=build/LEVEL LAYOUT_HOOKS=tools/hooks $(LAYOUT) flow/final.tcl``, with
       ``$(LAYOUT)`` as ``tools/tools.mk`` gives it and 4 threads (dispatch with
       ``ABSTRACT_SCRIPT=tools/abstract.tcl``). Its DEF came out equal to the one that sign-off read. The
       endpoints were then listed as in tc-before, on the new SPEF. The top ran first, on the partition views
       that top-full-6 read.
   * - tc-views
     - The engine's views written again from its final database by the fixed flow, one corner a session:
       ``env LEVEL=cipher_engine BUILD_DIR=build/cipher_engine CORNER=slow LAYOUT_HOOKS=tools/hooks $(LAYOUT)
       flow/views.tcl``, then ``typical`` and ``fast``.
   * - tc-top-views
     - ``signoff run signoff/crypto_tile.toml --only timing --out build/signoff-timing-top -j 2`` on top-15
       with the views of tc-views and the dispatch views of dispatch-5.

Sign-off's figures are those of engine-full-5, dispatch-full-8 and top-full-6 (their ``timing/func/SS`` and
``timing/func/FF`` endpoint lists).

Causes
------

Four inputs differed. The first made nearly all of the 444 ps.

- The hook after the constraints in ``tools/hooks/`` asked the layout tool to foretell a sign-off with
  crosstalk. That setting adds a 4% late factor on data, delay from switching neighbours, simultaneous
  switching of a gate's inputs and port delays that grow with the period. Sign-off times the cells' tables on
  extracted wires with the SDC's 5% derates and nothing else. The setting is kept in the database, so every
  stage that loads one times with it. On the worst flow path (``d_thread`` to ``or_rk_address[5]``) the 39 fF
  net of ``max_length20270`` took 388.5 ps with it and 116.2 ps without it.
- The flow extracted with the layout tool's own extractor. Sign-off runs OpenROAD's extractor on the same
  rules, with cut resistances of 17.2 ohm (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8, V9), which the
  technology LEF lacks. Over the engine's 37,370 nets the flow's file had 8.1% more capacitance (71.4 pF against
  65.5 pF, median per net 1.081) and 1.9% less resistance. This alone put ``rk_base[0]`` at -11.9 ps instead
  of +3.7 ps, and the view's minimum period is the period less that slack.
- Where two inputs of a gate carry one signal, the layout tool's plain timer adds delay for their switching
  together, and sign-off times each input alone. On the engine this made up to 22.2 ps in setup and 17.1 ps in
  hold, at endpoints with 60 ps or more to spare (``or_b_file[1]`` to ``x1_s[38]`` took 4.2 ps of it in one
  AO32 gate).
- The SDC takes the register nearest the mean clock arrival as the reference of every port budget when it is
  read. The flow read it before the SPEF, sign-off after it. On the engine's scan inputs the reference arrived
  at 392.2 ps in the flow and 400.0 ps at sign-off.

The derates, the SDC, the SRAM views and propagated clocks were the same on both sides. Sign-off reads its
own copy of the sequential libraries, in which the clock gate's ``when`` conditions are empty. No endpoint
showed a difference from that.

Fix
---

- ``tools/hooks/constraints.tcl`` now aims the layout timer at a sign-off by tables alone, and both hooks
  turn off the joint switching of inputs. ``tools/README.rst`` names the settings.
- ``flow/extract.tcl`` runs sign-off's extractor on a routed DEF with the cut resistances of
  ``flow/common.tcl``. The eco stage extracts ``route.def`` and the final stage ``final.def`` through it. Its
  SPEF equals sign-off's ``parasitics/SS.spef`` line for line after the header at all three levels.
- After the SPEF, the eco and final stages read the constraints again and then the SPEF once more, as
  sign-off does. ``flow/views.tcl`` reads the SPEF before the constraints too.

No constraint or target changed.

Results
-------

Slack is in ps. "Top 20" is the largest difference from sign-off over its 20 worst endpoints of that check.
The last two columns are from tc-after: the largest difference over every internal endpoint, and the flow's
slack less sign-off's over the output ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Sign-off worst
     - tc-before worst
     - tc-after worst
     - Top 20, before
     - Top 20, after
     - All internal, after
     - Output ports, after
   * - engine
     - setup, SS
     - -13.3
     - -457.1
     - -13.9
     - 409.0
     - 0.6
     - 0.8
     - -45.4 to -40.2
   * - engine
     - hold, FF
     - 10.6
     - 1.3
     - 10.6
     - 7.1
     - 0.0
     - 6.0
     - -21.6 to -18.9
   * - dispatch
     - setup, SS
     - 12.6
     - -39.6
     - 14.3
     - 52.2
     - 1.7
     - 1.7
     - -42.3 to -1.7
   * - dispatch
     - hold, FF
     - 13.3
     - 7.7
     - 13.3
     - 5.6
     - 0.0
     - 3.1
     - -20.3 to -0.1
   * - top
     - setup, SS
     - 191.5
     - 15.6
     - 138.6
     - 195.5
     - 0.2
     - 0.5
     - -93.0 to -21.6
   * - top
     - hold, FF
     - 4.3
     - 3.7
     - 4.3
     - 2.1
     - 0.0
     - 0.3
     - -44.8 to -11.4

The final stage's own report gives the same worst figures as tc-after (``build/LEVEL/final.timing.rpt``)::

   cipher_engine     before: setup_slack_slow_ps -457.1   hold_slack_fast_ps 1.3
                     after:  setup_slack_slow_ps -13.9    hold_slack_fast_ps 10.6
   session_dispatch  before: setup_slack_slow_ps -39.6    hold_slack_fast_ps 7.7
                     after:  setup_slack_slow_ps 14.3     hold_slack_fast_ps 13.3
   crypto_tile       before: setup_slack_slow_ps 15.6     hold_slack_fast_ps 3.7
                     after:  setup_slack_slow_ps 138.6    hold_slack_fast_ps 4.3

Over sign-off's 20 worst endpoints of each check, tc-after is within 1.7 ps of sign-off at every level. Over
every internal endpoint, setup is within 1.7 ps at every level, and hold within 0.3 ps at the top, 3.1 ps at
dispatch and 6.0 ps at the engine (see below).

The engine's view
-----------------

Written by tc-views, the engine's slow view gives a minimum period of 1,246.0 ps, within the 1,250 ps period
(typical 987.4 ps, fast 845.5 ps). The slack of ``rk_base[0]`` is +4.0 ps there and +4.1 ps at sign-off. The
view's mean register latency at the slow corner moved from 355.1 ps to 353.3 ps. tc-top-views passed the
top's ``min_period/func/SS`` with it::

   u_engine_0/clk                          1.250000    1.245974    0.004026 (MET)
   figures: period_ns=1.25 setup_slack_ns=0.19315 hold_slack_ns=0.004311

That run failed only on the pending row of this item, which had nothing left under it, so the row is gone
from ``signoff/pending``. The top re-timed by the fixed flow on the new views agrees with tc-top-views as
closely as tc-after does with top-full-6 (within 0.2 ps over the 20 worst setup endpoints).

What is still apart
-------------------

- Output ports. For an output delay counted from a reference register, the layout timer takes that
  register's early clock arrival for setup and its late arrival for hold. Sign-off takes the late one for
  setup and the early one for hold. The flow therefore reads every output port worse than sign-off, by the
  early and late spread at the reference register: 40 to 45 ps in setup and 19 to 22 ps in hold on the
  engine, up to 42 and 20 ps on dispatch, and 22 to 93 ps and 11 to 45 ps on the top, whose reference
  register sits behind 500 to 600 ps of tree. No output port is among sign-off's 20 worst endpoints at any
  level. On the top the flow's 20 worst setup endpoints are output ports, though, with ``scan_out[16]`` at
  138.6 ps against 231.5 ps at sign-off. No setting of the layout tool was found that changes this, and the
  SDC is shared with sign-off, so it stays. The flow errs on the safe side here, and repairs may spend cells
  on output paths that sign-off passes. Release 1.2 corrects this in the flow's reading of the constraints
  (section "Output ports, release 1.2").
- Both corners in one session. The design links to the slow libraries, and the fast RVT library of simple
  gates has an unconditional arc on XOR2 and XNOR2 that the slow one lacks, which the two-corner session
  drops. With both corners loaded the port budget reference is also one register for both corners. Together
  they leave a few of the engine's hold endpoints up to 6.0 ps better in the flow than at sign-off, all with
  over 60 ps of slack. A session with the fast corner alone agreed within 0.3 ps at every internal endpoint.
  Views and sign-off time one corner a session, so the views are not affected.
- Hold margin. The engine's level settings repair hold to 0 ps, a value chosen while the flow's timer still
  counted crosstalk. With the flow now reading hold as sign-off does, that leaves no margin at the engine. The
  level settings were left unchanged.

A layout of the fixed flow
--------------------------

Run tc-rebuild built the engine from synthesis to its final stage with the fixed flow,
``make engine-final BUILD=build/rebuild NUM_THREADS=4``, and
``signoff run signoff/cipher_engine.toml --only timing --out build/signoff-timing-engine -j 2`` judged it. The
flow's final stage read -48.0 ps of setup and 8.4 ps of hold, and sign-off -46.9 ps and 8.4 ps::

   flow:     u_datapath.or_rk_address[0]$_DFF_P_/SI ... -48.00 (VIOLATED)
   sign-off: fail setup/func/SS: -0.046931 ns (at least 0), scan_in[11] to u_datapath.or_rk_address[0]$_DFF_P_/SI;
             2 of 13186 endpoints miss, by 0.09245 ns in all

Over every internal endpoint the two agree within 1.3 ps in setup, and hold within 6.8 ps as above. Two
output ports come among sign-off's 20 worst setup endpoints there, ``scan_out[1]`` and ``scan_out[2]``, and
the flow reads them 47.0 ps worse, as described above. This layout misses by more than engine-31 on scan input
paths, and sign-off found 23 pins over the slew limit at SS against 15. Those paths were not
looked into further. Its slow view, written by ``flow/views.tcl``, gives a minimum period of 1,209.8 ps.

What was not run
----------------

Place and route was run again for the engine alone (tc-rebuild). Every stage script times with the new hook,
so the next build changes every layout. The dispatch views, flat timing and the shift mode were not written or
compared again. ``flow/flat_timing.tcl`` runs neither hook, so its sessions still time inputs that switch
together. Every SRAM path rests on the typical-only SRAM models, so those slacks are estimates at both
corners.

Output ports, release 1.2
-------------------------

Release 1.2 takes the output ports out of the list above. The flow's timer now reads every output port of the
three levels within 3.1 ps of sign-off in setup at SS and hold at FF, where it read them 10 to 74 ps worse.

Cause
~~~~~

Every output delay of the SDC counts from the register that ``at_mean_arrival`` names with ``-reference_pin``.
Sign-off (OpenSTA) takes that register's late clock arrival for setup and its early one for hold, with no
reconvergence credit. The layout tool takes the early arrival for setup and the late one for hold, and then
gives the credit for the clock tree that the launching register shares with the reference register. The flow
therefore read each port worse by the early and late spread of the reference register's clock path below the
part that it shares with the launching register. That is 43.5 ps at every output port of the engine, and at the
top up to 73.7 ps, nearly the whole spread, for the ports that the partitions drive. Run corr-paths read the
top's layout at SS alone with its SDC, once in the layout tool and once in OpenROAD, as sign-off reads it. The
capture side of ``egr_data[1]`` shows the two readings, and sign-off's list has 365.6 ps there too::

   layout tool:  2.27 1682.79 ^ u_merge.g_engine[2].u_buffer.g_entry[1].ctrl[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                37.89 1685.68   clock reconvergence pessimism
                       329.28   slack (MET)
   OpenROAD:     2.03 1756.91 ^ u_ingress_buffer.g_entry[1].data[96]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.00 1721.91   clock reconvergence pessimism
                       365.57   slack (MET)

The reference registers differ because each reading chooses its own register nearest the mean arrival. No
setting of the layout tool changes which arrival it takes, by its own help on port delays, timing aims and
virtual clocks, and by trials of two of its timer variables.

Fix
~~~

``read_mode_constraints`` in ``flow/common.tcl`` reads a mode's SDC and the hook, and then corrects each output
delay that has a reference pin, port by port. It first states the delay against the clock edge alone, less the
reference register's arrival as sign-off takes it (the late one for ``-max``, the early one for ``-min``), which
gives sign-off's required time at each port. It then states the delay against the same register again, less
the difference between that required time and the layout tool's. The budget thus still follows the register's
arrival when a stage re-estimates its wires after reading the constraints. The register is the one that the
reading chose, so every reading of the constraints is corrected afresh. A delay with ``-clock_fall``,
``-add_delay`` or a latency option beside a reference pin, a port with referenced and plain output delays, or a
missing clock arrival stops the session.

The stages (through ``read_constraints`` and ``repair_shift_hold``), ``flow/views.tcl`` and
``flow/flat_timing.tcl`` read their constraints this way, in both modes. ``flow/handoff_sdc.tcl`` runs in
OpenROAD, which times the reference pin as sign-off does, so the hand-off SDC is written as before. The SDC
files and the layout tool's settings are unchanged.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What and how
   * - corr-paths
     - The top's DEF and SPEF of corr-before read at SS alone with ``constraints/crypto_tile.func.sdc`` and
       no hook, in the layout tool and in OpenROAD, and the paths to two output ports reported in full.
   * - corr-before
     - Release 1.1's final databases from signoff-make-5 (the engine and the top of release 1.0, and dispatch
       after the ECO) copied as each level's ``eco.odb``, and the final stage run again with the flow of
       commit f756cac, ``env LEVEL=LEVEL BUILD_DIR=BUILD/LEVEL LAYOUT_HOOKS=tools/hooks $(LAYOUT)
       flow/final.tcl`` with ``$(LAYOUT)`` as ``tools/tools.mk`` gives it and 4 threads (dispatch with
       ``ABSTRACT_SCRIPT=tools/abstract.tcl``). The top ran first, on the partition views that sign-off of
       release 1.1 read. In the same session ``report_checks -to [all_outputs] -format end`` listed every
       output port's slack at each corner. Each DEF came out equal to the one that sign-off read.
   * - corr-after
     - The same with commit d6b2001.
   * - corr-corners
     - The final databases of corr-after read in sessions of one corner and of both corners, in both modes,
       with the constraints read as the flow of d6b2001 reads them, and for both corners also as f756cac read
       them. Every output port's slack was listed as above.
   * - corr-flat
     - ``flow/flat_timing.tcl`` of d6b2001 on corr-after's top, both analyses, both modes, SS and FF, with
       release 1.1's partition views, and ``scripts/flat_timing.py`` on the results.
   * - corr-views
     - ``flow/views.tcl`` of d6b2001 at the three corners of each level, from corr-after's final databases.
   * - corr-eco
     - The engine's eco stage of d6b2001 on release 1.1's ``route.odb``, which reads both modes' constraints.
   * - corr-cts
     - The engine's place stage of d6b2001 on release 1.1's ``stitch.odb``, and its cts stage on the result
       with d6b2001 and with f756cac.

Sign-off's figures are those of signoff-make-5 at ``cipher_engine``, ``session_dispatch_eco`` and
``crypto_tile_eco`` (the output ports in their ``timing/MODE/CORNER`` endpoint lists).

Results
~~~~~~~

Slack is in ps. "Flow less sign-off" is the range of the flow's slack less sign-off's over every output port of
the level, from the final stage: 161 at the engine, 678 at dispatch and 229 at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Worst port, sign-off
     - Worst port, corr-before
     - Worst port, corr-after
     - Flow less sign-off, before
     - Flow less sign-off, after
   * - engine
     - setup, SS
     - 145.7
     - 102.3
     - 148.8
     - -43.6 to -43.4
     - +2.9 to +3.1
   * - engine
     - hold, FF
     - 42.6
     - 21.0
     - 43.6
     - -21.7 to -21.6
     - +0.9 to +1.0
   * - dispatch
     - setup, SS
     - 111.0
     - 80.6
     - 112.3
     - -42.4 to -22.3
     - +1.2 to +1.4
   * - dispatch
     - hold, FF
     - 39.6
     - 18.7
     - 39.9
     - -21.0 to -10.5
     - +0.2 to +0.3
   * - top
     - setup, SS
     - 150.3
     - 76.6
     - 150.0
     - -73.7 to -30.8
     - -0.3 to +0.2
   * - top
     - hold, FF
     - 64.9
     - 36.0
     - 65.0
     - -41.2 to -18.5
     - -0.1 to +0.2

The final stage's worst slacks did not change, since no output port is the worst endpoint of a level
(engine 53.1 and 6.2 ps, dispatch 57.5 and 2.8 ps, top 2.8 and 6.2 ps, setup at SS and hold at FF, in both
runs). The rest is the reference register. The engine's reading chose one whose late arrival at SS is 337.8 ps,
where sign-off's register arrives at 334.7 ps, both read in the same session.

Shift mode gives the same differences as the functional mode in every session of corr-corners, since its output
delays count from the same register. Sessions of one corner in corr-corners, with the stages' hook, read every
output port within 3.5 ps of sign-off at both corners and in both modes: -1.6 to +3.5 ps at the engine, -0.3 to
+2.3 ps at dispatch and -0.2 to +1.0 ps at the top. Flat timing of corr-flat now reads the top's output ports as
sign-off does, where it read them as the layout tool did:

.. list-table::
   :header-rows: 1

   * - Worst output port
     - Sign-off
     - Flat, release 1.1 (signoff-make-5)
     - Flat, corr-flat
   * - setup, SS
     - 150.3
     - 76.3
     - 151.2
   * - hold, FF
     - 64.9
     - 35.9
     - 65.0

The flat and view analyses still agree within 0.13 ps in the functional mode, and ``scripts/flat_timing.py``
passed. The functional worst setup at FF is now an input port's path (375.7 ps) instead of an output port's. The
views of corr-views are equal to those of signoff-make-5 at both partitions and all three corners, and the top's
at SS and FF equal those that f756cac writes from the same database, since a timing model does not depend on
the output delays. The eco stage of corr-eco wrote the same ``eco.def`` as signoff-make-5.

What is still apart
~~~~~~~~~~~~~~~~~~~

A session of both corners holds one output delay for both, and the stages time in such sessions. The
corrections are therefore taken where each check is signed off, setup at SS and hold at FF. The needed
correction grows with the clock latency, so at the other two checks the stages read output ports apart from
sign-off, as corr-corners shows:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at FF, before
     - Setup at FF, after
     - Hold at SS, before
     - Hold at SS, after
   * - engine
     - -22.1 to -22.0
     - +24.4 to +24.5
     - -42.6 to -42.5
     - -20.0 to -19.9
   * - dispatch
     - -20.9 to -10.3
     - +13.3 to +22.9
     - -42.2 to -22.2
     - -21.0 to -11.5
   * - top
     - -41.2 to -18.4
     - +12.1 to +32.5
     - -73.5 to -30.6
     - -32.4 to -12.0

These are up to 32.5 ps apart. Setup at FF now reads better than sign-off, where sign-off leaves the output ports
at least 232.6 ps at every level. Exact figures at both corners in one session would need a constraint mode for
each corner, which the stage scripts do not set up. The corrections are measured on the wires of the reading. A
stage that reads the constraints before estimating its wires (``load_stage``) keeps the correction of the unwired
tree until it reads the constraints again. On the engine the unwired reading corrected the ports by 38.0 ps and
the wired one by 46.5 ps. Stages before the tree have no reference pin and are unchanged.

The stages change the layouts from the clock tree on. In corr-cts the place stage gave the worst slacks of
signoff-make-5 (74.3 ps setup, -1.3 ps hold), and so did the cts stage with f756cac (67.0 ps and 7.8 ps), with the
same 1,999 hold buffers. With d6b2001 the first hold repair of the cts stage inserted 48 buffers instead of 45,
and the stage ended at 52.5 ps setup and 7.3 ps hold with 2,024 hold buffers, the worst setup endpoint inside the
datapath in both. One run of a stage cannot tell whether that is more than the spread of the repair's choices, and
no layout was routed with the correction, so what it saves in repair at the output ports is not yet known.

Check under make signoff
~~~~~~~~~~~~~~~~~~~~~~~~

``make timer-correlation`` holds release 1.2's target for output ports, and ``make signoff`` runs it after
``release-targets``. For each level and mode, ``flow/port_slack.tcl`` reads the final layout at both corners
with its constraints as the stages read them, and lists every output port's slack in setup at SS and hold at FF.
``scripts/timer_correlation.py`` compares these with the output port slacks in the timing reports of the level's
sign-off run under ``build/signoff``. It fails where a port differs by more than 10 ps and
``target-timer-correlation`` is not pending, or where a report is missing, unparsed, short of a port, or from a
sign-off run that read another layout, SDC or partition view than the build holds.

Run corr-check built the three levels from commit c7edbbe with ``make top-final handoff NUM_THREADS=4
VIEW_THREADS=4``, ran ``signoff run signoff/LEVEL.toml --only timing -j 2 --out build/signoff/LEVEL`` at each
level, and then ``make timer-correlation``. All 12 comparisons passed. Flow less sign-off, in ps, was the same
in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports timed
     - Setup, SS
     - Hold, FF
   * - engine
     - 161
     - -0.1 to +0.1
     - -1.5 to -1.4
   * - dispatch
     - 678
     - -0.2 to +0.2
     - -0.4 to -0.3
   * - top
     - 229
     - +0.6 to +1.1
     - +0.3 to +0.6

Seven outputs of the top (``egr_sb[8]`` to ``egr_sb[15]`` except ``egr_sb[12]``) are driven by tie cells and
have no path for either timer. A copy of the engine's functional SS report with ``rsp_data[71]`` made 20 ps
better failed the check (-20.1 to +0.1 ps, 1 port over 10 ps), as did copies with a port removed, a slack
unreadable and the top's layout digest changed. Setup at FF, hold at SS and the typical corner are not compared,
and corr-corners shows the first two up to 32.5 ps apart. In the same run the top missed setup at SS by 39.2 ps
inside the tile (``u_merge`` to ``u_egress_station``), read alike by the flow's final stage and by sign-off.

Endpoint tables
---------------

Each table lists sign-off's 20 worst endpoints of one check, with the flow's slack at the same endpoint in
tc-before and tc-after.

.. list-table:: cipher_engine, 20 worst setup endpoints at SS by sign-off (engine-full-5), slack in ps
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
     - After minus sign-off
   * - ``u_sequencer.config_data[112]$_DFFE_PP_/SI``
     - -13.3
     - -110.8
     - -13.9
     - -0.6
   * - ``u_datapath.x1_rk_address[1]$_DFF_P_/SI``
     - -4.3
     - -78.9
     - -4.7
     - -0.4
   * - ``u_datapath.or_rk_address[0]$_DFF_P_/SI``
     - -2.3
     - -78.2
     - -2.8
     - -0.4
   * - ``u_sequencer.rk_base[0]$_DFFE_PP_/D``
     - 4.1
     - -402.4
     - 4.0
     - -0.1
   * - ``u_sequencer.rk_base[1]$_DFFE_PP_/D``
     - 5.4
     - -401.9
     - 5.3
     - -0.1
   * - ``u_sequencer.rk_base[3]$_DFFE_PP_/D``
     - 6.0
     - -400.8
     - 5.9
     - -0.1
   * - ``u_datapath.x1_side_entry[0]$_DFF_P_/SI``
     - 7.2
     - -74.2
     - 6.8
     - -0.4
   * - ``u_sequencer.swap[0]$_DFFE_PP_/D``
     - 11.9
     - -397.1
     - 11.6
     - -0.3
   * - ``in_data[103]$_DFF_P_/D``
     - 28.8
     - -0.7
     - 28.2
     - -0.6
   * - ``in_data[40]$_DFF_P_/D``
     - 29.7
     - 0.8
     - 29.2
     - -0.6
   * - ``in_data[39]$_DFF_P_/D``
     - 30.4
     - -0.1
     - 29.8
     - -0.5
   * - ``in_data[98]$_DFF_P_/D``
     - 31.7
     - 4.8
     - 31.1
     - -0.6
   * - ``u_response.g_queue[1].stored[81]$_DFF_P_/SI``
     - 31.8
     - -33.8
     - 31.2
     - -0.6
   * - ``in_data[54]$_DFF_P_/D``
     - 31.9
     - 4.5
     - 31.3
     - -0.5
   * - ``in_data[70]$_DFF_P_/D``
     - 32.2
     - 5.6
     - 31.6
     - -0.5
   * - ``in_data[57]$_DFF_P_/D``
     - 32.9
     - 7.8
     - 32.3
     - -0.6
   * - ``in_data[63]$_DFF_P_/D``
     - 33.7
     - 8.3
     - 33.2
     - -0.5
   * - ``in_ctrl[4]$_DFF_P_/D``
     - 35.6
     - 6.0
     - 35.0
     - -0.5
   * - ``in_data[12]$_DFF_P_/D``
     - 36.2
     - 3.1
     - 35.6
     - -0.6
   * - ``in_data[76]$_DFF_P_/D``
     - 36.4
     - 14.2
     - 35.8
     - -0.5

.. list-table:: cipher_engine, 20 worst hold endpoints at FF by sign-off (engine-full-5), slack in ps
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
     - After minus sign-off
   * - ``u_response.rsp_ctrl[2]$_SDFFE_PP0P_/SI``
     - 10.6
     - 5.8
     - 10.6
     - +0.0
   * - ``u_response.g_thread[1].g_word[3].stored[20]$_DFF_P_/SI``
     - 11.6
     - 7.3
     - 11.6
     - -0.0
   * - ``u_response.g_thread[0].g_word[3].stored[20]$_DFF_P_/SI``
     - 11.8
     - 7.4
     - 11.8
     - +0.0
   * - ``u_response.g_thread[0].g_word[3].stored[8]$_DFF_P_/SI``
     - 11.9
     - 7.5
     - 11.9
     - +0.0
   * - ``u_response.g_thread[1].g_word[0].stored[12]$_DFF_P_/SI``
     - 12.0
     - 7.5
     - 12.0
     - +0.0
   * - ``u_response.rsp_data[82]$_DFF_P_/SI``
     - 12.0
     - 5.9
     - 12.0
     - +0.0
   * - ``u_datapath.u_register_file.g_file[1].g_entry[2].g_stored.stored[30]$_DFF_P_/SI``
     - 12.2
     - 7.9
     - 12.2
     - -0.0
   * - ``u_datapath.u_register_file.g_file[3].g_entry[0].g_stored.stored[24]$_DFF_P_/SI``
     - 12.3
     - 7.6
     - 12.3
     - -0.0
   * - ``u_response.g_thread[0].g_word[0].stored[26]$_DFF_P_/SI``
     - 12.4
     - 8.1
     - 12.4
     - +0.0
   * - ``u_response.g_thread[1].g_word[3].stored[19]$_DFF_P_/SI``
     - 12.4
     - 7.8
     - 12.4
     - -0.0
   * - ``u_sequencer.retire_last[1]$_DFFE_PP_/SI``
     - 12.5
     - 7.9
     - 12.5
     - -0.0
   * - ``u_datapath.u_register_file.g_file[7].g_entry[6].g_stored.stored[15]$_DFF_P_/SI``
     - 12.5
     - 8.2
     - 12.5
     - -0.0
   * - ``u_response.g_thread[0].g_word[0].stored[11]$_DFF_P_/SI``
     - 12.6
     - 8.1
     - 12.6
     - +0.0
   * - ``u_response.g_thread[1].g_word[0].stored[5]$_DFF_P_/SI``
     - 12.6
     - 8.1
     - 12.6
     - +0.0
   * - ``u_input_buffer.g_entry[1].stored[42]$_DFF_P_/SI``
     - 12.7
     - 7.7
     - 12.7
     - +0.0
   * - ``u_datapath.u_register_file.g_file[4].g_entry[0].g_stored.stored[31]$_DFF_P_/SI``
     - 12.8
     - 8.4
     - 12.8
     - +0.0
   * - ``u_response.rsp_data[109]$_DFF_P_/SI``
     - 12.8
     - 5.7
     - 12.8
     - -0.0
   * - ``u_datapath.u_register_file.g_file[2].g_entry[0].g_stored.stored[13]$_DFF_P_/SI``
     - 12.9
     - 7.5
     - 12.9
     - +0.0
   * - ``u_input_buffer.g_entry[5].stored[118]$_DFF_P_/SI``
     - 12.9
     - 8.2
     - 12.9
     - -0.0
   * - ``u_response.g_thread[0].g_word[0].stored[6]$_DFF_P_/SI``
     - 12.9
     - 7.9
     - 12.9
     - +0.0

.. list-table:: session_dispatch, 20 worst setup endpoints at SS by sign-off (dispatch-full-8), slack in ps
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
     - After minus sign-off
   * - ``u_input_stage.port_valid$_SDFF_PP0_/D``
     - 12.6
     - -39.6
     - 14.3
     - +1.7
   * - ``clockgate$_802/ENA``
     - 18.0
     - -19.3
     - 19.6
     - +1.6
   * - ``clockgate$_798/ENA``
     - 18.0
     - -19.2
     - 19.6
     - +1.6
   * - ``clockgate$_804/ENA``
     - 19.5
     - -18.8
     - 21.1
     - +1.6
   * - ``clockgate$_782/ENA``
     - 22.1
     - -13.2
     - 23.7
     - +1.6
   * - ``clockgate$_800/ENA``
     - 24.5
     - -11.6
     - 26.1
     - +1.6
   * - ``clockgate$_801/ENA``
     - 24.7
     - -11.4
     - 26.3
     - +1.6
   * - ``clockgate$_791/ENA``
     - 25.0
     - -11.2
     - 26.6
     - +1.6
   * - ``clockgate$_794/ENA``
     - 25.1
     - -11.0
     - 26.7
     - +1.6
   * - ``clockgate$_796/ENA``
     - 25.2
     - -10.9
     - 26.8
     - +1.6
   * - ``clockgate$_799/ENA``
     - 25.3
     - -10.8
     - 26.9
     - +1.6
   * - ``clockgate$_793/ENA``
     - 25.3
     - -13.0
     - 26.9
     - +1.6
   * - ``clockgate$_797/ENA``
     - 25.3
     - -10.9
     - 26.9
     - +1.6
   * - ``clockgate$_792/ENA``
     - 25.5
     - -10.7
     - 27.1
     - +1.6
   * - ``clockgate$_803/ENA``
     - 25.7
     - -10.2
     - 27.3
     - +1.6
   * - ``clockgate$_785/ENA``
     - 26.4
     - -10.2
     - 28.0
     - +1.6
   * - ``clockgate$_787/ENA``
     - 26.5
     - -10.1
     - 28.1
     - +1.6
   * - ``clockgate$_790/ENA``
     - 26.5
     - -10.1
     - 28.1
     - +1.6
   * - ``clockgate$_795/ENA``
     - 26.6
     - -10.1
     - 28.2
     - +1.6
   * - ``clockgate$_789/ENA``
     - 26.6
     - -10.0
     - 28.2
     - +1.6

.. list-table:: session_dispatch, 20 worst hold endpoints at FF by sign-off (dispatch-full-8), slack in ps
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
     - After minus sign-off
   * - ``u_done_queue.port_beat[36]$_DFFE_PP_/SI``
     - 13.3
     - 7.7
     - 13.3
     - +0.0
   * - ``g_request[3].u_request_port.req_ctrl[28]$_DFFE_PP_/SI``
     - 13.3
     - 8.9
     - 13.3
     - +0.0
   * - ``g_request[3].u_request_port.req_ctrl[27]$_DFFE_PP_/SI``
     - 13.5
     - 8.9
     - 13.5
     - -0.0
   * - ``u_forwarding.older_value[91]$_DFFE_PP_/SI``
     - 13.6
     - 8.1
     - 13.6
     - +0.0
   * - ``g_request[2].u_request_port.req_ctrl[25]$_DFFE_PP_/SI``
     - 13.6
     - 8.9
     - 13.6
     - +0.0
   * - ``g_request[0].u_request_port.req_ctrl[27]$_DFFE_PP_/SI``
     - 13.6
     - 9.0
     - 13.7
     - +0.0
   * - ``g_request[3].u_request_port.req_ctrl[29]$_DFFE_PP_/SI``
     - 13.7
     - 8.9
     - 13.7
     - +0.0
   * - ``g_request[2].u_request_port.req_ctrl[30]$_DFFE_PP_/SI``
     - 14.0
     - 9.2
     - 14.0
     - -0.0
   * - ``g_request[2].u_request_port.req_ctrl[20]$_DFFE_PP_/SI``
     - 14.1
     - 9.2
     - 14.1
     - +0.0
   * - ``g_request[0].u_request_port.req_ctrl[28]$_DFFE_PP_/SI``
     - 14.1
     - 9.0
     - 14.1
     - -0.0
   * - ``g_request[0].u_request_port.req_data[15]$_DFFE_PP_/SI``
     - 14.2
     - 9.3
     - 14.2
     - -0.0
   * - ``g_request[0].u_request_port.req_ctrl[21]$_DFFE_PP_/SI``
     - 14.2
     - 9.1
     - 14.2
     - +0.0
   * - ``g_request[2].u_request_port.req_ctrl[32]$_DFFE_PP_/SI``
     - 14.2
     - 9.0
     - 14.2
     - -0.0
   * - ``g_request[3].u_request_port.req_ctrl[24]$_DFFE_PP_/SI``
     - 14.2
     - 9.1
     - 14.2
     - +0.0
   * - ``g_request[2].u_request_port.req_data[125]$_DFFE_PP_/SI``
     - 14.3
     - 9.3
     - 14.3
     - +0.0
   * - ``g_request[3].u_request_port.req_ctrl[32]$_DFFE_PP_/SI``
     - 14.4
     - 9.3
     - 14.4
     - +0.0
   * - ``g_request[2].u_request_port.req_data[90]$_DFFE_PP_/SI``
     - 14.4
     - 9.3
     - 14.4
     - -0.0
   * - ``g_request[2].u_request_port.req_ctrl[27]$_DFFE_PP_/SI``
     - 14.5
     - 9.2
     - 14.5
     - -0.0
   * - ``g_request[0].u_request_port.req_data[14]$_DFFE_PP_/SI``
     - 14.5
     - 9.3
     - 14.5
     - -0.0
   * - ``g_request[2].u_request_port.req_data[116]$_DFFE_PP_/SI``
     - 14.5
     - 9.3
     - 14.5
     - -0.0

.. list-table:: crypto_tile, 20 worst setup endpoints at SS by sign-off (top-full-6), slack in ps
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
     - After minus sign-off
   * - ``u_engine_3/scan_in[2]``
     - 191.5
     - 149.4
     - 191.6
     - +0.1
   * - ``u_engine_0/scan_in[2]``
     - 198.6
     - 162.3
     - 198.7
     - +0.1
   * - ``u_dispatch/in_data[33]``
     - 200.6
     - 16.0
     - 200.5
     - -0.1
   * - ``g_far[3].u_station.engine_data[52]$_DFF_P_/SI``
     - 202.7
     - 167.5
     - 202.8
     - +0.1
   * - ``u_engine_3/scan_in[12]``
     - 202.8
     - 161.7
     - 202.9
     - +0.1
   * - ``u_merge.done_credits[3]$_SDFF_PP0_/D``
     - 204.4
     - 140.6
     - 204.2
     - -0.2
   * - ``u_dispatch/in_data[18]``
     - 205.0
     - 21.3
     - 204.9
     - -0.1
   * - ``u_engine_2/scan_in[2]``
     - 205.2
     - 174.5
     - 205.3
     - +0.1
   * - ``g_far[2].u_station.engine_data[126]$_DFF_P_/SI``
     - 206.1
     - 179.5
     - 206.2
     - +0.1
   * - ``u_engine_3/scan_in[11]``
     - 206.4
     - 165.6
     - 206.5
     - +0.1
   * - ``u_engine_2/scan_in[12]``
     - 206.7
     - 171.7
     - 206.7
     - +0.1
   * - ``u_engine_1/scan_in[14]``
     - 207.0
     - 160.1
     - 207.0
     - +0.1
   * - ``u_engine_0/scan_in[12]``
     - 209.4
     - 176.7
     - 209.5
     - +0.1
   * - ``u_dispatch/in_data[93]``
     - 209.5
     - 20.5
     - 209.5
     - -0.0
   * - ``u_dispatch/in_data[20]``
     - 210.0
     - 23.1
     - 210.0
     - -0.0
   * - ``u_dispatch/in_data[2]``
     - 211.1
     - 15.6
     - 211.0
     - -0.1
   * - ``u_engine_1/scan_in[11]``
     - 211.7
     - 163.9
     - 211.7
     - +0.1
   * - ``u_engine_3/scan_in[13]``
     - 211.8
     - 154.8
     - 211.9
     - +0.1
   * - ``u_dispatch/in_data[55]``
     - 214.1
     - 19.6
     - 213.8
     - -0.2
   * - ``u_engine_0/scan_in[11]``
     - 214.1
     - 183.1
     - 214.2
     - +0.1

.. list-table:: crypto_tile, 20 worst hold endpoints at FF by sign-off (top-full-6), slack in ps
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
     - After minus sign-off
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[37]$_DFF_P_/SI``
     - 4.3
     - 3.7
     - 4.3
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[24]$_DFF_P_/SI``
     - 5.1
     - 3.9
     - 5.1
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[46]$_DFF_P_/SI``
     - 5.2
     - 4.1
     - 5.2
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].ctrl[7]$_DFF_P_/SI``
     - 5.4
     - 4.0
     - 5.4
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[31]$_DFF_P_/SI``
     - 5.4
     - 4.5
     - 5.4
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[52]$_DFF_P_/SI``
     - 5.9
     - 4.6
     - 5.9
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].ctrl[13]$_DFF_P_/SI``
     - 6.1
     - 4.6
     - 6.2
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[38]$_DFF_P_/SI``
     - 6.9
     - 5.0
     - 6.8
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[78]$_DFF_P_/SI``
     - 6.9
     - 5.8
     - 6.9
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].ctrl[5]$_DFF_P_/SI``
     - 7.1
     - 4.9
     - 7.1
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[80]$_DFF_P_/SI``
     - 7.4
     - 5.9
     - 7.4
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[45]$_DFF_P_/SI``
     - 7.6
     - 5.7
     - 7.6
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].data[0]$_DFF_P_/SI``
     - 7.6
     - 6.9
     - 7.6
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[1].data[47]$_DFF_P_/SI``
     - 8.1
     - 6.6
     - 8.2
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[1].data[120]$_DFF_P_/SI``
     - 8.3
     - 7.7
     - 8.3
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[1].data[54]$_DFF_P_/SI``
     - 8.3
     - 7.4
     - 8.3
     - -0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].ctrl[3]$_DFF_P_/SI``
     - 8.5
     - 8.1
     - 8.5
     - -0.0
   * - ``u_merge.g_engine[3].u_buffer.g_entry[1].data[55]$_DFF_P_/SI``
     - 8.5
     - 8.1
     - 8.5
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[1].data[11]$_DFF_P_/SI``
     - 8.6
     - 7.5
     - 8.6
     - +0.0
   * - ``u_merge.g_engine[0].u_buffer.g_entry[0].ctrl[4]$_DFF_P_/SI``
     - 8.6
     - 7.9
     - 8.6
     - -0.0

