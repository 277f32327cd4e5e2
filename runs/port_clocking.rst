Port register clocking at the top
=================================

This trial did not land. Its flow change (a top-only block of ``flow/cts.tcl`` that hung the input-port
registers on a tree point nearer the root) was measured on a top built before the top's hold repair took the
kit's hold cells and before the layout tool's noise cures were turned off. On the main line's layouts of the
same day the top's input ports already took 267 hold buffers against 819 here, and the top's hold buffer area
was 31.4 um2 (run int-5 in ``respin_1_2.rst``), so the change, which also raised the tile's clock skew to
56.3 ps, was left out. The record is kept for its cause analysis and its figures.

``make cell-kinds`` on layout top-portclk-0 counted 819 hold buffers at the top on paths from input ports to
register D pins, 698 of them on ``ing_data`` alone, and 1,136 hold buffers of 94.0 um2 in all. Release 1.0 had
88.078 um2 of hold buffers at the top, and release 1.2 must come in under that. This record traces the input
ports' hold buffers to the clock arrival of the registers that capture them, and gives the clocking that took
133 of them off.

Cause
-----

An input's minimum delay is 0 ps, counted from the mean clock arrival of the top's registers (the
specification's port budgets). In the hold check the reference register's clock is timed early and the
capturing register's clock late, so a capturing register that stands at the mean needs the full early to
late spread of the tree, the 10 ps hold uncertainty and its library hold time from the input path. One path
at the tree stage of top-portclk-0 shows it:

::

   294.4  clock at the reference register, early, FF
    13.4  port and input buffer
   307.8  data arrival at u_ingress_port.beat_sb[2]/D without hold buffers
   340.9  clock at the capturing register, late, +10.0 uncertainty, +7.7 library hold
   358.6  required, 50.8 ps short

The tree stage put four hold buffers (51.2 ps) on this path. At that stage the registers that capture
``ing_data`` and ``ing_sb`` stood 1.5 ps ahead of the mean to 8.7 ps after it at FF, and their input paths were
27 to 60 ps short of hold before repair. On the final database, timed on global routing wires, they stood 9 to
25 ps after the mean at FF, and the route stage's hold repair added 379 hold buffers at the top.

Fix
---

The tree stage now gives the registers that capture ``ing_valid``, ``ing_data``, ``ing_sb``, ``egr_credit`` and
``rst_n`` a clock buffer of their own on each leaf, beside the leaf's driver, and then moves each buffer one tree
buffer nearer the root at a time (``level_port_clock_inputs`` in the top's settings). A step is taken back where a
register of the group would come more than 45 ps ahead of the mean at SS or FF (``level_port_clock_reach``), where
the setup slack at SS into or out of the group would fall under 60 ps, where the hold slack at FF of the paths
that the group launches would fall under 5 ps (or under its figure before the step, where that was lower already),
or where the input hold gains nothing. Each step is timed on the propagated tree with placement wires.

Sign-off holds every port register within 5% of the period (62.5 ps) of the mean at each corner. One step moves
the registers about twice as far at SS as at FF, so the SS corner reaches the bound first. The reach of 45 ps
keeps 17.5 ps of the bound for the routed wires.

.. list-table:: Tree stage of top-portclk-1, one line for each leaf
   :header-rows: 1

   * - Registers
     - Steps
     - Input hold at FF (ps)
     - From the mean at SS / FF (ps)
     - What stopped it
   * - 30 ingress
     - 1
     - -56.6 to -35.1
     - -40.5 / -18.9
     - second step came later
   * - 28 ingress
     - 1
     - -47.8 to -25.3
     - -40.8 / -19.6
     - second step came later
   * - 21 ingress
     - 1
     - -56.9 to -48.2
     - -26.1 / -2.7
     - second step came later
   * - 18 and 24 ingress
     - 0
     - -45.1, -46.3
     - -2.3 / -0.3, -0.6 / +1.2
     - launched hold -2.4 and -9.3 ps, the 24 also 46.8 ps ahead at SS
   * - 24 ingress
     - 0
     - -53.9
     - +5.7 / +11.0
     - first step came later
   * - one each
     - 0
     - +12.5, -28.4
     - -13.2 / -5.3, -2.5 / +1.4
     - met; launched hold -2.0 ps

Above the first step the buffer stands beside tree buffers near the middle of the die, and the wire back to
the south strip costs more than the tree buffer that the step skips. The mean arrival moved from 319.2 to
319.1 ps at FF and from 513.3 to 512.8 ps at SS.

Results
-------

All layouts were built with ``make top-final NUM_THREADS=8`` from the same partition layouts and top netlist.
Top-portclk-0 is the flow without the change, top-portclk-1 the flow with it, and top-portclk-2 a trial with a
reach of 52 ps that took a step wherever the summed hold shortfall of the group's input and launched paths
shrank. The hold buffers by port come from the final database, traced back through buffers to the port.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers on input ports to D pins
     - ``ing_data``, ``ing_sb``, ``rst_n``
     - All hold buffers (um2)
     - Placed cells
     - Flow setup at SS / hold at FF (ps)
   * - top-portclk-0
     - 819
     - 698, 114, 7
     - 1,136 (94.041)
     - 13,508
     - +184.4 / +6.3
   * - top-portclk-1
     - 686
     - 573, 107, 6
     - 990 (82.085)
     - 13,336
     - +191.2 / +5.2
   * - top-portclk-2
     - 701
     - not traced
     - 1,056 (87.159)
     - 13,444
     - +185.4 / +2.8

Placed cells leave out fill, taps and the partitions. The tree, route and ECO stages put in 753, 379 and 8 hold
buffers in top-portclk-0, and 761, 224 and 5 in top-portclk-1, so the saving shows in the route stage's hold
repair. In top-portclk-2 the hold buffers on register to register paths rose from 4 to 38, as the launched
paths of the two groups that it moved took them, so the flow keeps the launched hold rule.

``signoff run signoff/crypto_tile.toml --only timing,clocks -j 2`` on top-portclk-1 (run so-top-t1) passed
corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions in both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - ``func`` setup at SS (ps)
     - Hold at FF (ps)
     - Clock skew (ps)
     - Port skew (ps)
     - Mean arrival SS / FF (ps)
   * - so-top-t1
     - top-portclk-1
     - +191.2
     - +5.2
     - 56.3
     - 31.7
     - 480.9 / 296.2
   * - so-top-t2
     - top-portclk-2
     - +183.0
     - +2.8
     - 64.0
     - 34.7
     - 480.6 / 295.2

Both runs passed the same checks. Hold in shift mode equals the figure above, and the top's ``func`` setup at
SS stays well above release 1.2's goal of +15 ps. In so-top-t1 the port skew is the output register
``u_ingress_port.ing_credit``, 31.7 ps after the mean at SS, and no moved register came nearer the bound. In
so-top-t2 it is ``u_ingress_port.beat_data[123]``, 34.7 ps ahead of the mean at SS, which the tree stage had
put 46.8 ps ahead, so sign-off reads the moved registers about 12 ps nearer the mean than the tree stage does.
The clock skew grew from the moved registers, and the clocks check sets no bound on it.

The committed flow rebuilt top-portclk-1's tree and final databases byte for byte, with the same counts from
``make cell-kinds``.

Not checked
-----------

The change takes 133 of the 819 hold buffers off the input ports, not all of them. The rest would need the
ingress registers clocked about 60 ps ahead of the mean at FF, which is about 120 ps at SS and twice the
bound of the clocks check. Top-portclk-0 was not signed off, so its sign-off figures are not compared. Only the
timing family and the clocks check of sign-off ran on top-portclk-1. Routing, DRC, LVS, IR drop, equivalence,
flat timing and the scan shift simulation were not run on it. The partitions were rebuilt in this build from
the main line's sources and flow, and their final databases differ from those of the main line's build
(the engine's final setup at SS in the flow reads +63.5 against +67.4 ps), so the figures here do not compare
with that build's top. Every figure that touches an SRAM rests on its typical-only view and is an estimate.
