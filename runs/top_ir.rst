Top static drop
===============

Sign-off run top-ir-1 fed the top at the bump points of ``scripts/bump_sources.py`` and read a static drop of
5.70% on VDD and 7.15% on VSS, against the top's 2% share in the integration notes (section "IR drop"). This
record gives the cause, the new top grid in ``flow/power.tcl`` and the runs that judged it.

Cause
-----

The top sees each partition only through its LEF abstract. The voltage map of top-ir-1 holds one node for each
engine, at the middle of its M5 supply pins (``u_engine_1`` at 383.13, 71.745), and no grid below M5. The
analysis therefore draws the engine's whole current, 58 mA on each rail, at the middle of its 0.12 um M5 pins,
and the drop along those pins from the top's via stacks to their middle counts in the top's figure. The old
grid reached the pins only where its M8 straps crossed them, every 20 um on each net. The nearest crossing lay
6.3 um (VDD) and 8.9 um (VSS) from the middle of the pins.

The node voltages of the same network split the worst drops of top-ir-1 as below. Each part is an average over
the engine's via stacks, weighted by their current, and the parts add up to within 1.5% of sign-off's 39.9 mV
and 50.1 mV.

.. list-table:: Drop of top-ir-1 by part (mV)
   :header-rows: 1

   * - Part
     - VDD at ``u_engine_1``
     - VSS at ``u_engine_0``
   * - M9 and V8, from the feed points down to M8
     - 3.7
     - 9.7
   * - M8, to the via stacks over the engine
     - 5.1
     - 4.5
   * - via stacks, M8 to the engine's M5 pins
     - 1.7
     - 1.4
   * - engine M5 pins, from the stacks to their middle
     - 29.8
     - 35.1

Dispatch missed its share as well, behind the engines, with 19.8 mV on VDD and 25.9 mV on VSS in top-ir-1.
Its M6 pins are fed in the same way, and their middle lay 7.2 um (VDD) and 9.8 um (VSS) from the nearest M9
strap of each net.

Fix
---

The new grid puts a via stack of each net close to the middle of every partition pin, and lowers the
resistance from the pads down to the stacks.

- Over each engine, a macro grid draws M8 rows of 2.0 um every 10 um on each net. Its first VSS and VDD pair
  lies astride the middle of the engine's pins, 60.885 um above the engine's lower edge, so every pin meets a
  stack of its net 0.54 um from its middle.
- M9 straps are 2.0 um wide at 6 um on each net. A 16 um pad now covers two or three straps of its net and
  feeds them at 8 or 12 points. One VDD strap is centred on the middle of dispatch's M6 pins, with VSS straps
  3 um to either side.
- Over dispatch, M8 rows in the gaps between its pin pairs, every 10.8 um on each net, spread the current
  across the M9 straps. The stacks from M9 down to its M6 pins have two cut columns, so that their M7 pads are
  0.63 um wide.
- M8 over the channels and the strips keeps its 20 um pitch, at 2.0 um.

2.0 um is the widest M8 or M9 strap that the deck allows, and every strap keeps the deck's 1.0 um spacing
between long M8 or M9 edges. ``scripts/bump_sources.py`` regenerated the ``[power]`` table of the top's
configuration for the new straps. It places 45 VDD pads with 420 points and 60 VSS pads with 576 points, the
VDD pads centred at x = 33.83 + 50i um and y = 34 + 50j um.

Split in the same way, the worst engine node of ir2-3 (11.6 mV on VDD) has 3.4 mV in M9, 1.2 mV in M8, 2.1 mV
in the stacks and 5.0 mV along the engine pins.

The stacks take routing tracks on M6 and M7. The table gives the share of each region's tracks that a supply
shape, with the layer's spacing, blocks somewhere across the region, so that no wire on that track can cross
it. In the routed top of top-ir-1, signal wires used under 1% of the M6 and under 4% of the M7 capacity over
any engine.

.. list-table:: Tracks blocked by the grid
   :header-rows: 1

   * - Region
     - Tracks
     - Old grid
     - New grid
   * - each engine
     - M6, crossing it east to west
     - 16.1%
     - 38.5%
   * - each engine
     - M7, crossing it south to north
     - 3.6%
     - 3.6%
   * - dispatch
     - M7, crossing it south to north
     - 15.1%
     - 22.9%
   * - west channel
     - M6, crossing it
     - 18.0%
     - 22.1%
   * - east channel
     - M6, crossing it
     - 18.0%
     - 21.3%
   * - channel between the engine rows
     - M6, along it
     - 45.0%
     - 70.9%

Results
-------

Every run judged the routed top of top-ir-1, with its supply wiring replaced by that of the power stage
(``flow/power.tcl`` on the same ``pins.odb``), using ``signoff run signoff/crypto_tile.toml --only ir -j 4`` in a
scratch copy of the repository. Dispatch's views were rebuilt after its own run dispatch-full-3, and sign-off
then counted no power for dispatch (ir2-1). The later runs gave it the 38.3 mW of dispatch-full-3 under
``macro_mw`` in the scratch copy of the configuration, as top-ir-1 had counted it.

.. list-table::
   :header-rows: 1

   * - Run
     - Top grid
     - Feed
     - VDD
     - VSS
     - Worst place
   * - top-ir-1
     - old
     - 45 pads on each rail, 180 points
     - 5.70%
     - 7.15%
     - ``u_engine_1``, ``u_engine_0``
   * - ir2-1
     - old, dispatch without power
     - as top-ir-1
     - 5.70%
     - 7.14%
     - ``u_engine_1``, ``u_engine_0``
   * - ir2-2
     - old
     - as top-ir-1
     - 5.70%
     - 7.15%
     - ``u_engine_1``, ``u_engine_0``
   * - ir2-3
     - new
     - 420 VDD and 576 VSS points, the committed table
     - 1.66%
     - 1.58%
     - ``u_engine_0``
   * - ir2-4
     - new
     - pads moved to x = 46.33 um, y = 46.5 um (``--origin``), 420 points on each rail
     - 1.73%
     - 1.76%
     - ``u_engine_0``, ``u_engine_3``

In ir2-3 dispatch reads 4.5 mV on VDD and 10.9 mV on VSS.

::

   FAIL  ir           2 of 3 items passed, 392 s
           fail pending/drop/*: nothing fails under the pending row crypto_tile:ir:drop/*: remove the row
           note: static, with ideal supplies: VDD at the 420 points of power.sources; VSS at the 576 points of power.sources

   pass drop/VDD: 1.6641 % (at most 2), 11.6 mV at u_engine_0 (84.51, 71.745)
   pass drop/VSS: 1.5804 % (at most 2), 11.1 mV at u_engine_0 (84.33, 71.739)

Not checked
-----------

- The top was not rebuilt. Its signal wires on M6 and M7 still lie where the old grid left room, so some of
  them cross the new stacks, and routing, timing and the grid check must be run on a top rebuilt from its power
  stage. The new ``[power]`` table fits the new straps only, so it lands with that rebuild.
- DRC of the new grid was not run. It should look at the 2.0 um straps at the deck's widest, the two-column
  stacks over dispatch, and the 57 narrower stacks (1.84 um) where M9 straps cross the ends of dispatch's pins.
- The engines' figure rests on the stacks astride the middle of their pins, where sign-off draws the current.
  The engine pins take 5 to 6 mV of the 11 to 12 mV that remain.
- Only two pad phases were run. The integration notes' sections "Power grid" and "Bumps" still describe the
  old grid (1.6 um straps at 20 um, one strap under each pad, VDD pad columns at x = 2.8 + 10n um).
- The pending row ``crypto_tile:ir:drop/*`` stays until sign-off passes the rebuilt top.

Narrow rows over the engines
----------------------------

The grid above held its M5-to-M8 stacks to eight cut rows for the M6 width rule (M6.W.2), and sign-off then
read 2.44% on VDD and 2.39% on VSS on the routed top (run top-full-5). The layer table of sign-off's drop
analysis gives the engine's 0.12 um M5 supply pins 0.463 ohm a square, about 3.9 ohm a micrometre, and a V5 cut
11.8 ohm, so the drop rests on how many stacks of each net stand close to the point where the analysis draws an
engine's current.

Trials
~~~~~~

Each trial changed only the engines' macro grid in ``flow/power.tcl``. It ran the top's power stage on the
``pins.odb`` of top-11, spliced the resulting supply wiring, vias and supply pins into the routed DEF of top-11,
and ran on that the drop scripts that sign-off generated in run top-full-5: the same solver, layer resistances,
cell powers and the 420 VDD and 576 VSS feed points of the ``[power]`` table. These are scratch runs of
sign-off's generated scripts, not sign-off runs. The first trial, with the committed grid, gave top-full-5's
figures exactly. Row places are given from the engine's lower edge, where the middle of its full-height M5 pins
lies at 60.892 um.

.. list-table:: Engine rows and worst drop (trials ir3-*)
   :header-rows: 1

   * - Trial
     - M8 rows over the engines
     - VDD
     - VSS
   * - ir3-base
     - 2.0 um every 10 um on each net, VSS and VDD astride the middle (the grid of top-11)
     - 2.44%
     - 2.39%
   * - ir3-p6
     - 2.0 um every 6 um, a VDD row over the middle
     - 1.58%
     - 2.28%
   * - ir3-p6d
     - 2.0 um every 6 um, a VDD row over the middle, 0.5 um lower
     - 1.47%
     - 2.24%
   * - ir3-p6v
     - 2.0 um every 6 um, a VSS row over the middle
     - 2.41%
     - 1.56%
   * - ir3-w08
     - 0.8 um every 3.6 um, the middle 0.1 um inside a VSS row's edge
     - 1.96%
     - 1.56%
   * - ir3-a054
     - 0.544 um every 3.088 um, VSS and VDD astride the middle
     - 1.88%
     - 1.56%
   * - ir3-c054
     - 0.544 um every 3.088 um, a VSS row centred on the middle
     - 1.80%
     - 1.56%
   * - ir3-b054
     - 0.544 um every 3.088 um, a VDD row centred on the middle, VSS rows 1.544 um to either side
     - 1.71%
     - 1.59%

A VSS figure of 1.56% is dispatch's own (10.9 mV), where the engines read less. In ir3-b054 the engines read
11.1, 11.1, 12.0 and 11.9 mV on VDD and 11.2, 11.1, 9.6 and 9.6 mV on VSS; the north engines lie farther from
the VDD feed points. A row that covers the middle of the pins helps its net most, and rows 2.0 um wide at the
deck's 1.0 um spacing can cover it for one net only. Narrow rows bring a stack of the other net to 1.544 um.

``flow/power.tcl`` takes the rows of ir3-b054. Their stacks have seven cut rows under the 0.544 um rows, with
M6 pads 0.534 um tall, inside the M6 width rules. M8 and M9 are unchanged elsewhere, so the ``[power]`` feed
points stay as they are.

The first rebuild of the top with these rows (layout top-13) read -1708 ps at global route, against +34.9 ps
for top-11 with the same placement and tree. The stacks do not touch the south strip, but its routing changed
slightly, and the hold repair under the shift constraints then found the strip's rows full and made room by
downsizing and rebuffering the ingress bus's select tree, whose paths the shift constraints see with nine
tenths of the period to spare. The top now keeps cell sizes in that repair (``level_shift_hold_keep_sizes``),
and the same route stage read +67.9 ps at global route (layout top-14). The partitions keep their repair as it
was, since their layouts are unchanged.
