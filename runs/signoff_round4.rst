Sign-off round 4: the 3:2 outline
=================================

This round reshaped the engine for a 3:2 top, fixed the causes of the engine's slew and scan input misses, of
the flow's disagreement with sign-off and of most hold buffers, held the merge and the ingress buffer in the
bus plan's regions, and ended with ``make signoff`` from a clean checkout (run signoff-make-2). The layouts
are engine-34 to engine-36, dispatch-6 to dispatch-8 and top-17 to top-22 of ``layout_runs.rst``, and the
timer correlation has its own record in ``timer_correlation.rst``.

Engine floorplan
----------------

In engine-full-5 (engine-31) the 15 slew misses and the three scan input misses sat on nets that the router
laid round a macro's closed end. The worst slew pin, ``load_slew20269/A``, was driven from x = 119.8 um, west
of the microcode store, and sat at x = 145.9 um in the 4.8 um gap between that store and the round-key store,
both flush with the south edge. The net's bounding box was 26 by 3 um, but its wire ran to y = 111.6 um, round
the store's north end, 273.4 um in all. ``_41965_/B1`` sat at the closed north end of the north pattern pair's
pin channel and was driven from just east of the pair, so its 40 um connection took 223.9 um down the channel
to the band and back.

Engine-34 took the 154 x 133 um outline that the 3:2 top needs, with these placements:

- The pattern pairs keep a 6 um end channel from the die's edge, so each pin channel opens at both ends.
- The round-key store stands against the south pair's east side, so no cells lie behind it.
- The microcode store stands in the south-east corner against the two edges that no net crosses.
- The engine's pins moved above the microcode store (control from 88.8 um, response from 114 um). The request
  pins stay at 96 um, level with dispatch's near-pair pins.
- Each scan chain starts and ends at the flop nearest its own scan ports. The head of ``scan_in[2]`` was
  ``config_data[112]`` in the sequencer, about 70 um from the pin behind 130 ps of rebuffering and 120 ps of
  hold buffers.

.. list-table:: Engine before and after, on the same netlist
   :header-rows: 1

   * - Figure
     - engine-31 (engine-full-5)
     - engine-34 (so-eng-t1)
   * - outline (um)
     - 168.912 x 121.770
     - 155.088 x 132.840
   * - detailed route
     - 522 s, 0 violations
     - 103 s, 0 violations
   * - sign-off setup at SS, functional
     - -13.3 ps (``scan_in[2]``)
     - +21.4 ps
   * - sign-off hold at FF
     - +10.6 ps
     - +9.5 ps
   * - pins over the slew limit at SS
     - 15, worst 0.487 ns
     - 0
   * - slow view's minimum period
     - 1,261.9 ps
     - 1,075.6 ps

Top outline
-----------

The top follows from its partitions as 439.992 x 291.870 um, 1.507:1 and 128,420 um2. Top-17 stopped after
detailed routing with two M8 spacing violations between VDD and VSS in the channel between the engine rows.
The core straps at a 20 um pitch fell against the north engines' rows, and the power stage left two 1 um pieces
0.52 um apart. At a 24 um pitch each strap pair falls whole in the channel and in the strip (top-18). The
engines' M8 rows and dispatch's M9 straps now take their phase from the partitions' supply pins, wherever the
floorplan puts them.

Top-18 met sign-off timing (run so-top-t1: setup +179.1 ps, hold +8.8 ps at FF, minimum period met on the
engine view) and routed every bus within its new plan but one ingress bit, ``in_data[16]`` at 280.7 um
against 279 um. Its buffer entries had climbed into the channel beside dispatch, and the bit came back down to
dispatch's south pin round its corner. Top-19 fenced the ingress buffer in the strip's upper rows, and every
bus has routed within its plan since.

Hold buffers
------------

.. list-table:: Hold buffers inserted by the flow, by run, at the tree stage and in all stages
   :header-rows: 1

   * - Level
     - before the round
     - after scan grouping and balancing
     - after the margin under zero
   * - ``cipher_engine``
     - 6,144 at the tree (engine-34)
     - 1,999 and 2,348 (engine-35)
     - 1,999 and 1,999 (engine-36)
   * - ``session_dispatch``
     - 6,262 at the tree (dispatch-6)
     - 2,036 and 2,806 (dispatch-7)
     - 2,055 and 2,055 (dispatch-8)
   * - ``crypto_tile``
     - 4,559 at the tree (top-18)
     - 739 and 3,491 (top-21)
     - 919 and 1,298 (top-22)

The runs before the round were not counted after the tree stage.

Three causes were found by tracing every hold buffer chain to the register or pin that it feeds.

- Most hold buffers of every level fed scan inputs of clock-gated storage. In engine-34, 1,230 chains ended on
  register-file entries and 724 on input-buffer entries, and in dispatch-6 the done queue, issue queue and
  set-aside entries took most. The chains were stitched by location alone, so consecutive flops hung from
  different gates' branches, and each hop from an early branch to a late one needed padding. The stitch stage
  now keys each gate's registers by the gate's centre, so they fall in one stripe and follow one another.
- The top's partition branches were balanced with delay cells at the slow corner. The cells took 92 to 157 ps
  where they stood, against their nominal 110 and 35 ps, which left the partitions' registers up to 48 ps
  apart. Once balanced at the slow corner with tree buffers, the partitions' registers still came 19 to 34 ps
  ahead of the top's own at the fast corner (315 to 312 ps against 331 ps), because the top's short-wired tree
  speeds up less than the partitions' trees. The merge (550 endpoints) and the far stations (275) took the
  buffers. The branches are now balanced at the fast corner with SLVT buffers, within 5 ps.
- With a hold margin of zero the repair still padded endpoints that met hold narrowly, for crosstalk and
  variation that sign-off does not model: 349 buffers in engine-35, 770 in dispatch-7 and 2,643 in top-21.
  Every level now repairs to a margin just under zero.

Timer correlation
-----------------

The flow's timer and extraction now read as sign-off does (``timer_correlation.rst``). The flow's final stage
and sign-off's ``--only timing`` runs of this round agree as follows.

.. list-table:: Flow against sign-off, worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Layout
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - engine-35
     - 55.3
     - 58.8 (so-eng-t2)
     - 7.6
     - 7.6
   * - dispatch-7
     - 58.2
     - 59.0 (so-disp-t2)
     - 10.1
     - 10.1
   * - top-23
     - 2.8
     - 2.7 (so-top-t3)
     - 6.2
     - 6.2

Run signoff-make-2
------------------

A fresh clone of commit 2a10b0f, with ``build/`` a link to an empty folder and an empty HOME, ran
``make signoff -j2 SIGNOFF_ARGS=--record``. Its layouts came out identical to engine-36, dispatch-8 and top-22.
The partitions were signed off, and the top failed on the slew of the scan enable tree:

::

   SIGNOFF PASS cipher_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS session_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 92 s
           fail slew/func/SS: 112 pins over; worst load_slew564/A 0.3399 ns (at most 0.32), load_slew565/A 0.3399 ns (at most 0.32)
           fail slew/shift/SS: 112 pins over; worst load_slew564/A 0.3399 ns (at most 0.32), load_slew565/A 0.3399 ns (at most 0.32)

Every pin over the limit was a scan enable pin of the ingress buffer or a buffer of the ``scan_en`` tree that
feeds it. The flow's timer read 0.051 ns on ``load_slew564/A``, because the functional constraints hold
``scan_en`` low and the flow's electrical repair ran only under them. The buffer's fence in the strip kept the
tree's buffers outside it, so their wires into the fence were long. The run was stopped after the top's mutant
check; its IR, DRC and the project's own checks did not run, and its records were not kept. Each shift-mode pass
of the flow now runs the electrical repair first (layouts engine-37 and top-23, dispatch-8 unchanged). On top-23
sign-off met every slew and load limit (so-top-t3), with setup +2.7 ps at SS on the egress station's inputs
and hold +6.2 ps at FF.

Cells by kind
-------------

``make cell-kinds`` on the final layouts (run kinds-1, engine-37, dispatch-8, top-23) counts the placed cells
by kind. Hold buffers are under a tenth of the placed cells at every level.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``cipher_engine``
     - ``session_dispatch``
     - ``crypto_tile`` (own)
   * - logic
     - 16,813
     - 11,394
     - 2,925
   * - scan flops
     - 5,922
     - 7,227
     - 4,437
   * - clock gates and clock buffers
     - 728
     - 2,836
     - 330
   * - hold buffers
     - 2,001 (7.0%)
     - 2,055 (7.8%)
     - 1,041 (7.7%)
   * - port buffers
     - 343
     - 987
     - 466
   * - other repair buffers and logic
     - 2,774
     - 1,559
     - 4,291
   * - placed, fill and taps apart
     - 28,588
     - 26,187
     - 13,491
   * - synthesized
     - 23,734
     - 20,044
     - 7,726

With four engines the tile has 154,030 placed cells against the specification's estimate of about 123,000 as
placed (+25%), and 122,706 synthesized. Of the remaining hold buffers, most stand on input ports (544, 820
and 616), where the port budgets give a minimum delay of 0 ps from the registers' mean clock arrival, and on
the SRAMs' inputs in the partitions (1,225 and 888), whose views ask for 50 ps of hold. The top's own
repair buffers (3,804) are mostly the repeaters of the long buses.

Run signoff-make-3
------------------

A fresh clone of commit c4ce666 ran ``make signoff -j2 SIGNOFF_ARGS=--record`` in the same way. Its layouts
are engine-37, dispatch-8 and top-23. Both partitions were signed off. The top passed 28 checks and stopped in
its drop check, because the M9 straps now take their phase from dispatch's supply pins, and the feed points of
the bump array, written for the earlier grid, lay on no strap:

::

   SIGNOFF PASS cipher_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS session_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ERROR ir           0 of 2 items passed, 380 s
           error drop/VDD: power.sources: ['M9', 29.832, 28.0] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 2.832, 3.0] lies on no wire of VSS
   SIGNOFF FAIL crypto_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The scan shift check failed at every level in the same run, because the project's checker did not follow
``scan_en`` through the inverter pairs that the electrical repair under the shift constraints had put in its
tree. The checker now follows both the enable and the chains through inverter pairs, a case with a lone
inverter fails it, and every one of the 90 chains of these layouts shifts.

``scripts/bump_sources.py`` now takes the M9 straps from the routed DEF where the grid script works an offset
out from the layout, and wrote 504 VDD and 360 VSS feed points of a 50 um bump array. Run so-top-ir on top-23
read a static drop of 0.52% on VDD and 0.49% on VSS, but it counted no power for the partitions (section "Top
drop of run so-top-ir"). The full run signoff-make-4 on the same layouts reads 1.62% and 1.94%, against 1.71%
and 1.59% for top-15. The engines and dispatch in signoff-make-3 read 0.27% and 0.24%, and 0.48% and 0.46%.

Flat timing in signoff-make-3 met the period in both modes at SS and FF. In the functional mode it agrees with
the top on the views within 0.2 ps. In the shift mode flat setup reads 573.2 ps less at SS and 291.5 ps less
at FF, because the partitions' views have no arc from ``scan_en``, and only the flat analysis follows it into
the engines' clock gates (integration notes, "Flat timing").

Run signoff-make-4 and release 1.0
----------------------------------

A fresh clone of commit 58141bf, with ``build/`` a link to an empty folder and an empty HOME, ran
``make signoff -j2 SIGNOFF_ARGS=--record`` with the default 8 threads. Its layouts came out identical to
engine-37, dispatch-8 and top-23. Every level was signed off, and every one of the project's own checks passed
(placement, cells, scan shift at every level, the four-state check, the bus check and flat timing), so the
target ended with status 0. ``runs/signoff.csv`` holds its figures.

::

   SIGNOFF PASS cipher_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS session_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1535 s
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS crypto_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 90 chains, longest 452 flops
   XCHECK PASS crypto_tile: no unknown control output in 200 cycles
   check_buses: passed

.. list-table:: Figures of signoff-make-4 (commit 58141bf)
   :header-rows: 1

   * - Figure
     - ``cipher_engine``
     - ``session_dispatch``
     - ``crypto_tile``
   * - setup at SS, functional (ps)
     - +53.3
     - +58.3
     - +2.7
   * - hold at FF, both modes (ps)
     - +6.2
     - +2.5
     - +6.2
   * - static drop, VDD and VSS
     - 0.27%, 0.24%
     - 0.48%, 0.46%
     - 1.62%, 1.94%
   * - die (um)
     - 155.088 x 132.840
     - 105.840 x 149.850
     - 439.992 x 291.870 (1.507:1)
   * - mutants caught, all and control
     - 86.7%, 90.0%
     - 90.0%, 75.0%
     - 96.7%, 85.0%

::

          bus   bits  stations  plan/limit  routed median/max
      ingress    147   0/0        220/279        177/249
    request 2    165   1/1        161/205        145/166
     result 1    144   0/0        192/244        149/208
         done    146   0/0        102/132         36/63
       egress    145   1/1        465/585        383/484

Flat timing met the period in both modes at SS and FF, and agreed with the top on the views within 0.2 ps in
the functional mode:

::

          mode   corner  flat WNS  flat WHS  views WNS  views WHS
          func     slow     2.218     7.254      2.218      7.124
          func     fast   357.350     6.216    357.204      6.216
         shift     slow  1666.123     7.254   2239.360      7.124
         shift     fast  3356.526     6.216   3648.049      6.216

Release 1.0 is commit 58141bf. Run release-1 went on in the checkout and build of signoff-make-4. It ran
``signoff run --release`` at each level, ``make clock-latency``, ``make cell-kinds`` and ``make latency``:

::

   SIGNOFF PASS cipher_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS session_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crypto_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock latency at SS: 464.3 to 603.9 ps, skew 139.6 ps; at FF: 281.7 to 345.1 ps, skew 63.4 ps
   tile as placed, 4 engines: 154,030 cells against an estimate of 123,000 (+25.2%), 122,706 synthesized, 11,100 hold buffers
   FIGURE latency_ingress_cycles 7
   FIGURE latency_egress_cycles 3
   FIGURE latency_engine_cycles 55

Top drop of run so-top-ir
-------------------------

The README, the integration notes and this record gave the top's static drop as 0.52% on VDD and 0.49% on
VSS, from run so-top-ir, a ``signoff run signoff/crypto_tile.toml --only ir`` on top-23 in the working build.
The full sign-off of the same layouts in signoff-make-4 reads 1.62% and 1.94%:

::

   so-top-ir       pass drop/VDD: 0.51943 % (at most 2), 3.64 mV at load_slew5375 (78.678, 0.27)
                   pass drop/VSS: 0.49029 % (at most 2), 3.43 mV at clkbuf_4_2_0_clk (165.456, 62.1)
   signoff-make-4  pass drop/VDD: 1.6224 % (at most 2), 11.4 mV at u_engine_1 (362.82, 78.42)
                   pass drop/VSS: 1.9357 % (at most 2), 13.5 mV at u_engine_3 (363.012, 223.236)

Both runs fed the same 504 VDD and 360 VSS points, and their cell powers (``power/instances.tsv``) are
identical. They differ in the partitions. The drop script of so-top-ir gives each engine and dispatch 0 W,
where that of signoff-make-4 gives each engine 39.21 mW and dispatch 38.23 mW. The solver of so-top-ir
carried only the top's own cells:

::

   so-top-ir       ir/VDD.log   Total power      : 3.74e-03 W
   signoff-make-4  ir/VDD.log   Total power      : 1.99e-01 W
   signoff-make-4  power        note: each cipher_engine counts with the 39.21 mW of its own run
                                note: each session_dispatch counts with the 38.23 mW of its own run

At the top, sign-off counts each hardened partition with the power of that partition's own sign-off run under
``build/signoff``, and only a run on the same GDS, as the sign-off command's help on hardened blocks states.
The top's configuration sets no ``macro_mw`` under ``[power]``, so this default applies. The working build
still held partition runs made on earlier GDS files, not on the views that top-23 was built and judged with:

::

   so-top-ir inputs                        cipher_engine.gds f5c960919255...   session_dispatch.gds fd03b72f1729...
   build/signoff/cipher_engine (OPEN)      cipher_engine.gds e2df998fa6e7...
   build/signoff/session_dispatch (PASS)   session_dispatch.gds d4e5a05a0f10...

No partition had a run on the GDS that the top used, so both counted 0 W. The ``--only ir`` run left out the
``power`` check, whose notes name the power taken for each partition, and the ``levels`` check, which holds
each partition's run to the same GDS, so nothing in so-top-ir showed the loss. Run ir2-1 of ``top_ir.rst``
lost dispatch's power in the same way.

Run ir-only repeated ``signoff run signoff/crypto_tile.toml --only ir`` on the build of signoff-make-4, where
each partition's run is on the same GDS. It counted 1.99e-01 W and read 1.6224% and 1.9357%, the full run's
figures, so ``--only`` alone does not lose the partitions.

The release notes (section "Release 1.0"), the integration notes (sections "IR drop" and "Power") and this record
now give the drop of signoff-make-4. Quote a top's drop only from a run whose ``ir/VDD.log`` counts the
partitions (about 199 mW), with each partition's own run of the same layout under ``build/signoff``.

.. list-table:: The top's drop on layout top-23
   :header-rows: 1

   * - Figure
     - so-top-ir
     - signoff-make-4
   * - power counted
     - 3.7 mW, the top's own cells
     - 198.8 mW (four engines at 39.21 mW, dispatch at 38.23 mW, the top's cells at 3.7 mW)
   * - VDD drop and its place
     - 0.52%, 3.64 mV in the south strip
     - 1.62%, 11.4 mV at the middle of ``u_engine_1``
   * - VSS drop and its place
     - 0.49%, 3.43 mV at a clock buffer of the top
     - 1.94%, 13.5 mV at the middle of ``u_engine_3``
   * - left of the top's 2% share, VDD and VSS
     - 1.48%, 1.51%
     - 0.38%, 0.06%
   * - each rail end to end, the worst partition added
     - 1.00%, 0.95%
     - 2.10%, 2.40%

The top keeps 0.06% (0.45 mV) of its share on VSS. The integration notes (section "IR drop") give where that
drop sits and what the chip's bumps must keep. No other bump phase was run on the final grid, and the
13.5 mV were not split into M9, M8, via stacks and engine pins as in ``top_ir.rst``.

DRC draws
---------

The DRC check runs the deck on windows of 10 um that the command draws: 264 of the top's 1,320, 45 of the
engine's 224 and 36 of dispatch's 165. Two more draws ran at each level on the layouts of signoff-make-4, with
``signoff run signoff/NAME.toml --only drc --seed N`` for seeds 2 and 3 (runs drc-seed2 and drc-seed3 on the
top, drc-engine-seed2 and drc-engine-seed3 on the engine, drc-dispatch-seed2 and drc-dispatch-seed3 on
dispatch). Every draw found no violation of a rule that stock blocks keep:

::

   top seed 2:       PASS  drc  3 of 3 items passed, 4478 s; the deck ran on 264 of the die's 1320 windows; 97984 markers lie in 16 rules that stock blocks break too, and are not judged
   top seed 3:       PASS  drc  3 of 3 items passed, 4504 s; the deck ran on 264 of the die's 1320 windows; 101668 markers lie in 16 rules that stock blocks break too, and are not judged
   engine seed 2:    PASS  drc  3 of 3 items passed, 499 s; the deck ran on 45 of the die's 224 windows; 15315 markers lie in 12 rules that stock blocks break too, and are not judged
   engine seed 3:    PASS  drc  3 of 3 items passed, 564 s; the deck ran on 45 of the die's 224 windows; 15197 markers lie in 9 rules that stock blocks break too, and are not judged
   dispatch seed 2:  PASS  drc  3 of 3 items passed, 450 s; the deck ran on 36 of the die's 165 windows; 20574 markers lie in 12 rules that stock blocks break too, and are not judged
   dispatch seed 3:  PASS  drc  3 of 3 items passed, 449 s; the deck ran on 36 of the die's 165 windows; 19423 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table:: DRC draws on the layouts of signoff-make-4
   :header-rows: 1

   * - Level
     - Run
     - Seed
     - Verdict
     - Windows drawn
     - Markers in rules that stock blocks break
   * - ``crypto_tile``
     - signoff-make-4
     - default
     - PASS
     - 264 of 1,320
     - 101,413 in 15 rules
   * - ``crypto_tile``
     - drc-seed2
     - 2
     - PASS
     - 264 of 1,320
     - 97,984 in 16 rules
   * - ``crypto_tile``
     - drc-seed3
     - 3
     - PASS
     - 264 of 1,320
     - 101,668 in 16 rules
   * - ``cipher_engine``
     - signoff-make-4
     - default
     - PASS
     - 45 of 224
     - 14,392 in 10 rules
   * - ``cipher_engine``
     - drc-engine-seed2
     - 2
     - PASS
     - 45 of 224
     - 15,315 in 12 rules
   * - ``cipher_engine``
     - drc-engine-seed3
     - 3
     - PASS
     - 45 of 224
     - 15,197 in 9 rules
   * - ``session_dispatch``
     - signoff-make-4
     - default
     - PASS
     - 36 of 165
     - 17,771 in 12 rules
   * - ``session_dispatch``
     - drc-dispatch-seed2
     - 2
     - PASS
     - 36 of 165
     - 20,574 in 12 rules
   * - ``session_dispatch``
     - drc-dispatch-seed3
     - 3
     - PASS
     - 36 of 165
     - 19,423 in 12 rules

The command does not list the windows that it drew. Each draw keeps a GDS clip of every window in its
``drc`` folder, and the place of each clip was read from the extent of its vertical wires (M3, M5, M7) across
and of its horizontal wires (M2, M4, M6) up, on the grid that divides the die into the command's count of
windows (44 by 30 at the top, 16 by 14 in the engine, 11 by 15 in dispatch). Every clip of a draw fell on a
window of its own, and every window that two draws share holds the same shapes in both.

.. list-table:: Windows checked by the three draws of each level
   :header-rows: 1

   * - Level
     - Windows
     - Drawn at least once
     - In all three draws
     - Shared by each pair of draws
     - Never drawn
   * - ``crypto_tile``
     - 1,320
     - 529 (40%)
     - 83
     - 113 to 119
     - 791
   * - ``cipher_engine``
     - 224
     - 87 (39%)
     - 9
     - 17 to 20
     - 137
   * - ``session_dispatch``
     - 165
     - 69 (42%)
     - 7
     - 14 to 16
     - 96

Each pair of draws shares about twice the windows that two independent draws of that size would (at the top
113 to 119 against about 53), so a further seed adds fewer new windows than it draws. Three fifths of each
die was never checked.
