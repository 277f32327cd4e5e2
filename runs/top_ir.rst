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

.. list-table:: Engine rows and worst drop (the ir3 trials)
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

Middle straps for the 900 MHz grade
-----------------------------------

At the 1.111 ns clock each engine's own sign-off run counts 42.46 mW and dispatch's 40.99 mW, so the top
carries 214.4 mW, against 197.9 mW at 800 MHz. Run so-ir-1 judged the top of ``main`` at that power, with the
grid above, and read 2.10% on VSS at the middle of ``u_engine_3``, over the top's 2% share:

::

   so-ir-1   pass drop/VDD: 1.7566 % (at most 2), 12.3 mV at u_engine_1 (362.82, 78.42)
             fail drop/VSS: 2.0963 % (at most 2), 14.7 mV at u_engine_3 (363.012, 223.236)

Cause
~~~~~

The drop was split by solving the same network again with one part of the stack made ideal. These are scratch
runs of sign-off's solver on the DEF of the top's power stage, without the top's own cells, fed at the points of
the ``[power]`` table, with sign-off's layer resistances and 42.46 mW for each engine. With the grid unchanged
they gave so-ir-1's engine figures within 0.01 mV.

.. list-table:: Drop at the middle of ``u_engine_3`` on VSS (14.7 mV) with one part ideal
   :header-rows: 1

   * - Part made ideal
     - VSS drop (mV)
     - Share of the drop
   * - M9
     - 10.2
     - 4.5 mV
   * - M8 and V8
     - 11.2
     - 3.4 mV
   * - V5 to V7, the stacks down to the engine's M5 pins
     - 10.7
     - 4.0 mV
   * - M5, the engine's pins
     - 1.4
     - most of it

The engine's M5 pins decide the drop. The analysis draws each pin's current, about 2.1 mA, at the pin's middle.
From there it runs 0.53 to 0.69 um along the 0.12 um pin (3.9 ohm a micrometre) to the nearest stack, which has
seven cuts on each of V5, V6 and V7 (about 4 ohm). That gives about 3 mV in the pin and 3 to 4 mV in the stack,
and the north engines add M9 and M8 on the way from VSS pads 25.2 um away. Narrower, wider or realigned rows
change little, because no M8 row can come closer than the deck's 1.0 um spacing allows.

.. list-table:: Trials on the same power stage (VSS and VDD at the worst engine)
   :header-rows: 1

   * - Trial
     - Change
     - VSS
     - VDD
   * - base
     - grid of ``main``
     - 14.7 mV
     - 12.3 mV
   * - M8 rows of 0.64 um
     - eight cuts a stack, rows 3.28 um apart on each net
     - 15.0 mV
     - 12.4 mV
   * - M9 on the engine pins
     - 1.7 um straps every 5.4 um, centred on the engines' VSS pins
     - 14.4 mV
     - 12.7 mV
   * - wide rows away from the middle
     - 2.0 um M8 rows except within 13 um of the middle
     - 14.3 mV
     - 12.2 mV
   * - M7 beside the pins
     - 0.64 um M7 straps of each net every 5.4 um over the engines
     - 13.6 mV
     - 11.6 mV
   * - M6 across the middle and M7
     - one 0.288 um M6 strap of each net along the pins' middle, joined up by 0.544 um M7 straps every 5.4 um,
       0.1 um apart
     - 9.7 mV
     - 11.4 mV
   * - as above, M7 straps 0.256 um apart
     - the committed grid, in which every VDD M7 strap stays (section "Results")
     - 9.7 mV
     - 8.3 mV

The 0.64 um M7 straps of the trial "M7 beside the pins" are wider than M7's width table allows, and the grid uses 0.544 um,
the widest width in that table.

Fix
~~~

Each engine now gets one M6 strap of each net along the middle of its pins, 0.288 um wide, with VSS 0.244 um
below and VDD 0.244 um above the middle. V5 joins every pin of that net there, where the analysis draws the
current, and 0.544 um M7 straps of each net, every 5.4 um, take it up to the M8 rows. The M7 straps lie between
the pin pairs in both engine orientations, clear of the stacks' M7 pads, and also carry current north and south
beside M9. M8 and M9 are unchanged, so the feed points of the ``[power]`` table stay as they are.

An M6 strap along the engine blocks only the M6 tracks that it covers, so buses that cross the engines east to
west keep their tracks. The M7 straps take about a fifth of the M7 tracks over each engine, where the routed top
of so-ir-1 had 1.0 to 5.3 mm of M7 wiring, under 2% of the tracks.

Results
-------

Every run is ``signoff run signoff/crypto_tile.toml --only power,ir`` on a top laid out with ``make top-final``
from the partitions of ``main``, and each found the partitions' own sign-off runs of those layouts. Run so-ir-1
judged the grid of ``main``. Run so-ir-2 judged the first layout with the new straps, in which the grid
generator had left out seven VDD M7 straps in eight over the engines (the VSS and VDD straps stood 0.1 um apart)
without an error. Run so-ir-3 judged the committed grid, with the straps 0.256 um apart, 116 VSS and 114 VDD M7
straps over the four engines. All runs fed 504 VDD and 360 VSS points, and ``scripts/bump_sources.py`` wrote
the same points for the new layouts, so ``signoff/crypto_tile.power.toml`` is unchanged.

::

   so-ir-3   pass drop/VDD: 1.1909 % (at most 2), 8.34 mV at u_engine_0 (77.172, 78.42)
             pass drop/VSS: 1.69 % (at most 2), 11.8 mV at u_dispatch (220.008, 86.493)

.. list-table:: The top's drop at 214.35 mW
   :header-rows: 1

   * - Node
     - so-ir-1, VDD
     - so-ir-1, VSS
     - so-ir-2, VDD
     - so-ir-2, VSS
     - so-ir-3, VDD
     - so-ir-3, VSS
   * - ``u_engine_0``
     - 1.75%
     - 1.92%
     - 1.62%
     - 1.26%
     - 1.19%
     - 1.26%
   * - ``u_engine_1``
     - 1.76%
     - 1.93%
     - 1.62%
     - 1.18%
     - 1.18%
     - 1.18%
   * - ``u_engine_2``
     - 1.61%
     - 2.08%
     - 1.47%
     - 1.39%
     - 1.07%
     - 1.39%
   * - ``u_engine_3``
     - 1.61%
     - 2.10%
     - 1.46%
     - 1.31%
     - 1.05%
     - 1.31%
   * - ``u_dispatch``
     - 0.67%
     - 1.69%
     - 0.67%
     - 1.69%
     - 0.67%
     - 1.69%
   * - the top's own cells, worst
     - 0.50%
     - 0.77%
     - 0.51%
     - 0.76%
     - 0.50%
     - 0.76%

Against so-ir-1, the engines' VSS nodes fell by 4.6 to 5.5 mV and their VDD nodes by 3.7 to
4.1 mV. In so-ir-2 the VDD nodes fell by only about 1 mV, since most VDD M7 straps were missing. Dispatch
now limits VSS, at 1.69%, and u_engine_0 limits VDD, at 1.19%, so VSS keeps 0.31% and VDD 0.81%
of the top's 2% share. Dispatch's node is the same as before, because its grid did not change.

The top was laid out again from its power stage with each grid. The partitions' power stages ran again with
the edited script and wrote the same databases, so nothing below them was rebuilt. The detailed router ended
with no violation in every layout, with the same 164 supply and cell markers set aside as before, and
``make check-buses`` passed on the layouts of so-ir-2 and so-ir-3. The flow's timer read as below.

.. list-table:: The top's flow timing (ps)
   :header-rows: 1

   * - Stage
     - Grid of ``main`` (so-ir-1)
     - so-ir-2
     - so-ir-3
   * - global route, setup at SS
     - +99.7
     - +91.0
     - +102.5
   * - global route, hold at FF
     - +3.7
     - +2.1
     - +2.3
   * - final, setup at SS
     - +119.7
     - +129.5
     - +98.3
   * - final, hold at FF
     - +4.9
     - +5.7
     - +4.8

Run so-rgs-3, ``signoff run signoff/crypto_tile.toml --only routing,grid,slack`` on the layout of so-ir-3,
passed all three checks, with setup at +97.6 ps and hold at +4.8 ps:

::

   PASS  slack        36 of 36 items passed, 86 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  routing      6 of 6 items passed, 264 s

The worst setup endpoints at global route are the engines' ``scan_in`` ports in every layout. Signal wiring on
M6 and M7 over the engines changed little (M7 over ``u_engine_1`` 5.3 mm in the layout of so-ir-1, 4.3 mm in
that of so-ir-3). Final setup at SS came out 21 ps lower than on the grid of ``main``, at +98.3 ps, while
global route read 3 ps higher. The worst final endpoint is a ``scan_out`` output port in both layouts
(``scan_out[6]`` against ``scan_out[18]``), and the two paths were not compared further.

Not checked
~~~~~~~~~~~

- DRC of the new straps and vias was not run. It should look at the V5 cuts under the 0.288 um M6 straps, the
  V6 cuts at a 0.078 um pitch between the M6 and M7 straps, and the V7 arrays between the M7 straps and the
  narrow M8 rows.
- The bump phase was not varied on the new grid.
- Sign-off judged routing, the grid and slack on the layout of so-ir-3 only. A run on the layout of so-ir-2 was
  stopped when that layout was replaced.
