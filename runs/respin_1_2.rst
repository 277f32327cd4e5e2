Release 1.2: the respin of every level
======================================

Release 1.2 builds all three levels from source again, with release 1.1's 32-bit counter in the RTL
(specification, "32-bit counter (release 1.1)"). It moves hold repair to its causes, makes the flow's timer read
output ports as sign-off reads them, and raises the top's setup margin. Its targets were set before the recorded
run: as sign-off goals where sign-off gives the figure (func setup at SS, power at each level), and otherwise as
checks of the project's own scripts under ``make signoff`` (``make release-targets``, ``make check-pins``,
``make timer-correlation``). Every other target of the specification stays as in release 1.0.

The records of the parts are:

- ``runs/timer_correlation.rst``, section "Output ports, release 1.2": the flow's correction of output budgets.
- ``runs/sram_hold.rst``: the SRAM clocking and the tree stage's hold cells.
- ``runs/top_setup.rst``: the egress station beside the merge and the merge's fence.
- ``runs/port_budgets.rst``: the partitions' minimum input delays and their derivation.
- ``runs/port_clocking.rst``: a trial of the top's input-port register clocking, which did not land.

Targets
-------

Release 1.0 and 1.1 figures are those of signoff-make-4 and signoff-make-5 and of ``make cell-kinds`` on their
final layouts (run kinds-ref, below). Release 1.2's are those of run signoff-make-6, a ``make signoff -j2
SIGNOFF_ARGS=--record`` from a clean checkout of commit 4a888a9 with an empty HOME and the build folder
linked under /var/cache, and of the own checks that it ran.

.. list-table:: Release 1.2's targets
   :header-rows: 1
   :widths: 22 18 14 30 16

   * - Figure
     - Release 1.0 / 1.1
     - Release 1.2 target
     - Release 1.2, signoff-make-6
     - Judged by
   * - Hold-repair cells, tile (``make cell-kinds``)
     - 11,100
     - at most 5,550
     - 2,471: engine 358 each, dispatch 634, top 405
     - ``make release-targets``
   * - Hold buffer area, engine / dispatch / top (um2)
     - 163.952 / 169.944 / 88.078
     - below release 1.0's at each level
     - 28.081 / 46.248 / 31.405
     - ``make release-targets``
   * - Placed cells, tile, fill and taps apart
     - 154,030
     - at most 145,000
     - 142,415: engine 26,914 each, dispatch 25,065, top 9,694
     - ``make release-targets``
   * - ``func`` setup at SS, top on the views and flat
     - +2.7 / +2.2 ps
     - at least +15 ps
     - +224.3 ps at sign-off on the views (+221.6 ps in the flow's analysis on the views); +77.0 ps flat, inside
       the engines, and at least +222.2 ps on the top's own paths flat
     - sign-off goal; ``make release-targets``
   * - ``func`` setup at SS, engine and dispatch
     - +53.3 / +58.8 ps
     - at least +40 ps
     - +85.2 / +76.6 ps
     - sign-off goals
   * - Hold at FF, every level, both modes, and flat
     - +6.2 / +3.0 / +6.2 ps
     - met
     - engine +4.8, dispatch +5.2, top +5.1 ps in both modes; flat +4.8 ps in both modes
     - sign-off ``slack``; ``make flat-timing``
   * - Flow timer against sign-off, output ports
     - 20 to 90 ps pessimistic
     - within 10 ps
     - setup at SS and hold at FF in both modes: engine -0.3 to +0.2 ps, dispatch -3.0 to -0.2 ps, top -2.8 to
       -1.2 ps; setup at FF and hold at SS are not compared (see "Open")
     - ``make timer-correlation``
   * - ``power_mw`` at sign-off (workload activity)
     - engine 39.21, dispatch 38.23, tile 198.8 mW
     - no higher at any level
     - engine 39.17, dispatch 38.10, tile 197.94 mW
     - sign-off goals
   * - Outline and pins
     - 
     - outlines and the tile's pins equal to release 1.0; a partition pin moves only with a recorded reason
     - die areas and every signal pin equal to release 1.0's at all three levels; no pin moved
     - ``make check-pins``

The specification's other targets hold as in release 1.0: ingress latency 7 cycles and egress 3 (at most 9 and
5), a lone chained AES-128 block 55 cycles (at most 64), 9.979 cycles a block on the workload (at most 10),
the IR shares (engine 0.26% and 0.26%, dispatch 0.41% and 0.56%, top 1.62% and 1.93% of their 1% and 2%), SLVT
at 11.3%, 2.3% and 0.7% of each level's cells (at most 25%), layers, channels of 12.00 and 11.98 um, starting
utilization 47.7% and 54.3% (48% and 54% within 1%), coverage and mutants (release notes, section "Release 1.2").

Run signoff-make-6 ran ``make signoff -j2 SIGNOFF_ARGS=--record`` on a clean checkout of 4a888a9 with an empty
HOME and ``build`` linked to ``/var/cache/emmerich/clean6``. It took 3,258 s and ended with exit status 0:
SIGNOFF PASS at ``cipher_engine`` (28 checks), ``session_dispatch`` (29, the three counter faults caught) and
``crypto_tile`` (29), and every own check passed: the placement checks of the three levels, scan shift at
every level (90 chains at the top, longest 452 flops), the four-state check, the bus check, flat timing,
``make check-pins``, ``make release-targets`` (7 of 7) and ``make timer-correlation`` (12 of 12). Its layouts
are byte for byte those of run int-5 in the main build.

Runs
----

Every run below went through the make targets with 8 threads unless it says otherwise. The layouts of the
parts' own records were built with 4 threads in their own build folders and are named there.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What and how
   * - kinds-ref
     - ``make cell-kinds`` (with the area column added in this release) on copies of release 1.0's final
       databases from signoff-make-5's build: 2,001, 2,055 and 1,041 hold buffers of 163.952, 169.944 and
       88.078 um2 at the engine, dispatch and top, and 154,030 placed cells in the tile. These are the
       figures that ``scripts/release_targets.py`` holds release 1.2 to.
   * - respin-base
     - ``make handoff`` with the counter in the RTL and release 1.1's flow. The engine came out equal to
       release 1.0's. Dispatch read +74.9 ps setup and +4.3 ps hold at its final stage; the top -248.6 ps at
       global route and -0.1 ps at the final stage. 155,905 placed cells and 11,282 hold buffers.
   * - corr
     - respin-base with the flow's output budget correction. Engine +64.1 ps, dispatch +69.0 ps at the final
       stage; the top -365.6 ps at global route and -39.2 ps final, with 1,522 hold buffers on paths from the
       partitions' outputs, put in by the route stage's hold repair while setup still missed there. 155,333
       placed cells, 12,400 hold buffers.
   * - int-2
     - corr with the partitions' outlines frozen at release 1.0's widths, the SRAM clocking and hold cells,
       and the egress station beside the merge. The top read -178.9 ps at global route, on the ingress path
       into ``u_dispatch/in_data``, and +3.1 ps at the final stage. 147,728 placed cells, 4,179 hold buffers.
   * - trial-a
     - int-2 with the route stage's electrical repair before setup repair (a scratch worktree). The top read
       +161.6 ps at global route and +184.4 ps final. 147,554 placed cells and 4,292 hold buffers, but the
       top's hold buffers came to 94.0 um2, over release 1.0's.
   * - trial-b
     - trial-a with the kit's hold cells in the top's tree-stage hold repair: top hold buffers 45.2 um2, the
       top's placed cells 12,915 (13,508), final setup +175.2 ps. 146,961 placed cells in the tile.
   * - trial-c
     - trial-b with the layout tool's noise cures on nets into and over blocks turned off. The top's repair
       buffers fell from 3,914 to 1,136 and its placed cells to 10,351, and the tile to 144,397. The
       partitions did not change. ``signoff run signoff/crypto_tile.toml --only timing`` passed all 8
       checks at +182.3 ps setup and +5.6 ps hold.
   * - int-4
     - main with every change above and the derived minimum port delays: 142,542 placed cells and about
       2,520 hold buffers. Its handoff was stopped when the budget review changed four minimums.
   * - int-5
     - main at commit 86dc0a0 (the reviewed minimums): engine +85.1 ps and +4.8 ps, dispatch +79.2 and +5.1,
       top +221.5 and +6.4 at the final stages. ``make cell-kinds``: 142,415 placed cells and 2,471 hold
       buffers. Flat timing: ``func`` +77.0 ps setup at SS flat and +221.6 ps on the views, +4.8 ps hold at
       FF. ``signoff run --only timing`` at the engine passed 8 of 8 checks at +85.2 ps and +4.8 ps. The
       placement checks, ``make check-buses``, ``make check-pins``, ``make release-targets`` and ``make
       scan-shift-top`` passed.
   * - signoff-make-6
     - the recorded run (see "Targets").
   * - release-3
     - ``signoff run --release -j 4`` at each level on signoff-make-6's build, with nothing open: SIGNOFF PASS at
       ``cipher_engine`` (29 checks), ``session_dispatch`` (30) and ``crypto_tile`` (30). Then ``make
       clock-latency`` (SS 422.5 to 569.6 ps, skew 147.1 ps; FF 251.1 to 323.0 ps, skew 71.8 ps) and ``make
       latency`` (ingress 7 cycles, egress 3, a lone chained AES-128 block 55) on that checkout and build.

Trials that failed or did not land
----------------------------------

- The flow's output budget correction alone (run corr) made the top worse, because its route stage's hold
  repair ran while setup still missed by 365 ps at global route, and so put 1,522 hold buffers on paths from
  the partitions' outputs. The cause of the setup miss was the order of repairs at global route (trial-a).
- The top's egress merge fence at 70% (top-setup-5 and the probe top-setup-6 in ``runs/top_setup.rst``): the
  same floorplan gave +90.7 ps and +2.2 ps on layouts that differed only in the strip.
- A shorter ingress buffer fence made the ingress path into dispatch worse and was not kept
  (``runs/top_setup.rst``).
- The top's input-port register clocking (``runs/port_clocking.rst``) took 133 of 819 hold buffers off on an
  earlier top, and raised the clock skew to 56.3 ps; it was left out.
- The first round of minimum port delays (budget-1) took too little off for a later layout of the top, and the
  reset minimums of the second and third rounds were no figure that the top gives on every layout (design
  review row 43); release 1.2 sets them to 0 ps.

Power by group
--------------

From the sign-off power runs at the workload's activity, in mW: release 1.0 in signoff-make-5, release 1.2 in
signoff-make-6.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Leakage
     - Total
   * - ``cipher_engine``
     - 1.0
     - 1.752
     - 3.031
     - 3.688
     - 30.738
     - 0.789
     - 39.209
   * - ``cipher_engine``
     - 1.2
     - 1.726
     - 3.028
     - 3.678
     - 30.738
     - 0.792
     - 39.170
   * - ``session_dispatch``
     - 1.0
     - 3.455
     - 1.056
     - 0.682
     - 33.040
     - 0.781
     - 38.232
   * - ``session_dispatch``
     - 1.2
     - 3.378
     - 1.056
     - 0.631
     - 33.039
     - 0.786
     - 38.104
   * - ``crypto_tile``, the top's own cells, partitions as macros
     - 1.0
     - 1.033
     - 1.466
     - 1.237
     - 195.068
     - 0.026
     - 198.803
   * - ``crypto_tile``, the top's own cells, partitions as macros
     - 1.2
     - 0.917
     - 1.544
     - 0.698
     - 194.785
     - 0.018
     - 197.944

The groups are sign-off's ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
``macro_power_mw``; leakage is counted within them and given apart too, so the groups add up to the total. At
the top the macros are the four engines and dispatch, each with its own sign-off run's power. Dispatch's
combinational power fell with its hold buffers, and the top's with its repair buffers.

Open
----

- ``make timer-correlation`` compares the checks that repair aims at: setup at SS and hold at FF. The stages
  load both corners, and one output delay serves both, so setup at FF and hold at SS in those sessions read 12
  to 33 ps off sign-off (run corr-corners in ``runs/timer_correlation.rst``); sessions of one corner agree
  within 3.5 ps. Those two checks are not compared by the check.
- The top's hold at FF is +5.1 ps at sign-off and +4.8 ps flat, against +6.2 ps in release 1.0; the levels
  repair hold to a margin just under zero.
- Flat ``func`` setup at SS is +77.0 ps, on the engines' own paths, 8.2 ps under the engine's own sign-off.
- Layouts of the top that differ only slightly swung by tens to hundreds of ps in ``runs/top_setup.rst``
  before the route stage's repair order was changed; the committed figure is one layout's, not a bound.
- The partitions' hold buffers still stand mostly on input ports (225 at each engine, 272 at dispatch) and on
  scan inputs (105 and 211): the engines' request group and the scan inputs have no minimum delay
  (specification, "Port budgets").
