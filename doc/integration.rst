Integration notes
=================

The crypto tile is one hard macro for one NoC stop. It has one clock
(``clk``), one synchronous active-low reset (``rst_n``), a credit-based
ingress and egress stream on its south edge and full scan on its south and
north edges.
Inside it, four ``cipher_engine`` partitions and one ``session_dispatch``
partition are placed as hardened blocks, so you integrate the top
(``crypto_tile``) alone. The chip carries 16 tiles, one at each stop. The
ports and beats are specified in the interface document, and the reset and
credit rules in the specification's sections "Reset" and "Streams and
credits".

Outline
-------

The top is a rectangle with its long side south. Its outline follows the
hardened partitions: two engine widths, the dispatch width and two 12 um
channels across, and the 12 um south strip, two engine heights, one channel
and a 2 um north margin up. The partitions came out wider than planned, so
the layout is wider than the plan's 406 um. The figure that binds you is the
one in the GDS that you receive.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Layout (run top-1, placed)
   * - top
     - 406 x 270 um
     - 505.656 x 269.730 um
   * - ``cipher_engine`` (4 placed)
     - 150 x 122 um
     - 183.600 x 121.770 um
   * - ``session_dispatch``
     - 82 x 150 um
     - 114.480 x 149.850 um
   * - signal layers
     - M1 to M7
     - M1 to M7
   * - supply layers
     - M8 and M9
     - M8 and M9

The tile's grid takes M8 and M9 over the whole outline, so no chip wire can
cross the tile. Route the NoC and every other chip net around it.

Placing the tile at a NoC stop
------------------------------

Place the tile in R0 with its south edge facing the NoC stop. A mirrored or
rotated tile reverses or moves the stream pins, which are in the stop's
order from west to east. Every stream pin and ``clk`` and ``rst_n`` are on
M5 on the south edge, 1.2 um apart from x = 1.980 um to x = 465.660 um,
each on the nearest M5 track. The scan pins of ``u_engine_0``,
``u_dispatch`` and ``u_engine_1`` lie in the same row, beside those
partitions' own scan pins, in pairs of ``scan_in`` and ``scan_out`` of one
chain. The scan pins of ``u_engine_2`` and ``u_engine_3``, ``scan_en`` and
the top's own chains are on M5 on the north edge, 0.96 um apart.

.. list-table:: South edge, from the west corner
   :header-rows: 1

   * - Positions
     - Pins
   * - 1 to 124
     - ``ing_data[0]`` to ``ing_data[123]``
   * - 125 to 156
     - chains 0 to 15 (``u_engine_0``)
   * - 157 to 160
     - ``ing_data[124]`` to ``ing_data[127]``
   * - 161 to 176
     - ``ing_sb[0]`` to ``ing_sb[15]``
   * - 177, 178
     - ``ing_valid``, ``ing_credit``
   * - 179, 180
     - ``clk``, ``rst_n``
   * - 181, 182
     - ``egr_credit``, ``egr_valid``
   * - 183 to 191
     - ``egr_sb[15]`` down to ``egr_sb[7]``
   * - 192 to 223
     - chains 64 to 79 (``u_dispatch``)
   * - 224 to 230
     - ``egr_sb[6]`` down to ``egr_sb[0]``
   * - 231 to 233
     - ``egr_data[127]`` down to ``egr_data[125]``
   * - 234 to 265
     - chains 16 to 31 (``u_engine_1``)
   * - 266 to 390
     - ``egr_data[124]`` down to ``egr_data[0]``, so ``egr_data[0]`` is
       nearest the east corner

.. list-table:: North edge, from the west corner
   :header-rows: 1

   * - Positions
     - Pins
   * - 1 to 32
     - chains 32 to 47 (``u_engine_2``), from x = 153.900 um
   * - 33
     - ``scan_en``, at x = 224.220 um
   * - 34 to 53
     - chains 80 to 89 (the top's own)
   * - 54 to 85
     - chains 48 to 63 (``u_engine_3``), from x = 283.992 um

The stop and the wires between the stop and the tile must fit in the
outside budgets below, which the tile's constraints hold as input and output
delays. The tile takes the rest of the 1.25 ns period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget
   * - ``ing_data``, ``ing_sb``, ``ing_valid`` in
     - 500 ps from the clock edge to the pin
   * - ``ing_credit`` out
     - 625 ps from the pin to the next edge
   * - ``egr_data``, ``egr_sb``, ``egr_valid`` out
     - 550 ps from the pin to the next edge
   * - ``egr_credit`` and ``rst_n`` in
     - 625 ps from the clock edge to the pin
   * - scan ports, in ``shift`` at 10 ns
     - 5 ns in and out

Clock, reset and scan
---------------------

Drive ``clk`` at 800 MHz from the chip's clock tree. The tile has no other
clock and no asynchronous input. In mission mode ``scan_en`` must be held
low. Scan shift runs at 100 MHz on the same ``clk``.

Reset the tile and its NoC stop together. You must assert ``rst_n`` and the
stop's port reset together, hold ``rst_n`` low for at least 16 cycles of
``clk``, and release the stop's reset no later than 8 cycles after ``rst_n``
rises. The tile's eight initial ingress credits start 16 cycles after
``rst_n`` rises, so the stop sees every one of them. A reset of the tile
alone, while the stop still holds credits, is not supported, because the
stop's credit count would then exceed the tile's ingress buffer. The tile
sends no egress beat before the stop has returned an egress credit.

Power grid
----------

The top's grid has M8 straps across and M9 straps upright, each 2.0 um wide
with 1.0 um between the two nets. Measured from the tile's lower-left
corner, the M9 straps are centred at x = 2.832 + 6k um for VSS and
x = 5.832 + 6k um for VDD, so that one VDD strap lies over the middle of
dispatch's supply pins. The M8 straps are centred at y = 4.0 + 20k um for
VSS and y = 7.0 + 20k um for VDD. Over each engine, M8 rows 0.544 um wide
lie 3.088 um apart on each net, with a VDD row centred on the middle of the
engine's M5 supply pins (60.892 um above the engine's lower edge) and VSS rows
1.544 um to either side. The top joins the engines by via stacks from M8
down to their M5 supply pins, and dispatch by via stacks from M9 down to its
M6 supply pins, with M8 rows between dispatch's pin pairs.

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Supply pins
     - Width and pitch
     - Joined from
   * - ``cipher_engine``
     - M5 straps
     - 0.12 um, 5.4 um
     - top M8
   * - ``session_dispatch``
     - M6 straps
     - 0.288 um, 5.4 um
     - top M9
   * - ``crypto_tile``
     - M9 straps, for your bumps
     - 2.0 um, 6 um
     - chip bumps

Bumps
~~~~~

The tile's sign-off assumes a bump array with a pitch of 50 um on each rail,
each VSS bump in the middle of a square of four VDD bumps, and 16 um square
pads. A 16 um pad covers two or three M9 straps of its net, and the pad is
fed at four points, 4 um apart, along each strap under it. The script
``scripts/bump_sources.py`` writes these feed points as the ``sources`` of
the ``[power]`` table of the top's sign-off configuration. It reads the grid
settings of ``flow/power.tcl``, checks every point against the straps of a
DEF of the top and fails when a point lies off every strap of its net or
outside the die. For the grid of ``flow/power.tcl`` it writes 420 points on
VDD and 576 on VSS.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch on each rail
     - 50 um
   * - pad
     - 16 x 16 um, 4 points on each strap under it
   * - first VDD pad centre
     - x = 33.83 um, y = 34 um from the tile's corner
   * - first VSS pad centre
     - x = 8.83 um, y = 9 um

Because the M9 straps of each net repeat every 6 um, every pad covers at
least two straps of its net whatever the phase of the bump array, and the
phase moves the drop little (1.58% to 1.77% on the phases that were tried,
runs ir2-3 and ir2-4). A pad centred less than 6 um from the south or
north edge puts points beyond the ends of the straps. To check your chip's
own phase, run the script with ``--origin X Y`` at the centre of one of your
VDD bumps in the tile's coordinates.

IR drop
-------

Static drop is within the specification's 3% of the supply on each rail. The
drops of the levels add, so the budget is shared out as below, and each
level's sign-off configuration holds its share as ``ir_drop_pct``.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
   * - ``crypto_tile`` grid, bumps to partition pins
     - 2%
   * - ``cipher_engine`` grid, its pins to its cells
     - 1%
   * - ``session_dispatch`` grid, its pins to its cells
     - 1%
   * - each rail, end to end
     - 3%

Power
~~~~~

For IR analysis each 256 x 128 and 64 x 256 macro draws 3 mW and each
smaller one 2 mW, so an engine's six macros draw 3 + 4 x 3 + 2 = 17 mW and
dispatch's six draw 3 x 3 + 2 + 2 x 2 = 15 mW, 83 mW in all. Over the
planned 150 x 122 um engine that was 0.9 W/mm2. On the layout it is
0.76 W/mm2 over an engine and 0.87 W/mm2 over dispatch.

Sign-off has not yet measured the power of any level, so the logic and clock
power below are estimates. They come from a vectorless analysis at the
typical corner at 800 MHz, on the netlists and parasitics of the final views
of runs engine-4 and dispatch-1 and on the placed netlist of run top-1
without parasitics. The low estimate sets a 10% toggle rate on every net.
The high one sets it at the inputs and propagates it through the logic,
which counts every XOR tree of the engine at the sum of its inputs' rates.
The workload run of sign-off will replace both.

.. list-table:: Power of each region (estimates)
   :header-rows: 1

   * - Region
     - Area (mm2)
     - Macros (mW)
     - Logic and clock, low (mW)
     - Logic and clock, high (mW)
     - Density, low to high (W/mm2)
   * - each engine
     - 0.0224
     - 17
     - 18.5
     - 83.5
     - 1.59 to 4.50
   * - dispatch
     - 0.0172
     - 15
     - 13.9
     - 45.2
     - 1.68 to 3.51
   * - top's own cells
     - 0.0298
     - 0
     - 6.6
     - 4.9
     - 0.16 to 0.22
   * - tile
     - 0.1364
     - 83
     - 94.5
     - 384.1
     - 1.30 to 3.42

Top drop
~~~~~~~~

Sign-off measures the top's static drop with the bump feed of the section
"Bumps" above. Run top-full-6 read 1.71% on VDD and 1.59% on VSS, within the
top's 2% share. The engines' own drop (0.53% on VDD and 0.39% on VSS, run
engine-full-5) comes on top, so the worst rail end to end is 2.24% on VDD,
within the specification's 3%. The top's figure rests on the via stacks
nearest the middle of each engine's M5 supply pins: the narrow M8 rows of the
section "Power grid" put a VDD stack on the middle and VSS stacks 1.544 um
from it. With 2.0 um rows every 10 um on each net and stacks held to eight
cut rows by the M6 width rule, the top read 2.44% and 2.39% (run top-full-5).
The derivation below was made before the top was measured.

The top's static drop was first derived, not measured. The sign-off
command's closing notes for ASAP7 give, for a grid up to M9 at 1.6 W/mm2
with 50 um between the bumps of each rail, 2.7% with one feed point a bump
and 1.3% with points on the straps under a 16 um pad. At a fixed grid and
fixed feed points the drop scales with the current density, so a 16 um pad
at 50 um drops 0.81% for each W/mm2. This assumes that the tile's grid is
as strong as the one that the figure was read on. The drop is set by the
densest region, because each pad feeds the area around it.

.. list-table:: Derived top drop, 50 um pitch, 16 um pads (estimates)
   :header-rows: 1

   * - Power counted
     - Densest region
     - Density (W/mm2)
     - Drop
   * - macros alone
     - dispatch
     - 0.87
     - 0.71%
   * - macros, low logic and clock
     - dispatch
     - 1.68
     - 1.37%
   * - macros, high logic and clock
     - engine
     - 4.50
     - 3.65%

With the macros and the low estimate, the top keeps its 2% share. With the
high estimate it does not. Point bumps at the same pitch would drop about
twice as much. The drop of one pad grows about with the square of the pitch,
so 2% at 4.5 W/mm2 needs a pitch of about 37 um with 16 um pads. Sign-off's
``ir_drop_pct`` of the top, with the sources above and the workload's
activity, decides which case holds.

Note that the pads cover only the tile's own outline. On the chip, bumps
outside the tile also feed its edges, so the tile's sign-off reads its edges
somewhat worse than the chip will see them.

Hand-off views
--------------

``make handoff`` builds every view of the three levels, partitions first,
under ``build/LEVEL/views/``. Each view can also be built alone with the
targets below, where LEVEL is ``engine``, ``dispatch`` or ``top``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, merged with the cells and partitions
     - ``LEVEL.gds``
     - ``LEVEL-gds``
   * - LEF abstract
     - ``LEVEL.lef``
     - ``LEVEL-final``, partitions only
   * - Liberty, one file a corner
     - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - ``LEVEL-views-slow``, ``-typical``, ``-fast``
   * - netlist
     - ``LEVEL.v``
     - ``LEVEL-final``
   * - SPEF
     - ``LEVEL.spef``
     - ``LEVEL-final``
   * - SDC for the Liberty views
     - ``LEVEL.views.sdc``, written from ``constraints/LEVEL.func.sdc``
       without its driving cells
     - any ``LEVEL-views-CORNER``
   * - SDC by mode
     - ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``
     - in the repository

The flow writes a LEF abstract for the partitions only, so the top's
abstract is not yet among the views. Each Liberty view is written in a
session of its own corner, because with several corners loaded the fast view
takes the slow clock-to-output and hides hold misses. The SDC files source
the sign-off installation's ``sdc.tcl`` for their port budgets, so you need
that file, or the budgets written out, to read them elsewhere.
