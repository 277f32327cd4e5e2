SRAM clocks and hold
====================

``make cell-kinds`` on the release layouts counted 1,234 hold buffers on the SRAM inputs of each engine and
888 in dispatch, about half of each level's hold buffers. This record traces them to the SRAM clock arrival
and gives the clocking that replaced the fixed hookup. With it, 19 hold cells stand on the engine's SRAM inputs
and none on dispatch's, and both levels pass sign-off timing and clocks.

Cause
-----

The figures below come from the clock tree stage of engine-sram-0 and dispatch-sram-0, before any hold repair,
with the wires estimated from placement. Arrivals are at FF, and the clock pin's are given as early / late.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin (ps)
     - Launching registers, early (ps)
     - Worst input hold (ps)
     - Inputs below zero
   * - ``u_pattern_2`` (engine)
     - 207.7 / 236.5
     - 159.2 to 204.1, mean 173.4
     - -61.2
     - 159 of 264
   * - ``u_pattern_3`` (engine)
     - 198.2 / 225.9
     - 159.2 to 204.1, mean 173.4
     - -46.4
     - 142 of 264
   * - other four engine SRAMs
     - 151.6 to 162.5 early
     - 159.2 to 204.1
     - +4.4 to +26.0
     - 0
   * - ``u_ctx_chain`` (dispatch)
     - 169.8 / 199.0
     - 151.9 to 163.7, mean 154.6
     - -23.6
     - 110 of 138
   * - ``u_queue_hi`` (dispatch)
     - 173.7 / 204.4
     - 150.8 to 165.6, mean 156.6
     - -14.2
     - 28 of 78
   * - other four dispatch SRAMs
     - 168.9 to 174.7 early
     - 150.8 to 165.6
     - -9.8 to +2.1
     - 26

The registers of both levels arrived at a mean of 174.5 ps (engine) and 171.0 ps (dispatch). One dispatch path
shows how the check is made up:

::

   153.7  clock at u_forwarding.older_value[0]/CLK, early
    35.5  clock to QN, then 56.8 through an inverter and an AO32
   246.0  data arrival at u_ctx_chain.u_macro/wd_in[0]
   199.0  clock at the SRAM, late, +10.0 uncertainty, -8.3 reconvergence pessimism, +50.0 library hold
   250.7  required, slack -4.8

The SRAM's clock is timed late (1.05) and the launching register's early (0.95). In this path the SRAM's late
clock, less the reconvergence pessimism, stands 37 ps after the register's early clock, against 60 ps of hold
and uncertainty. Dispatch took each SRAM's clock from a buffer of its own at the macro pin, fed from the input
of the nearest leaf's driver up to 49 um away, so each SRAM's early arrival came 14 to 20 ps after the mean
early arrival of the registers that write it. The engine hung its SRAMs a fixed number of buffers above their
nearest leaf (two for the pattern macros), and the leaves nearest ``u_pattern_2`` and ``u_pattern_3`` lie at
the end of a long chain. Two buffers up, their early arrival was still 25 to 34 ps after the mean of the
registers that write them, and their late arrival 52 to 63 ps after it.

The doubled derate on the SRAMs (0.90 and 1.10) is a cell delay derate. It acts on the SRAM's clock to output
arc (218 ps in the view, 196.2 ps early at FF and 239.8 ps late at SS), not on the hold check of its inputs,
so it adds nothing to the input hold. It takes 21.8 ps from the hold slack of the paths that start at the
SRAM's outputs.

Fix
---

Each SRAM gets a clock buffer of its own (``BUFx12f``) beside a buffer of the register tree, sharing its input.
The tree stage starts at the nearest leaf and moves the buffer one tree buffer at a time towards the root while
the SRAM's worst input hold at FF is under 20 ps (``level_sram_hold_target``). A step is taken back where the
SRAM's worst input setup at SS would fall under 70 ps (``level_sram_setup_floor``), where its output hold
would fall under 20 ps, or where its input hold gains nothing. Each step is timed on the propagated tree.

.. list-table:: Steps taken at the tree stage (engine-sram-5, dispatch-sram-4)
   :header-rows: 1

   * - SRAM
     - Steps
     - Input hold at FF (ps)
     - Input setup at SS (ps)
   * - ``u_pattern_0`` to ``u_pattern_3``
     - 1, 2, 7, 6
     - +26.5, +29.1, +22.0, +30.1
     - 575.2, 557.8, 458.0, 482.6
   * - ``u_round_key``
     - 0, stopped by its input setup
     - -5.3
     - 48.1
   * - ``u_ucode``
     - 1
     - +26.4
     - 192.1
   * - ``u_ctx_chain``
     - 3
     - +36.6
     - 75.1
   * - ``u_ctx_key_hi``, ``u_ctx_key_lo``, ``u_ctx_mode``
     - 2, 3, 3
     - +36.8, +52.2, +25.9
     - 199.0, 109.8, 107.2
   * - ``u_queue_hi``, ``u_queue_lo``
     - 2, 3
     - +24.4, +43.0
     - 195.2, 151.7

A first setting, a target of 10 ps and a floor of 100 ps (engine-sram-1 to engine-sram-4, dispatch-sram-1 and
dispatch-sram-2), left ``u_pattern_3`` and ``u_ucode`` at +10.8 and +11.5 ps, which routing took below zero,
and stopped ``u_ctx_chain`` at -1.1 ps, since its third step leaves 75.1 ps of input setup. Those three SRAMs
then took 82, 41 and 141 hold cells (engine-sram-4, dispatch-sram-2).

The SRAM outputs gain the same time. The setup slack of ``u_ctx_chain``'s outputs rose from 69.6 to 200.3 ps
at the tree stage.

With fewer hold buffers the engine's setup repair at the tree stage gave the slack back for area, down to
about 1.5% of the period, and the S-box loop (``wb_value`` to ``x2_y``) came out of routing at +29.7 ps
(engine-sram-1), against +53.1 ps before. The engine's tree stage now repairs setup with 60 ps in hand
(``level_setup_margin``). A margin of 30 ps gave +48.4 ps (engine-sram-2) and 60 ps gave +71.8 ps
(engine-sram-3).

Where an SRAM input still needs delay, and on every other hold path, the tree stage's hold repair may now use
the kit's hold cells ``HB1xp67`` to ``HB4xp67`` (``level_hold_delay_cells``), which the flow bars elsewhere
with the other weak cells. Into 1.44 fF at FF, ``HB4xp67`` gives 42.1 ps and ``HB1xp67`` 17.9 ps, where
``BUFx2`` gives 14.4 ps and ``BUFx4`` about 18 ps, for 0.102, 0.058, 0.073 and 0.102 um2. Of the hold cells as
placed, 532 of 619 in the engine (engine-sram-4) and 697 of 732 in dispatch (dispatch-sram-2) are hold cells
of the kit, and the hold cells lost 40% of their area in the engine and 50% in dispatch against
engine-sram-3 and dispatch-sram-1. The later stages'
hold repair keeps to buffers.

Runs
----

All runs went through ``make engine-final dispatch-final NUM_THREADS=4`` from the same netlists. Engine-sram-0
and dispatch-sram-0 are the flow before the change, and engine-sram-0 is identical to engine-37.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold cells on SRAM inputs (um2)
     - All hold cells (um2)
     - Placed cells
     - Flow setup at SS / hold at FF (ps)
   * - engine-sram-0
     - none
     - 1,234 (97.1)
     - 2,001 (164.0)
     - 28,594
     - +53.1 / +6.2
   * - engine-sram-1
     - SRAM clocks moved up the tree
     - 122 (9.6)
     - 892 (75.2)
     - 27,362
     - +29.7 / +5.9
   * - engine-sram-2
     - and a 30 ps setup margin
     - 135 (10.5)
     - 928 (78.1)
     - 27,593
     - +48.4 / +7.1
   * - engine-sram-3
     - and a 60 ps setup margin
     - 128 (10.0)
     - 896 (75.4)
     - 27,597
     - +71.8 / +7.7
   * - engine-sram-4
     - and the hold cells at the tree stage
     - 146 (8.9)
     - 619 (45.4)
     - 27,245
     - +57.9 / +7.6
   * - engine-sram-5
     - and a hold target of 20 ps, a setup floor of 70 ps
     - 19 (1.2)
     - 579 (43.7)
     - 27,169
     - +52.7 / +7.6
   * - dispatch-sram-0
     - none
     - 888 (71.5)
     - 1,949 (163.3)
     - 26,469
     - +74.9 / +4.3
   * - dispatch-sram-1
     - SRAM clocks moved up the tree
     - 231 (17.9)
     - 1,310 (108.7)
     - 25,829
     - +81.8 / +5.7
   * - dispatch-sram-2
     - and the hold cells at the tree stage
     - 178 (11.8)
     - 732 (54.9)
     - 25,251
     - +61.6 / +5.8
   * - dispatch-sram-3
     - and a hold target of 20 ps, a setup floor of 80 ps
     - 123 (8.3)
     - 639 (48.6)
     - 25,284
     - +63.4 / +3.7
   * - dispatch-sram-4
     - and a setup floor of 70 ps
     - 0
     - 577 (44.7)
     - 25,215
     - +62.8 / +5.8

Placed cells leave out fill and taps. The areas are the cells' outlines. The standard cells of the engine took
4,592.2 um2 in engine-sram-0, 4,498.8 in engine-sram-3, 4,466.2 in engine-sram-4 and 4,463.7 in engine-sram-5,
those of dispatch 4,927.9 um2 in dispatch-sram-0, 4,833.3 in dispatch-sram-2 and 4,818.0 in dispatch-sram-4.
Engine-sram-5 was built with floors of 80 and 70 ps and came out identical. Of its 19 hold cells on SRAM
inputs, 15 feed ``u_round_key``, 4 ``u_ucode`` and one each a pattern macro, some of them more than one SRAM.

On the routed layouts engine-sram-5 and dispatch-sram-4, the flow's timer reads these worst slacks at the
SRAM inputs, with the hold cells in place:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Input setup at SS (ps)
     - Input hold at FF (ps)
   * - ``u_pattern_0`` to ``u_pattern_3``
     - 521.1, 495.4, 410.8, 440.0
     - +26.4, +34.4, +56.4, +51.5
   * - ``u_round_key``, ``u_ucode``
     - 129.1, 278.9
     - +26.0, +17.1
   * - ``u_ctx_chain``, ``u_ctx_key_hi``, ``u_ctx_key_lo``, ``u_ctx_mode``
     - 114.4, 158.5, 125.1, 121.0
     - +45.6, +41.4, +56.0, +44.2
   * - ``u_queue_hi``, ``u_queue_lo``
     - 203.4, 150.6
     - +27.7, +54.3

The setup repair after the tree raised the input setup of ``u_round_key`` from 48.1 to 129.1 ps, so the floor,
judged before that repair, holds it back further than the routed figure needs.

Sign-off
--------

``signoff run --only timing,clocks -j 2`` on each layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - ``func`` setup at SS (ps)
     - Hold at FF (ps)
     - Clock skew (ps)
     - Port skew (ps)
     - Result
   * - signoff-make-5
     - engine-37 (= engine-sram-0)
     - +53.3
     - +6.2
     - 58.4
     - 48.3
     - pass
   * - so-engine-t1
     - engine-sram-3
     - +71.8
     - +7.7
     - 21.6
     - 13.4
     - pass
   * - so-engine-t2
     - engine-sram-4
     - +58.0
     - +7.6
     - 22.9
     - 13.5
     - pass
   * - so-engine-t3
     - engine-sram-5
     - +52.9
     - +7.6
     - 18.1
     - 11.7
     - pass
   * - so-dispatch-t0
     - dispatch-sram-0
     - +74.5
     - +4.3
     - 29.8
     - 22.5
     - pass
   * - so-dispatch-t1
     - dispatch-sram-1
     - +80.3
     - +5.7
     - 22.3
     - 15.3
     - pass
   * - so-dispatch-t2
     - dispatch-sram-2
     - +61.2
     - +5.8
     - 18.4
     - 10.8
     - pass
   * - so-dispatch-t3
     - dispatch-sram-3
     - +64.3
     - +3.5
     - 20.0
     - 14.9
     - pass
   * - so-dispatch-t4
     - dispatch-sram-4
     - +62.9
     - +5.8
     - 19.6
     - 13.8
     - pass

Each of the runs so-engine-t1 to so-dispatch-t4 passed all its checks (electrical, parasitics, corners,
slack, exceptions, constrained, clocks and sdc), in both modes. Hold in shift mode equals the figure above in
every run. The skews are sign-off's ``clock_skew_ns`` and ``port_skew_ns``.

``make scan-shift-engine scan-shift-dispatch`` passed on engine-sram-5 and dispatch-sram-4, with 16 chains at
each level and the longest 371 and 452 flops, so the chains shift through the kit's hold cells.

Not checked
-----------

Only the timing family and the clocks check of sign-off and the scan shift simulation ran on these layouts.
Sign-off's routing, DRC, LVS, IR drop, equivalence and the netlist benches were not run on them, and the top was
not rebuilt on the new partition views, so flat timing and the top's own sign-off are still to run. ``make
cell-kinds`` counts every level and stops at the missing top layout, so its partition counts were read from each
level's report. Every figure that touches an SRAM rests on its typical-only view and is an estimate.

The engine's setup at SS fell from +71.8 to +58.0 ps with the hold cells and to +52.9 ps with the final
target, and dispatch's from +80.3 to +61.2 ps and then +62.9 ps. Both stay above +40 ps. ``u_round_key`` still
takes 15 hold cells, because its input setup at SS (48.1 ps at the tree stage) leaves no room for an earlier
clock.
