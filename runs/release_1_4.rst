Release 1.4
===========

Release 1.4 respins every level of release 1.3 with spare cells, for later metal-only changes, and keeps the
900 MHz grade (1.111 ns). This record gathers its runs, starting with two questions left open by release 1.3.

Trials with spare cells
-----------------------

Each trial rebuilt every level from synthesis with ``make -j3 handoff`` in a working build folder (8 threads), then
ran ``make flat-timing`` and ``make check-budgets``. The figures are the flow's own timer at the final stage
(setup at SS, hold at FF, ps) unless marked as sign-off's.

Spare-trial-1 (commit 7140977) is release 1.3's flow with the spare clusters added after global placement
(specification, "Spare cells"): 39 clusters in the engine, 28 in dispatch and 16 at the top. ``make signoff`` ran on
its build without ``--record``. Sign-off passed at every level (29, 30 and 30 checks) with the spares in the final
netlists, ``equiv``, ``rtl``, ``structure`` and ``lvs`` included, and every own check of that list passed. The check
of the spares, written beside it, passed at every level on that build. Adding the clusters after global placement
left the legalizer's largest move as it was in the engine (15.3 um) and dispatch (11.1 um).

.. list-table:: Trials, flow's final stage and sign-off
   :header-rows: 1

   * - Run
     - Change
     - Engine
     - Dispatch
     - Top on the views
     - Flat
     - ``check-budgets``
   * - spare-trial-1
     - spare clusters
     - +22.9 / +6.8 (sign-off +22.4 / +6.7)
     - +3.2 / +5.1 (sign-off +3.3 / +4.2)
     - +125.0 / +10.4 (sign-off +124.6 / +10.8)
     - +46.6 / +6.2
     - passed
   * - spare-trial-2
     - minimums of section "Port budgets", repair after routing with its own margins of 15 and 7 ps
     - -5.4 / +11.2
     - -33.4 / +11.5
     - +92.4 / +13.2
     - +46.6 / +11.2
     - passed
   * - spare-trial-3
     - hold margin through the hold uncertainty, hold buffers taken out on paths short of setup
     - +22.9 / +6.8
     - +15.5 / +6.5
     - +106.0 / +9.0
     - +46.6 / +6.8
     - failed, two groups
   * - spare-trial-4
     - dispatch's ingress and the engine's ``scan_en`` minimums derived again
     - +23.5 / +7.8 (sign-off +23.4 / +7.8)
     - +15.9 / +4.1 (sign-off +14.2 / +4.3)
     - +112.4 / +10.9
     - +53.9 / +5.7
     - passed

Spare-trial-1 gave sign-off +3.3 ps of setup and +4.2 ps of hold in dispatch, short of the 10 ps and 3 ps that a
metal-only change needs (specification, "Margins for metal-only changes"), and its top widened five groups' spread,
so five minimums went lower. In spare-trial-2 the repair after routing was given margins of 15 ps (setup) and 7 ps
(hold) as its own. It inserted 241 and 128 hold buffers in the engine and 812 in dispatch, because with a positive
margin it also pads endpoints that meet it for coupling and variation. The engine's port registers then missed setup
by 5.4 ps, and dispatch's request credit paths by 33.4 ps. Those paths were already at -27.4 ps before the repair:
the lower request credit minimum had made the tree stage pad them on estimated wires and clock arrivals, and on the
routed layout they kept 24.5 ps of hold slack at FF while they missed setup.

Spare-trial-3 adds the margin to the constraints' hold uncertainty while the repair after routing runs, with the
repair's own margin just under zero, and takes out the hold buffers on paths short of setup first, as long as their
endpoint keeps its hold. Three such buffers came out in dispatch, and its request credit paths went to +15.5 ps.
``make check-budgets`` then failed on its top: dispatch's ingress came in at 4.2 ps at SS against its 10 ps minimum
(the ingress buffer clocked 84 ps before dispatch's mean arrival, against about 20 ps before in the earlier tops),
and the engine's ``scan_en`` at 53.9 ps at FF against 60 ps (the top's ``scan_en`` route to ``u_engine_2`` 116 um
against 210 um). Both groups were derived again with that top added, to -25 ps and -35 ps, and the partitions and
the top were rebuilt as spare-trial-4, which met every minimum. Its engine read +23.4 ps of setup and +7.8 ps of hold
at sign-off, and its dispatch +14.2 and +4.3 ps (``--only slack``).

Metal-only rehearsal
--------------------

``runs/metal_rehearsal.rst`` records the metal-only stage and its rehearsal on dispatch-12, the dispatch of
spare-trial-1 (run metal-rehearsal-1): one spare buffer put into a net, every cell and filler kept, three nets
rerouted in 8.5 s. Dispatch passed sign-off (30 checks) with its base layers, pins and outline frozen, and the top,
timed again on the changed views without a rebuild, passed too (30 checks). Sign-off refused the top's frozen table
on base layers, pins and outline, because the top's layout is the start itself, so the top's table froze its ports,
netlist, clock tree and logic. The change moved no worst path, and no endpoint by more than 0.24 ps of setup or
0.10 ps of hold. Those moves set the margins of the specification's section "Margins for metal-only changes".

After the release run, the rehearsal ran again on the released layouts of signoff-make-8 (run metal-rehearsal-2),
with the same spare buffer in dispatch and a second one at the top, so that the top's layout changed in metal too.
Both levels passed sign-off with base layers, pins and outline frozen (30 checks each), with 0 cells added,
removed, moved or resized and 3 and 4 nets rerouted. Untouched endpoints moved by at most 0.36 ps of setup and
0.13 ps of hold, and the worst 25 of every check by at most 0.001 ps. The top's first try rewired 22 further bus
nets, because each router call routes anew the nets that miss the bus plan's layer requests; the metal stage now
drops those requests on untouched nets (``tools/metal_route.tcl``).

``scripts/check_spares.py`` on the changed dispatch of rehearsal 1 with a scratch list of used spares naming
``spare_022_02_buffer`` passed, with 27 of 28 clusters free, and failed without it, as it did on rehearsal 2's
dispatch and top with ``eco/metal_rehearsal.used``::

   FAIL: spare_022: spare_022_02_buffer/Y drives eco_metal_rehearsal, which has 1 more pins
   FAIL: spare_022: spare_022_02_buffer/A is on _15228_, not spare_022_low
   FAIL: 27 of 28 free clusters complete, unloaded and tied off

Release run
-----------

Run signoff-make-8 ran ``make signoff -j2 SIGNOFF_ARGS=--record`` on a clean clone of a30c49f with an empty HOME and
``build`` linked to a folder under /var/cache. It took 3,906 s and ended with status 0. Its layouts are those of
spare-trial-4 byte for byte (engine-44, dispatch-15, top-30 in ``layout_runs.rst``)::

   SIGNOFF PASS cipher_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS session_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS crypto_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_spares: cipher_engine passed
   check_spares: session_dispatch passed
   check_spares: crypto_tile passed
   budget check: PASS, every minimum met in func, shift at slow, fast
   release_targets: PASS, 12 targets, 0 failed
   timer_correlation: PASS, 12 checks, 0 failed

Run release-5 ran ``signoff run --release`` at each level on that build, the partitions side by side with ``-j 4``
and then the top with ``-j 6``::

   SIGNOFF PASS cipher_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS session_dispatch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS crypto_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make latency`` on that build read 7 cycles at ingress (6 for the near pair), 3 at egress and 55 cycles for a lone
chained AES-128 block, and ``make clock-latency`` 448.5 to 577.2 ps at SS (skew 128.7 ps) and 263.9 to 324.8 ps at
FF (skew 60.9 ps). The mutant checks drew the same mutants as release 1.3 and left the same survivors. ``.ci/run``
on a clean clone of 557a6bb with an empty HOME passed in 1,071 s, beside the top's release run and two DRC draws.

The spares add 546 cells to each engine, 392 to dispatch and 224 to the top, 2.81%, 2.30% and 3.44% of each level's
logic cells. Their leakage in sign-off's power report (TT) is 0.055 uW in each engine, 0.040 uW in dispatch and
0.023 uW at the top, from ``power/instances.tsv``.

.. list-table:: Release 1.4's targets, release 1.3 (signoff-make-7) against release 1.4 (signoff-make-8)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 target
     - Release 1.4
     - Run
   * - Spare clusters
     - none
     - at every level, complete and free, within the specification's reach of every logic cell
     - engine 39 (546 cells), dispatch 28 (392), top 16 (224), all free and complete; farthest logic cell 36.4, 38.5 and 282.5 um (reach 45, 45 and 350 um)
     - ``make check-spares``, signoff-make-8
   * - Spare cells' share of the logic cells
     - none
     - as the specification derives
     - engine 2.81%, dispatch 2.30%, top 3.44%
     - ``make check-spares``, signoff-make-8
   * - Metal-only rehearsal on dispatch and the top timed again
     - none
     - sign-off passes with the base layers, pins and outline frozen
     - on the released layouts, one spare buffer in dispatch and one at the top, the top timed on dispatch's changed views: SIGNOFF PASS at dispatch (30) and the top (30), both with base layers, pins and outline frozen; 0 cells added, removed, moved or resized; 3 and 4 nets rerouted
     - metal-rehearsal-2 (metal-rehearsal-1 on the trial layout)
   * - ``func`` period in every level's SDC
     - 1.111 ns
     - 1.111 ns, goal ``period_ns``
     - 1.111 ns
     - sign-off goals, signoff-make-8
   * - ``func`` setup at SS, engine / dispatch / top on the views
     - +25.1 / +15.7 / +108.2 ps
     - at least 10 ps (specification, "Margins for metal-only changes")
     - +23.4 / +14.2 / +112.4 ps
     - sign-off goals, signoff-make-8
   * - Hold at FF, every level, both modes
     - +7.6 / +0.7 / +6.2 ps
     - at least 3 ps
     - +7.8 / +4.3 / +10.9 ps
     - sign-off goals, signoff-make-8
   * - Flat timing, both modes, SS and FF
     - +42.4 ps setup, +3.8 ps hold
     - met
     - ``func`` +53.9 ps setup at SS, +5.7 ps hold at FF; ``shift`` +2,049 ps at SS
     - ``make flat-timing``, ``make release-targets``, signoff-make-8
   * - Static IR, each rail
     - top 1.19% / 1.68%; engine 0.22% / 0.23%; dispatch 0.45% / 0.38%
     - top at most 2%, partitions at most 1%
     - top 1.19% / 1.68%; engine 0.26% / 0.22%; dispatch 0.45% / 0.38%
     - sign-off, signoff-make-8
   * - ``power_mw`` at the workload's activity
     - 42.38, 40.77, 214.3 mW
     - at most 44.07, 42.86, 222.7 mW; the spares' own leakage stated
     - 42.29, 40.78, 213.9 mW; the spares leak 0.055, 0.040 and 0.023 uW at TT
     - sign-off goals, signoff-make-8
   * - Placed cells of the tile, fill, taps and spares apart
     - 146,089
     - at most 149,500
     - 145,506
     - ``make release-targets``, signoff-make-8
   * - Hold-repair cells of the tile
     - 4,205
     - at most 5,550
     - 4,461
     - ``make release-targets``, signoff-make-8
   * - Partition minimum delays against the top as built
     - none under
     - none under
     - none under, in both modes at SS and FF
     - ``make check-budgets``, signoff-make-8
   * - Outline and pins
     - equal to release 1.0
     - equal to release 1.0
     - equal
     - ``make check-pins``, signoff-make-8
   * - Latency, uncontended; a lone chained AES-128 block
     - 7 and 3 cycles; 55 cycles
     - at most 9 and 5; at most 64
     - 7 (far pair), 6 (near pair) and 3 cycles; 55 cycles
     - ``make latency``, signoff-make-8 build
   * - Throughput, 32 AES-128 sessions
     - 9.979 cycles a block
     - at most 10
     - 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles
     - sign-off bench, signoff-make-8
   * - SLVT share
     - 12.1%, 9.2%, 1.3%
     - at most 25% at each level
     - 9.4%, 9.1%, 1.4%
     - ``make check-LEVEL``, signoff-make-8
   * - Coverage; mutants
     - as below
     - at least 90% lines and branches; 85% of mutants, 70% of control mutants
     - lines and branches: engine 99.4% and 99.2%, dispatch 100% and 100%, top 99.8% and 99.6%; mutants caught: engine 90.0% (95.0% of control), dispatch 93.3% (85.0%), top 96.7% (90.0%), survivors in the test plan
     - sign-off, signoff-make-8
   * - Scan, four-state check, buses
     - every chain shifts; no unknown control output; buses in plan
     - as release 1.3
     - 90 chains, longest 452 flops, every chain shifts; no unknown output; every bus in its plan
     - own checks, signoff-make-8

Workload energy from release 1.2 to 1.3
---------------------------------------

Sign-off's power check gives ``power_mw`` for the workload run (``test=workload,seed=12``) at its ``[power]``
corner, which is TT, in mode ``func``, with the activity of every pin taken from that run. It also reports the
run's length (``workload_ns``) and ``workload_energy_nj``, their product. From release 1.2 (signoff-make-6) to
release 1.3 (signoff-make-7) the engine's energy fell from 646.7 to 622.4 nJ (-3.8%) and dispatch's from 629.2 to
598.8 nJ (-4.8%), while their power rose from 39.17 to 42.38 mW and from 38.10 to 40.77 mW.

Both runs are 13,209 cycles long. Release 1.2's bench clock is 1.25 ns (16,511.25 ns). Release 1.3's is 1.112 ns
(14,688.408 ns), against the 1.111 ns that mode ``func`` signs off, as the check's ``period/clk`` item states.
Every register output and every port toggles exactly as often per cycle in both runs (5,922 registers and 346 ports
of the engine, 7,227 registers and 994 ports of dispatch), apart from the scan outputs, whose chain order changed.
So the comparison below is energy per cycle, power times the bench period, from the power reports'
``instances.tsv``. At the same activity per cycle, a cell's power rises by 1.25 / 1.112, or 12.4%, and its energy
per cycle stays, except for leakage, whose energy per cycle falls by 11.0%.

``power_mw`` is the Liberty power of every instance, the SRAM macros included, plus the fixed power of
``[power.macro_mw]`` in each partition's limits: 3 mW for each 256x128 and 64x256 macro and 2 mW for each smaller
one, which the specification gives for IR analysis. That makes 17 mW in the engine and 15 mW in dispatch, and the
reports' instance totals plus these figures give ``power_mw`` exactly in both releases. This fixed part
does not follow the clock, so it counts 2.35 pJ less per cycle in the engine and 2.07 pJ less in dispatch at the
shorter period. That alone is more than each partition's whole fall of 1.84 and 2.30 pJ per cycle. The SRAMs'
Liberty leakage (0.77 mW per partition) is also constant and counts 0.11 pJ less. The SRAMs' internal energy per
cycle is unchanged.

The cells' own energy per cycle rose by 0.62 pJ (+5.8%) in the engine and fell by 0.12 pJ (-1.9%) in dispatch.
In the engine the clock tree grew from 580 to 680 buffers (+0.17 pJ), and the logic and repair buffers gained
0.41 pJ. The final layout has 4,122 SLVT logic cells, where release 1.2's had 1,063, and 582 SLVT repair buffers
where it had 77. Hold buffers doubled from 358 to 736 for +0.02 pJ. In dispatch the clock
tree lost 54 buffers (-0.10 pJ) and the logic 668 cells (-0.05 pJ). The registers' energy per cycle is within
0.2% of release 1.2's at both partitions, and within 5% in every module (the engine's ``u_datapath`` +0.4%,
dispatch's ``u_done_queue`` +4.1%, the largest).

No instance stands out. Gate names differ between the two syntheses, so instances were matched by name only
where they keep it (registers, clock gates, SRAMs and some clock buffers). The largest change of any one instance
is 0.019 pJ per cycle, at an SRAM and mostly its leakage (``u_ucode.u_macro``, 2.870 to 2.851 pJ), followed by
clock buffers that the tree builder added, resized or removed, none over 0.02 pJ.

.. list-table:: Engine (one instance) at the workload's activity, release 1.2 (signoff-make-6) against release 1.3 (signoff-make-7)
   :header-rows: 1

   * - Group
     - 1.2 mW
     - 1.3 mW
     - 1.2 pJ a cycle
     - 1.3 pJ a cycle
     - Change, pJ a cycle
   * - SRAM allowance, ``power.macro_mw`` (fixed)
     - 17.000
     - 17.000
     - 21.250
     - 18.904
     - -2.346
   * - SRAMs, internal and switching
     - 12.965
     - 14.571
     - 16.206
     - 16.203
     - -0.003
   * - SRAMs, leakage
     - 0.773
     - 0.773
     - 0.967
     - 0.860
     - -0.107
   * - Clock tree buffers (580, 680)
     - 1.701
     - 2.069
     - 2.126
     - 2.300
     - +0.174
   * - Clock gates (81)
     - 0.025
     - 0.028
     - 0.031
     - 0.031
     - 0.000
   * - Registers (5,922)
     - 3.028
     - 3.408
     - 3.785
     - 3.790
     - +0.004
   * - Combinational logic (17,736, 17,631)
     - 2.868
     - 3.441
     - 3.585
     - 3.827
     - +0.241
   * - Repair and port buffers (2,230, 2,439)
     - 0.796
     - 1.051
     - 0.995
     - 1.169
     - +0.174
   * - Hold buffers (358, 736)
     - 0.013
     - 0.034
     - 0.017
     - 0.038
     - +0.021
   * - Total, ``power_mw``
     - 39.170
     - 42.377
     - 48.963
     - 47.123
     - -1.840 (-3.8%)

.. list-table:: Dispatch at the workload's activity, release 1.2 (signoff-make-6) against release 1.3 (signoff-make-7)
   :header-rows: 1

   * - Group
     - 1.2 mW
     - 1.3 mW
     - 1.2 pJ a cycle
     - 1.3 pJ a cycle
     - Change, pJ a cycle
   * - SRAM allowance, ``power.macro_mw`` (fixed)
     - 15.000
     - 15.000
     - 18.750
     - 16.680
     - -2.070
   * - SRAMs, internal and switching
     - 17.266
     - 19.410
     - 21.582
     - 21.584
     - +0.002
   * - SRAMs, leakage
     - 0.773
     - 0.773
     - 0.967
     - 0.860
     - -0.107
   * - Clock tree buffers (1,707, 1,653)
     - 2.982
     - 3.261
     - 3.727
     - 3.626
     - -0.101
   * - Clock gates (1,151)
     - 0.396
     - 0.447
     - 0.495
     - 0.497
     - +0.002
   * - Registers (7,227)
     - 1.056
     - 1.189
     - 1.320
     - 1.323
     - +0.002
   * - Combinational logic (12,371, 11,703)
     - 0.364
     - 0.367
     - 0.455
     - 0.408
     - -0.048
   * - Repair and port buffers (1,846, 2,469)
     - 0.252
     - 0.292
     - 0.315
     - 0.325
     - +0.010
   * - Hold buffers (634, 870)
     - 0.015
     - 0.027
     - 0.019
     - 0.030
     - +0.011
   * - Total, ``power_mw``
     - 38.104
     - 40.767
     - 47.630
     - 45.333
     - -2.298 (-4.8%)

The groups split the power check's own ones: its clock figure is the clock tree buffers (instances
``clkbuf_*``) and the clock gates, its register figure the registers, its combinational figure the logic, repair
(``rebuffer*``, ``load_slew*``, ``max_cap*``, ``wire*``, ``input*``, ``output*``) and hold (``hold*``) buffers,
and its macro figure the SRAMs with the allowance. By kind, the engine's cells outside the SRAMs gained 0.38 pJ
of internal, 0.20 pJ of switching and 0.03 pJ of leakage energy per cycle, and dispatch's lost 0.08, 0.04 and
0.005 pJ.

So the 4% fall is no saving in the design. It comes from the fixed SRAM allowance, which sign-off counts as
power that does not depend on the clock, over a run that is 11% shorter. The cells' energy per cycle rose in
the engine, whose layout at the shorter period has more SLVT cells and clock buffers. The tile's figure
(``crypto_tile``, 3,268.3 to 3,147.3 nJ, -3.7%) counts the four engines and dispatch at these figures and falls
for the same reason. Not looked at: glitch energy, which the zero-delay activity leaves out, and any corner but
TT.

DRC windows on the top
----------------------

Sign-off's ``drc`` check runs the deck on 264 of the top's 1,320 windows, which the run draws, and ``--seed N``
draws others. Its report gives only their count ("the deck ran on 264 of the die's 1320 windows") and, in
``drc/``, a flat GDS file for each drawn window (``window0.gds`` to ``window263.gds``), named by number.
``scripts/drc_windows.py`` finds where each lies. It divides the die into the report's 1,320 windows, 44 columns of
10.000 um from the west edge by 30 rows of 9.729 um from the south edge, reads the via shapes of each window file
and takes the one window that all of them touch. The vias of every file reach at most 0.62 um past their window,
so each file fits exactly one window. The script fails on a report without that note, a missing or
broken window file, a file that fits no single window or shares one with another, and a run whose
``final.def`` or engine LEF differs from the build given (by the report's input hashes).

The windows over the straps are those that overlap the top's M6 and M7 straps over the four engines
(``flow/power.tcl``, "Join the engine pins at their middle") or the V5, V6 and V7 arrays on them, which the script
takes from the SPECIALNETS of the build's ``crypto_tile/final.def``: 8 M6 straps, 230 M7 straps, and 232 V5, 230
V6 and 9,890 V7 arrays. The M7 straps cross the engines in pairs every 5.4 um, so all 896 windows over the engines
are over the straps. The M6 straps, with the V5 arrays that join them to the engines' pins, lie in 64 windows,
rows 8 and 22.

Release 1.3's draws
~~~~~~~~~~~~~~~~~~~

The script ran on release 1.3's three top runs in 52 s with four processes::

   python3 scripts/drc_windows.py /var/cache/emmerich/clean7 /var/cache/emmerich/clean7/signoff/crypto_tile \
     /var/cache/emmerich/clean7/release/crypto_tile /var/cache/emmerich/clean7/so-drc-seed2

.. list-table:: Top windows that release 1.3's runs drew (build of signoff-make-7, 7e773de)
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Over the straps
     - Over the M6 straps
     - ``drc`` check
   * - signoff-make-7
     - default
     - 264 of 1,320
     - 131 of 896
     - 8 of 64
     - 1,262 s
   * - release-4
     - default
     - the same 264
     - 131
     - 8
     - 2,081 s
   * - drc-seed-2
     - 2
     - 264, 99 of them drawn before
     - 125
     - 8
     - 1,912 s
   * - At least once
     -
     - 429 (32.5%)
     - 231 (25.8%)
     - 14 (21.9%)
     -

Release-4 drew the windows of signoff-make-7, since both ran at the default seed. The draws are not uniform.
Two independent uniform draws would share about 53 windows, and these share 99. Rows 0 and 1, along the south
edge, hold 40 of the default draw's windows and 50 of seed 2's, where a uniform draw would put 18 there. The M6 strap
windows that no run drew:

::

   row 22 (y 214.04 um): columns 0 1 2 4 5 6 7 8 9 11 12 13 14 15 28 29 30 31 33 35 36 37 38 40 41 42
   row  8 (y  77.83 um): columns 0 1 2 3 4 5 6 7 8 10 11 12 13 15 29 30 31 32 33 34 37 39 40 42

No run found a violation of a rule that stock blocks keep, so the straps and their vias have none in the 231
windows drawn, and the other 665 are unchecked.

The ``drc`` check is the longest of a top sign-off run. It took 1,262 s in signoff-make-7, 2,081 s in release-4 and
1,912 s in drc-seed-2, by the reports' ``seconds``. By the times of the window files, up to 15 windows ran at once
in each of them, one deck run a window, and the deck runs took 37.5 s a window on average in signoff-make-7 (9,898
s in all) and 81.0 and 79.1 s in the other two. In signoff-make-7 the windows took 807 s from the first window file
to the last result, and the rest of the check 455 s. At ``-j 4`` a draw would then take about 50 minutes, an
estimate from those times. No draw was run for this record.

The script was seen to fail on three bad inputs, with exit status 1: a copy of drc-seed-2's report without the
note on its windows ("no note on the windows that the deck ran on"), a copy with ``window5.gds`` cut to 4 MB
("no end of library"), and signoff-make-6's top run against release 1.3's build ("judged another
build/crypto_tile/final.def than the build given"). The grid is inferred from the window files and the report's
count, not read from the check.

Release 1.4's draws will be added here, from more seeds on its release build. From a checkout whose ``build/``
is that build, each draw is::

   signoff run signoff/crypto_tile.toml --only drc --seed N -j 4 --out BUILD/so-drc-seedN

and the windows of all its top runs are listed by::

   python3 scripts/drc_windows.py BUILD BUILD/signoff/crypto_tile BUILD/so-drc-seed2 BUILD/so-drc-seed3

Release 1.4's draws
~~~~~~~~~~~~~~~~~~~

On the release build of signoff-make-8, four further draws of the top (runs drc-seed-2 to drc-seed-5,
``signoff run signoff/crypto_tile.toml --only drc --seed N -j 3``, each with its own ``--out``) ran beside the
release runs, and found no violation, as the draws of signoff-make-8 and release-5 did. The script then ran on all
six runs of that build; ``runs/drc_windows_1_4.txt`` holds its output, with the rows and columns of the windows
that each run drew::

   python3 scripts/drc_windows.py build build/signoff/crypto_tile build/release/crypto_tile \
     build/so-drc-seed2 build/so-drc-seed3 build/so-drc-seed4 build/so-drc-seed5 -j 8

.. list-table:: Top windows that release 1.4's runs drew (build of signoff-make-8, a30c49f)
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Over the straps
     - Over the M6 straps
     - ``drc`` check
   * - signoff-make-8
     - default
     - 264 of 1,320
     - 130 of 896
     - 8 of 64
     - 1,554 s
   * - release-5
     - default
     - the same 264
     - 130
     - 8
     - 2,518 s
   * - drc-seed-2
     - 2
     - 264
     - 127
     - 7
     - 3,509 s
   * - drc-seed-3
     - 3
     - 264
     - 130
     - 6
     - 3,793 s
   * - drc-seed-4
     - 4
     - 264
     - 121
     - 7
     - 3,838 s
   * - drc-seed-5
     - 5
     - 264
     - 136
     - 9
     - 3,503 s
   * - At least once
     -
     - 749 (56.7%)
     - 461 (51.5%)
     - 30 (46.9%)
     -

Each pair of draws shares 92 to 109 windows, so five distinct draws reach 56.7% of the top and not the 67% that
independent fifths would. The windows over the straps were among those drawn: 461 of the 896 over the engines'
M7 straps and their V6 and V7 arrays, and 30 of the 64 over the M6 straps and the V5 arrays that join them to the
engines' pins, with no violation in any. The 34 M6 strap windows never drawn are listed at the end of the output,
in rows 8 and 22. The draws' times grew with the runs beside them; the one that ran alone inside signoff-make-8's
top run took 1,554 s.
