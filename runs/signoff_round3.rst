Sign-off round 3
================

This round changed the top's grid over the engines and the top's shift-mode hold repair, then ran
``make signoff`` once from a clean checkout. Run signoff-make-1 rebuilt every level from the committed files and
recorded every level's sign-off run. The trials behind the grid are in ``top_ir.rst`` ("Narrow rows over the
engines"), and the layouts of the round in ``layout_runs.rst`` (engine-32, top-13 to top-15).

Run signoff-make-1
------------------

A fresh clone of commit 983da5b, with ``build/`` a link to an empty folder and an empty HOME, ran
``make signoff -j2 SIGNOFF_ARGS=--record`` with the default 8 threads. It synthesized and laid out every level
to GDS and hand-off views, ran ``signoff run`` with ``--record`` at the engine, dispatch and the top, then the
placement checks, the scan shift at every level, the four-state check, the bus check and flat timing. It took
about 55 minutes and ended with exit status 2, because two levels are open and the bus check failed, as
listed below.

The engine's and dispatch's final databases came out byte for byte equal to those of engine-31 and dispatch-5,
so the earlier runs engine-full-4 and dispatch-full-7 are repeated by this one. The top is layout top-15.

.. list-table:: Verdicts of signoff-make-1 (commit 983da5b)
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
     - Open checks
   * - ``cipher_engine``
     - engine-full-5
     - SIGNOFF OPEN, 25 passed
     - slack (func setup -13.3 ps on three scan input paths), electrical (15 pins over the slew limit at SS)
   * - ``session_dispatch``
     - dispatch-full-8
     - SIGNOFF PASS, 27 passed
     -
   * - ``crypto_tile``
     - top-full-6
     - SIGNOFF OPEN, 27 passed
     - slack (the engine view's minimum period, -11.9 ps), levels (the engine is not PASS)

::

   SIGNOFF OPEN cipher_engine (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS session_dispatch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN crypto_tile (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Top excerpts (top-full-6)
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   OPEN  slack        35 of 36 items passed, 78 s
           fail min_period/func/SS: -0.011872 ns (at least 0), u_engine_0/clk; 4 of 4 endpoints miss, by 0.04749 ns in all
   PASS  electrical   13 of 13 items passed, 75 s
   PASS  ir           2 of 2 items passed, 565 s
           note: static, with ideal supplies: VDD at the 420 points of power.sources; VSS at the 576 points of power.sources
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  drc          3 of 3 items passed, 1023 s
           note: the deck ran on 254 of the die's 1269 windows; --seed draws others
           note: 112359 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  levels       1 of 2 items passed, 0 s
           fail cipher_engine: build/signoff/cipher_engine/report.json says OPEN

   ir/VDD.log: Worstcase IR drop: 1.19e-02 V, Percentage drop  : 1.71 %
   ir/VSS.log: Worstcase IR drop: 1.11e-02 V, Percentage drop  : 1.59 %

   figures: setup_slack_ns=0.19148 hold_slack_ns=0.004311 power_mw=204.6 cell_area_um2=2474.9 synth_cells=7789

The top's static drop is within its 2% share on both rails, and the pending row for it is gone. The DRC check
ran on a fifth of the die's windows, drawn by the command, as in every earlier run. The drop figures equal those
of trial ir3-b054, which ran sign-off's generated scripts on the grid of top-15 spliced into top-11.

Own checks in signoff-make-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lines below are from the run's log, in its order: the engine, dispatch and the tile.

::

   check_floorplan: cipher_engine passed
   check_scan: cipher_engine passed
   check_floorplan: session_dispatch passed
   check_scan: session_dispatch passed
   check_floorplan: crypto_tile passed
   check_scan: crypto_tile passed
   SCAN SHIFT PASS: 16 chains, longest 371 flops
   SCAN SHIFT PASS: 16 chains, longest 452 flops
   SCAN SHIFT PASS: 90 chains, longest 452 flops
   XCHECK PASS crypto_tile: no unknown control output in 200 cycles
   check_buses: FAILED, 7 findings
   signoff: check-buses failed

The bus table, with some columns left out::

   Bus        Bits  Stations plan/found  Length plan/limit  Routed median/max  Over
   ingress    147   0/0                  220/279            189/270            0
   request 0  165   0/0                  12/19              12/12              0
   request 1  165   0/0                  12/19              12/12              0
   request 2  165   1/1                  100/129            144/164            137
   request 3  165   1/1                  100/129            139/173            164
   result 0   144   0/0                  150/192            201/274            86
   result 1   144   0/0                  150/192            132/194            1
   result 2   144   0/0                  20/29              144/182            144
   result 3   144   0/0                  20/29              80/113             144
   done       146   0/0                  20/29              22/111             65
   egress     145   1/1                  390/492            316/413            0

Flat timing, with the difference columns left out (slacks in ps)::

   mode   corner   flat WNS  flat WHS  views WNS  views WHS   flat fails  views fails
   func   slow      -11.872    32.334    147.180     34.324         16/0          0/0
   func   fast      344.548     4.367    344.631      4.367          0/0          0/0
   shift  slow     1554.979    32.334   3369.386     34.324          0/0          0/0
   shift  fast     3325.296     4.367   4177.294      4.367          0/0          0/0

The 16 flat setup misses at the slow corner lie inside the engines, on the flow's own extraction, as in flat-3.
Sign-off's extraction of the engine meets those paths (engine-full-5).

What changed in the flow
------------------------

- The top's grid over the engines: M8 rows 0.544 um wide every 3.088 um on each net, a VDD row centred on the
  middle of the engines' M5 pins, VSS rows 1.544 um to either side (``top_ir.rst``).
- The top's hold repair under the shift constraints keeps cell sizes (``level_shift_hold_keep_sizes``). With
  the new grid it had made room in the full south strip by downsizing and rebuffering functional paths, which
  took the top to -917.5 ps at its final stage (top-13). The partitions keep their repair as it was.
- The ECO stage always extracts its own parasitics. Its branch that would have read a sign-off run's
  parasitics looked for file names that sign-off does not write, so it had never been taken.
- ``make signoff`` passes ``SIGNOFF_ARGS`` to each sign-off run.

Not done in this round
----------------------

- The engine's slew and scan input misses stay. Engine-32 lifted the microcode store off the south edge to
  open a way beneath it for the nets that now run round its north end. It read 197.8 ps better at global route,
  but its detailed route left 166 violations, and the engine kept engine-31.
- The engine view's minimum period and the top's levels check follow from the engine.
- The bus lengths stay as in round 2.

Engine ECO trials after signoff-make-1
--------------------------------------

ECO edits on the routed engine-31 were tried after signoff-make-1, through hooks that source named edit
scripts in the ECO stage before its repairs, after them, or after its route, with a second route. None of them landed, and the flow, the layouts and
the records above are those of signoff-make-1.

.. list-table:: Engine ECO trials (none landed)
   :header-rows: 1

   * - Trial
     - Edits
     - Result
   * - eco-1
     - before the repairs, a buffer at a macro's open end for each routed net over 120 um that runs round an SRAM
       standing on the die's edge (56 nets); after the repairs, two hold buffers off each of the three scan
       inputs that missed setup
     - ECO route left 26, 7 and 11 violations in three calls, in the channel between the north pattern stores
   * - eco-2
     - as eco-1, round the microcode store only (44 nets), run beside eco-1 on 7 threads
     - ECO route left 43 and 32 violations; stopped
   * - eco-3
     - as eco-1 with a bound of 200 um (35 nets)
     - routed clean. Sign-off run eng8-se (slack and electrical only): setup met (+8.9 ps) and hold +10.5 ps,
       but 38 pins over the slew limit at SS (worst 0.611 ns), on rebuffer cells that the ECO's setup repair added
       after the split and that the router again laid round the macros
   * - eco-4
     - the hold buffer edit alone (hold6892, hold6893, hold6872, hold6873, hold11982 and hold11983)
     - routed clean. Sign-off run engine-full-6, stopped before its mutants and run beside the checkout, so
       without the lock: slack passed in every mode and corner, 18 pins over the slew limit (worst 0.488 ns),
       and drop, DRC, LVS, clocks and gate simulation passed. The engine view's minimum period fell to
       1,219.5 ps.

   * - eco-5
     - the hold buffer edit of eco-4 after the repairs; after the ECO route, a buffer at a macro's open end for
       each routed net over 120 um and over 2.5 times its pins' half perimeter that runs round an SRAM on the
       die's edge (56 nets), then a second route
     - both routes clean. Sign-off run eng9-se (slack and electrical only): 2 pins over the slew limit at SS,
       by 1.9 and 1.2 ps (load_slew1271/A 0.3219 ns, detour21133/A 0.3212 ns), where the halves of two split
       nets were routed 246 and 204 um long; setup short by 7.6 ps on scan_in[8], whose route the split had
       changed. The engine view's minimum period was 1,227.4 ps.
   * - eco-6
     - as eco-5, with the two hold buffers of scan_in[8] off too
     - both routes clean. Sign-off run eng10-se: setup short by 109.3 ps on scan_in[4] to x1_key_low[3]/SI and
       3 pins over the slew limit at SS (worst 0.453 ns), on nets that the second route laid differently

The top rebuilt on the views of eco-4 (layout top-16) met the engine view's minimum period, but the new top
missed hold by 8.2 ps at FF in the functional mode on 95 endpoints, from dispatch's far-pair request pins to the
far stations, and by 9.2 ps in shift mode on scan_en (run top16-slack). The top's flow read -15.1 ps of hold at
its final stage. Splitting the routed detours after the repairs (eco-5) took the slew misses from 15 pins up
to 0.487 ns to 2 pins within 2 ps of the limit, but each change of the engine's route moves a few scan input and
slew misses elsewhere, and every new engine view takes the top through its flow again, where top-16 did not
close hold. The edits stay out of the flow until an engine round and a top round close together.
