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

The figures below come from the final layouts (top-23 with engine-37 and
dispatch-8) and from run signoff-make-3, a ``make signoff`` from a clean
checkout of commit c4ce666, unless a table names another run. The figure that
binds you is the one in the hand-off set that you receive.

Outline
-------

The top is a rectangle with its long side south. Its outline follows the
hardened partitions: two engine widths, the dispatch width and two 12 um
channels across, and the 12 um south strip, two engine heights, one channel
and a 2 um north margin up. The final layout is 1.507:1, inside the
specification's window of 1.425 to 1.575.

.. list-table:: Outline (layouts top-23, engine-37 and dispatch-8, run signoff-make-3)
   :header-rows: 1

   * - Item
     - Plan
     - Final layout
   * - top
     - 440.0 x 291.9 um
     - 439.992 x 291.870 um (128,420 um2)
   * - ``cipher_engine`` (4 placed)
     - 155.1 x 132.8 um
     - 155.088 x 132.840 um (20,602 um2)
   * - ``session_dispatch``
     - 105.8 x 149.9 um
     - 105.840 x 149.850 um (15,860 um2)
   * - signal layers
     - M1 to M7
     - M1 to M7
   * - supply layers
     - M8 and M9
     - M8 and M9

The plan is the one of the specification's section "Floorplan".

Blockages
~~~~~~~~~

The tile's abstract (``crypto_tile.lef``) closes every layer from M1 to M9
over the whole outline, because the grid takes M8 and M9 everywhere and the
top's own wiring fills M1 to M7. No chip wire can cross the tile, so route the
NoC and every other chip net around it. The signal pins are M5 shapes on the
south and north edges, which your wires reach from outside the outline. The
supply pins are the M9 straps of the section "Power grid", where the bumps
land from above, 73 of each net. The abstract also lists short M1, M2 and M8
pieces of both nets at the west and east edges, where the cell rails and the
engines' M8 rows end. Join the tile only at its M9 straps. Note that the
obstruction boxes of the abstract reach 0.023 um past the south and north
edges, because the cells' rails do. These figures are of the abstract of
top-23 in run signoff-make-3.

Placing the tile at a NoC stop
------------------------------

Place the tile in R0 with its south edge facing the NoC stop. A mirrored or
rotated tile reverses or moves the stream pins, which are in the stop's
order from west to east. Every stream pin and ``clk`` and ``rst_n`` are on
M5 on the south edge, from x = 1.980 um to x = 438.012 um, each on the
nearest M5 track, so neighbouring pins are 1.104 or 1.152 um apart. The scan
pins of ``u_engine_0``, ``u_dispatch`` and ``u_engine_1`` lie in the same
row, beside those partitions' own scan pins, in pairs of ``scan_in`` and
``scan_out`` of one chain. The scan pins of ``u_engine_2`` and
``u_engine_3``, ``scan_en`` and the top's own chains are on M5 on the north
edge, 0.96 um apart. The tables give the pins of layout top-23 (run
signoff-make-3) with the x position of the first pin of each group.

.. list-table:: South edge, from the west corner
   :header-rows: 1

   * - Positions
     - Pins
     - First x (um)
   * - 1 to 120
     - ``ing_data[0]`` to ``ing_data[119]``
     - 1.980
   * - 121 to 152
     - chains 0 to 15 (``u_engine_0``)
     - 136.476
   * - 153 to 160
     - ``ing_data[120]`` to ``ing_data[127]``
     - 172.380
   * - 161 to 176
     - ``ing_sb[0]`` to ``ing_sb[15]``
     - 181.308
   * - 177, 178
     - ``ing_valid``, ``ing_credit``
     - 199.260
   * - 179, 180
     - ``clk``, ``rst_n``
     - 201.516
   * - 181, 182
     - ``egr_credit``, ``egr_valid``
     - 203.724
   * - 183 to 191
     - ``egr_sb[15]`` down to ``egr_sb[7]``
     - 205.980
   * - 192 to 223
     - chains 64 to 79 (``u_dispatch``)
     - 216.060
   * - 224 to 230
     - ``egr_sb[6]`` down to ``egr_sb[0]``
     - 251.916
   * - 231 to 237
     - ``egr_data[127]`` down to ``egr_data[121]``
     - 259.788
   * - 238 to 269
     - chains 16 to 31 (``u_engine_1``)
     - 267.612
   * - 270 to 390
     - ``egr_data[120]`` down to ``egr_data[0]``, so ``egr_data[0]`` is
       nearest the east corner
     - 303.516

.. list-table:: North edge, from the west corner
   :header-rows: 1

   * - Positions
     - Pins
     - First x (um)
   * - 1 to 32
     - chains 32 to 47 (``u_engine_2``)
     - 140.076
   * - 33
     - ``scan_en``
     - 210.396
   * - 34 to 53
     - chains 80 to 89 (the top's own)
     - 211.356
   * - 54 to 85
     - chains 48 to 63 (``u_engine_3``)
     - 270.156

The stop and the wires between the stop and the tile must fit in the
outside budgets below, which the tile's constraints hold as input and output
delays. The tile takes the rest of the 1.111 ns period (1.25 ns up to release
1.2).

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

The budgets count from the mean clock arrival at the tile's own registers.
The hand-off constraints name the register that stands for that mean as the
reference pin of every port delay.

Clock
-----

Drive ``clk`` at 900 MHz from the chip's clock tree (800 MHz for releases
1.0 to 1.2). A release 1.3 tile also meets the 800 MHz grade, because the
specification's limits keep the longest period at 1.25 ns. The tile has no
other clock and no asynchronous input. Scan shift runs at 100 MHz on the same
``clk``. The tile's tree reaches the registers of the top and of every
partition from the one ``clk`` pin, so you balance the chip's tree against the
insertion delay below. ``make clock-latency`` measures it flat, from the final
netlists of all levels and the hand-off parasitics, one corner a session, and
gives the latency from the ``clk`` pin to every register's clock pin without
on-chip variation derates. Skew is the latest register less the earliest.

.. list-table:: Clock insertion delay of the tile (run clock-3 on top-23)
   :header-rows: 1

   * - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - SS, the tile
     - 35,382
     - 464.3
     - 541.1
     - 603.9
     - 139.6
   * - SS, the top's own
     - 4,437
     - 464.3
     - 482.5
     - 498.8
     - 34.5
   * - SS, ``u_dispatch``
     - 7,233
     - 551.8
     - 560.1
     - 589.4
     - 37.6
   * - SS, ``u_engine_0`` to ``u_engine_3``
     - 5,928 each
     - 496.0 to 518.7
     - 535.4 to 558.1
     - 581.2 to 603.9
     - 85.2
   * - FF, the tile
     - 35,382
     - 281.7
     - 307.6
     - 345.1
     - 63.4
   * - FF, the top's own
     - 4,437
     - 281.7
     - 294.7
     - 306.4
     - 24.8
   * - FF, ``u_dispatch``
     - 7,233
     - 307.4
     - 312.9
     - 330.2
     - 22.8
   * - FF, ``u_engine_0`` to ``u_engine_3``
     - 5,928 each
     - 290.1 to 297.6
     - 304.8 to 312.3
     - 337.5 to 345.1
     - 47.4

Run clock-3 is ``make clock-latency`` on the views and hand-off parasitics of
signoff-make-3. The top balances its partition branches at the fast corner,
where the levels' means lie within 18.2 ps. At the slow corner the top's own
registers come earlier, and the levels' means spread by 77.6 ps, which is
most of the tile's skew there. Inside each engine the gated branches end
85.2 ps apart at SS.

Reset
-----

Reset the tile and its NoC stop together, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - What you do
     - What the tile does
   * - 1
     - assert ``rst_n`` and the stop's port reset in the same cycle
     - stops accepting and sending beats, and returns no credit;
       ``egr_valid`` and ``ing_credit`` are low from the third cycle after
       ``rst_n`` falls, and the stop, reset with the tile, ignores them
       before
   * - 2
     - hold ``rst_n`` low for at least 16 cycles of ``clk``
     - clears every valid bit, counter and credit counter of every level
   * - 3
     - release ``rst_n``, and release the stop's reset no later than 8
       cycles after it; the stop must return no egress credit in the cycle
       in which ``rst_n`` rises or the next
     - holds its registered resets for the partitions' port registers
   * - 4
     - wait for credits
     - returns its eight initial ingress credits, one a cycle, the first 17
       cycles after ``rst_n`` rises (specification, "Reset")
   * - 5
     - send ingress beats against the credits, and return one egress
       credit for each entry of the stop's buffer, which may hold at most
       1,023 entries
     - sends no egress beat before the stop has returned an egress credit,
       and counts up to 1,023 egress credits

Load the microcode, the permutation patterns and each session's context
before the first block of that session, because the SRAM contents are not
reset and are undefined after power-up. A reset of the tile alone, while the
stop still holds credits, is not supported, because the stop's credit count
would then exceed the tile's ingress buffer.

Scan
----

Scan is full scan at every level, with 90 chains of the tile on 90 pairs of
``scan_in[k]`` and ``scan_out[k]`` and one ``scan_en``. Hold ``scan_en`` low
in mission mode. Every chain shifts on the rising edge of ``clk`` at 100 MHz.
ASAP7's scan flop has only a QN output, so a chain gives its pattern back
inverted when it holds an odd number of inversions. The scan shift simulation
(``make scan-shift-top``) derives each chain's parity from the netlist and
follows ``scan_en`` and the chains through the inverter pairs that the
repair of the scan enable tree inserts. Each engine chain starts at the tile
with 20 of the top's flops, between the tile's ``scan_in`` pin and the
engine's, so a pattern for chains 0 to 63 holds 390 or 391 bits, the top's
20 last in shift order. In run
signoff-make-15 all 90 chains shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops a chain
     - Pins
   * - 0 to 15
     - 20 of the top's, then ``u_engine_0``
     - 390 or 391
     - south edge
   * - 16 to 31
     - 20 of the top's, then ``u_engine_1``
     - 390 or 391
     - south edge
   * - 32 to 47
     - 20 of the top's, then ``u_engine_2``
     - 390 or 391
     - north edge
   * - 48 to 63
     - 20 of the top's, then ``u_engine_3``
     - 390 or 391
     - north edge
   * - 64 to 79
     - ``u_dispatch``
     - 451 or 452
     - south edge
   * - 80 to 89
     - the top's own
     - 431 or 432
     - north edge

Power grid
----------

The top's grid has M8 straps across and M9 straps upright, each 2.0 um wide
with 1.0 um between the two nets. Measured from the tile's lower-left
corner, the M9 straps are centred at x = 1.008 + 6k um for VSS and
x = 4.008 + 6k um for VDD, so that one VDD strap lies over the middle of
dispatch's supply pins at x = 220.008 um. The M8 straps are centred at
y = 4.0 + 24k um for VSS and y = 7.0 + 24k um for VDD in the south strip,
the channels and the north region. Over each engine, M8 rows 0.544 um wide
lie 3.088 um apart on each net, and a VSS row and a VDD row lie 0.772 um
below and above the middle of the engine's M5 supply pins, which is
66.420 um above the engine's lower edge. Along that middle, one M6 strap of
each net, 0.288 um wide, joins every engine pin of its net, with VSS centred
0.244 um below and VDD 0.244 um above the middle. M7 straps 0.544 um wide,
one of each net every 5.4 um between the engine's pin pairs, join those M6
straps to the M8 rows. Over dispatch, 2.0 um M8 rows lie
10.8 um apart on each net, between dispatch's pin pairs. The top joins the
engines by via stacks from M8 down to their M5 supply pins, and dispatch by
via stacks from M9 down to its M6 supply pins. These positions are those of
top-23 (run signoff-make-3), read from its power stage and final DEF, and the
M6 and M7 straps over the engines those of the layout of run so-ir-3.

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
outside the die. For the final grid and the final DEF of top-23 it writes
504 points on VDD and 360 on VSS, every one on a strap of its net, with the
pads of the table below (run bumps-1).

.. list-table:: Bump array on the final grid (run bumps-1)
   :header-rows: 1

   * - Item
     - Value
   * - pitch on each rail
     - 50 um
   * - pad
     - 16 x 16 um, 4 points on each strap under it
   * - first VDD pad centre
     - x = 20 um, y = 16 um from the tile's corner
   * - first VSS pad centre
     - x = 45 um, y = 41 um

``scripts/bump_sources.py`` takes the M9 straps from the routed DEF, since
``flow/power.tcl`` derives their phase from dispatch's pins, and writes 504
VDD and 360 VSS feed points into the top's sign-off configuration.

Because the M9 straps of each net repeat every 6 um, every pad covers at
least two straps of its net whatever the phase of the bump array. The phase
still moves the drop. On the earlier 1.73:1 outline, moving the pads raised
the VSS drop from 1.58% to 1.76% (runs ir2-3 and ir2-4), about what the
top now has to spare, and the phase was not varied on the final grid. A pad
centred less than 6 um from the south or north edge puts points beyond the
ends of the straps.

Your chip's bumps must keep what the sign-off assumed, because the top's
drop leaves 0.31% of its share at 900 MHz (section "IR drop"):

- a pitch of at most 50 um on each rail, with each VSS bump in the middle of
  a square of four VDD bumps;
- pads of at least 16 x 16 um, each joined to every M9 strap of its net that
  it covers, since sign-off feeds each such strap at four points 4 um apart;
- the phase of the table above, which puts a VSS pad centre within 25.2 um
  and a VDD pad centre within 14.3 um of the middle of every engine.

For any other pitch, pad or phase, write the feed points again with
``scripts/bump_sources.py`` (``--pitch``, ``--pad``, and ``--origin X Y`` at
the centre of one of your VDD bumps in the tile's coordinates), which reads
``flow/power.tcl`` and the final DEF, and run the top's drop check again.
That run must find each partition's own sign-off run of the same layouts
under ``build/signoff``, or it counts the partition at 0 mW.

IR drop
-------

Static drop must stay within the specification's 3% of the supply on each
rail. The drops of the levels add, so the budget is shared out as below, and
each level's sign-off configuration holds its share as ``ir_drop_pct``.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD and VSS
     - Run
   * - ``crypto_tile`` grid, bumps to partition pins
     - 2%
     - 1.19%, 1.69%
     - so-ir-3
   * - ``cipher_engine`` grid, its pins to its cells
     - 1%
     - 0.27%, 0.24%
     - signoff-make-4
   * - ``session_dispatch`` grid, its pins to its cells
     - 1%
     - 0.48%, 0.46%
     - signoff-make-4
   * - each rail, end to end, the worst partition added
     - 3%
     - 2.10%, 2.40%
     - signoff-make-4

The partitions' rows and the end-to-end row come from the 800 MHz release
run signoff-make-4. The top's row is that of the 900 MHz grade and counts
214.35 mW, each engine with the 42.46 mW of its own sign-off run, dispatch
with its 40.99 mW and the top's own cells with the rest. The top sees each
partition through its abstract, so its analysis draws a partition's whole
current, about 60 mA on each rail, along the middle of the partition's
supply pins, across each engine at half its height and up the middle of
dispatch. The top's worst drops lie there, at the middle of
``u_engine_0`` on VDD and of ``u_dispatch`` on VSS.

.. list-table:: The top's drop at each partition (run so-ir-3)
   :header-rows: 1

   * - Node
     - Power (mW)
     - Nearest VDD and VSS pad centre (um)
     - VDD
     - VSS
   * - ``u_engine_0`` at (77.0, 78.4) um
     - 42.5
     - 14.3, 21.8
     - 1.19%
     - 1.26%
   * - ``u_engine_1`` at (362.8, 78.4) um
     - 42.5
     - 14.3, 21.8
     - 1.18%
     - 1.18%
   * - ``u_engine_2`` at (77.0, 223.2) um
     - 42.5
     - 10.2, 25.2
     - 1.07%
     - 1.39%
   * - ``u_engine_3`` at (362.8, 223.2) um
     - 42.5
     - 10.2, 25.2
     - 1.05%
     - 1.31%
   * - ``u_dispatch`` at (220.0, 86.9) um
     - 41.0
     - 20.9, 25.3
     - 0.67%
     - 1.69%
   * - the top's own cells, worst
     - 3.5
     -
     - 0.50%
     - 0.76%

The VSS rail at dispatch limits the top's share. ``u_dispatch`` reads 1.69%
(11.8 mV), which leaves 0.31% of the 2%, while VDD keeps 0.81%. The engines
gain most from the M6 straps along the middle of their pins and the M7
straps above them (section "Power grid"), which bring each pin's current
straight up to the M8 rows. Without them the north engines read 2.10% on VSS
at this power (run so-ir-1).

Under the 50 um pitch, the densest load that the top's grid feeds is the
line along the middle of each partition's pins, where the analysis draws the
partition's whole current. An engine puts 42.5 mW on a 153 um line and
dispatch 41.0 mW on a 146 um line, about 14 mW in each 50 um, against 2.06
and 2.58 W/mm2 over each partition's area. Dispatch's line runs under a VDD
M9 strap with VSS straps 3 um to either side, and stacks join its pins
straight from M9, so it reads 1.69% on VSS at 25.3 um from a VSS pad
centre.

The partitions' worst nodes lie at clock buffers, in the engine at
(87.2, 109.4) um of its own coordinates and in dispatch at (54.3, 130.4) um,
in the pin channel between the queue register files. The end-to-end figure
adds the top's worst drop to the worst partition's, wherever each lies.
Through the engine alone, where the top's drop is worst, it is 1.89% on VDD
and 2.17% on VSS.

Power
~~~~~

Sign-off measures power at the typical corner with the activity of the
workload run. For IR analysis each 256 x 128 and 64 x 256 macro draws 3 mW and
each smaller one 2 mW, so an engine's six macros draw 17 mW and dispatch's six
15 mW, 83 mW in all.

.. list-table:: Power of each region (run signoff-make-4)
   :header-rows: 1

   * - Region
     - Area (mm2)
     - Power (mW)
     - Density (W/mm2)
   * - each engine
     - 0.0206
     - 39.2
     - 1.90
   * - dispatch
     - 0.0159
     - 38.2
     - 2.41
   * - tile
     - 0.1284
     - 198.8
     - 1.55

The top's own cells draw the remaining 3.7 mW. The drop that the bump array
gives follows the densest load, because each pad feeds the area around it.
The sign-off command's closing notes for ASAP7 give 1.3% at 1.6 W/mm2 for a
grid up to M9 fed at points on the straps under a 16 um pad at a 50 um pitch,
so such a pad drops about 0.81% for each W/mm2, about 1.54% at an engine's
1.90 W/mm2 and 1.95% at dispatch's 2.41 W/mm2. Sign-off does not follow the
density by area, because it draws each partition's current along the middle
of its pins (section "IR drop"). It reads 1.94% at the engines and 1.58% at
dispatch. Neither leaves room for a wider pitch. Point bumps at the same
pitch would drop about twice as much.

Note that the pads cover only the tile's own outline. On the chip, bumps
outside the tile also feed its edges, so the tile's sign-off reads its edges
somewhat worse than the chip will see them.

Hand-off views
--------------

``make handoff`` builds every view of the three levels, partitions first, and
gathers each level's set in ``build/LEVEL/handoff/`` with a ``manifest.txt``
that lists each file, its contents, the make target and script that wrote it,
its size and its SHA-256, under the commit that built it. Each view can also
be built alone with the targets below, where LEVEL is ``engine``,
``dispatch`` or ``top``.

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
     - ``LEVEL-final`` for the partitions, ``top-abstract`` for the top
   * - Liberty, one file a corner
     - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - ``LEVEL-views-slow``, ``-typical``, ``-fast``
   * - netlist
     - ``LEVEL.v``
     - ``LEVEL-final``
   * - SPEF, one file a corner
     - ``LEVEL.slow.spef``, ``LEVEL.typical.spef``, ``LEVEL.fast.spef``
     - ``LEVEL-parasitics-slow``, ``-typical``, ``-fast``
   * - SDC, one file a mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``LEVEL-sdc-func``, ``LEVEL-sdc-shift``

Each Liberty view is written in a session of its own corner, because with
several corners loaded the fast view takes the slow clock-to-output and hides
hold misses. The SPEF comes from OpenROAD's extraction with the kit's rules
and the kit's via resistances, as sign-off extracts. On the final layouts
(run signoff-make-3) each level's slow SPEF equals sign-off's own SS
parasitics line for line, apart from the date, and so does the layout tool's
own extraction, on which the Liberty views are timed.
ASAP7 has one set of extraction rules, so the three corners'
files hold the same parasitics. The SDC files are the committed constraints
of each mode as read on the routed layout with the slow and fast parasitics,
written out with their port budgets resolved to a reference register, so you
can read them without the sign-off installation's ``sdc.tcl``. They name that
register by its netlist path, so read them with the hand-off netlist.

Flat timing
-----------

``make flat-timing`` times the tile flat, from the final netlists and the
hand-off parasitics of every level, and compares it with the top timed on
the partitions' Liberty views, as sign-off times it. Both analyses count the
port budgets from the same reference register. The table gives the worst
slack of run signoff-make-3 from its ``comparison.txt``. No endpoint fails
in either analysis.

.. list-table:: Flat timing against the views (run signoff-make-3), slack in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup
     - Views setup
     - Flat hold
     - Views hold
   * - ``func``
     - SS
     - 2.2
     - 2.2
     - 7.3
     - 7.1
   * - ``func``
     - FF
     - 357.4
     - 357.2
     - 6.2
     - 6.2
   * - ``shift``
     - SS
     - 1,666.1
     - 2,239.4
     - 7.3
     - 7.1
   * - ``shift``
     - FF
     - 3,356.5
     - 3,648.0
     - 6.2
     - 6.2

In the functional mode the two analyses agree within 0.2 ps. The worst setup
path lies in the top's egress merge (from
``u_merge.g_engine[2].u_buffer.read_index[0]``) and the worst hold path
starts at the top's ingress port register, in both. Paths across a partition
edge keep at least 141.4 ps of setup at SS and 32.0 ps of hold at FF. Only
the flat analysis sees the paths inside the partitions, which keep 42.4 ps
(engines) and 73.1 ps (dispatch) of setup at SS and 6.2 ps and 6.7 ps of
hold at FF.

In the ``shift`` mode the flat analysis reads 573.2 ps less setup at SS and
291.5 ps less at FF. The partition views are written from the functional
constraints, which hold ``scan_en`` at 0, so the views have no arc from
``scan_en``. On the views, the top times ``scan_en`` only to its own flops,
and its worst path ends at the ingress buffer
(``u_ingress_buffer.g_entry[5].data[16]``). The flat analysis follows
``scan_en`` into the engines, and its worst path ends at the enable of a
response queue clock gate in ``u_engine_2``
(``u_response.g_queue[0].u_gate``), after about 2.1 ns in the engine's scan
enable tree at SS. Both meet the 10 ns shift period with more than 1.6 ns
to spare. Hold differs by at most 0.13 ps.

Release 1.1
-----------

Release 1.1 changes only ``session_dispatch``, by the 32-bit counter ECO
(specification, "32-bit counter (release 1.1)"). Its pins, outline, clock
tree and placement are those of release 1.0, and 110 gates and buffers stand
in sites that fillers held. The top's database is that of release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - ``session_dispatch``: GDS, LEF, Liberty, netlist, SPEF, SDC
     - new, from ``make eco-handoff`` at commit dfa2e97, in ``build/eco/ctr32/session_dispatch/handoff/``
   * - ``crypto_tile``: GDS
     - new, merged with the new dispatch (``make eco-top-gds`` at commit dfa2e97)
   * - ``crypto_tile``: LEF, netlist, SPEF, SDC
     - as in release 1.0
   * - ``cipher_engine``: every view
     - as in release 1.0

For software, note these points:

- Set ``ctr32`` only on a release 1.1 tile. The tile has no register that
  tells its release, so your driver must take it from the chip's own record.
  A release 1.0 tile ignores the bit and carries into bit [32].
- A ``CHAIN`` write waits until its session is idle and clears the session's
  residency, so the next block loads its key again. With a new counter block
  for every packet, as IPsec and GCM use, each packet's first block pays one
  key expansion.

Release 1.2
-----------

Release 1.2 rebuilds every level from source with the 32-bit counter in the
RTL (run signoff-make-6, commit 4a888a9). For integration:

- Pins and outline: the tile's die area and all 475 signal pins are those of
  release 1.0, and so are both partitions' outlines and pins; no pin moved
  (``make check-pins`` against ``signoff/pins``). The bump feed points of
  ``signoff/crypto_tile.power.toml`` are unchanged.
- Port budgets: the tile's own port budgets are unchanged. Inside the tile,
  each partition's minimum input delays are now derived from the top's
  fastest arrivals (specification, "Port budgets"): at the engine, response
  credit 25 ps and ``scan_en`` 90 ps; at dispatch, ingress 25 ps, request
  credits 5 ps, ``done`` 5 ps and ``scan_en`` 235 ps; every other input, and
  every output, 0 ps. The partitions' timing views carry the matching hold
  requirement at those pins, so a flow that times the tile on the partition
  views checks them; the views have no arc at ``scan_en``, whose minimums
  only flat timing in the shift mode checks.
- Clock: insertion delay SS 422.5 to 569.6 ps, skew 147.1 ps; FF 251.1 to
  323.0 ps, skew 71.8 ps (``make clock-latency``, run release-3). Each SRAM is
  now clocked from a tree buffer nearer the root than its registers'
  (``runs/sram_hold.rst``).
- Power at the workload's activity: engine 39.17 mW, dispatch 38.10 mW, the
  tile 197.94 mW, of which the top's own cells 3.16 mW.
- Static drop: engine 0.26% on VDD and VSS, dispatch 0.41% and 0.56%, the top
  with the bump feed 1.62% and 1.93% of its 2% share, at ``u_engine_1`` on
  VDD and ``u_engine_3`` on VSS as before; end to end at most 2.03% and
  2.49%. The per-node table above is release 1.0's; release 1.2's worst
  figures differ from it by under 0.01%.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - every level: GDS, LEF, Liberty, netlist, SPEF, SDC
     - new, from ``make handoff`` at commit 4a888a9, in
       ``build/LEVEL/handoff/``

Release 1.3
-----------

Release 1.3 is the 900 MHz grade. It keeps the function, cycle latencies,
outlines and pins of release 1.2, and every level is rebuilt for a 1.111 ns
functional period. Scan shift stays at 10 ns. For integration:

- Clock: drive ``clk`` at 900 MHz, or at 800 MHz as before.
- Port budgets: the tile's own outside budgets in ps are those of release
  1.2, so the NoC stop and its wires keep theirs, and the tile's own share
  of each hop is 139 ps shorter. The tile's constraints hold ``scan_en`` and
  ``scan_in`` at 0 in the functional mode, since the scan inputs reach only
  scan data pins that ``scan_en`` deselects there, and time them in
  ``shift``.
- Inside the tile, each partition keeps 333 ps of the period at its ports,
  and its minimum delays are derived again at both corners (specification,
  "Port budgets"). The outputs now have negative minimums, so each partition
  holds its outputs as long past its clock as the top's capture registers
  need. The partition views carry those hold requirements, but have no arc
  at ``scan_en`` or ``scan_in``, whose minimums only flat timing in the
  shift mode and ``make check-budgets`` check.
- Release 1.2 can still be built from its commit (4a888a9) for an 800 MHz
  chip.

The figures below are those of run signoff-make-7, a ``make signoff`` from a
clean checkout of commit 7e773de, and of ``make clock-latency`` on that build.

.. list-table:: Release 1.3 at the tile's boundary (run signoff-make-7)
   :header-rows: 1

   * - Figure
     - Value
   * - Functional period
     - 1.111 ns (900 MHz); shift 10 ns
   * - Tile port budgets outside the tile
     - ingress 500 ps in, credit 625 ps out; egress 550 ps out, credit
       625 ps in; reset and scan 625 ps
   * - Clock insertion delay of ``clk`` to the registers, SS
     - 407.1 to 574.9 ps, mean 535.8 ps, skew 167.9 ps
   * - Clock insertion delay of ``clk`` to the registers, FF
     - 254.0 to 330.9 ps, mean 303.7 ps, skew 76.8 ps
   * - Power at the workload's activity
     - tile 214.3 mW; each engine 42.38 mW, dispatch 40.77 mW
   * - Static drop with the bump feed of section "Bumps"
     - top 1.19% VDD and 1.68% VSS; engine 0.22% and 0.23%; dispatch
       0.45% and 0.38%
   * - Tile setup at SS and hold at FF, ``func``
     - +108.2 ps and +6.2 ps on the views; +42.4 ps and +3.8 ps flat

The drop adds up end to end to at most 1.64% on VDD and 2.06% on VSS,
within the 3% budget. The tile's throughput is 11.5 Gb/s of AES-128 at
9.979 cycles a block, 184.7 Gb/s for 16 tiles.

Release 1.4
-----------

Release 1.4 respins every level of release 1.3 with spare cells, so that a
later logic fix can be made in the metal layers alone. It keeps the
function, cycle latencies, 1.111 ns period, outlines and tile pins of
release 1.3.

The figures below are those of run signoff-make-8, a ``make signoff`` from a
clean checkout of commit a30c49f, and of ``make clock-latency`` on that build.
The tile's port budgets outside the tile are those of release 1.3.

.. list-table:: Release 1.4 at the tile's boundary (run signoff-make-8)
   :header-rows: 1

   * - Figure
     - Value
   * - Functional period
     - 1.111 ns (900 MHz); shift 10 ns
   * - Clock insertion delay of ``clk`` to the registers, SS
     - 448.5 to 577.2 ps, mean 539.4 ps, skew 128.7 ps
   * - Clock insertion delay of ``clk`` to the registers, FF
     - 263.9 to 324.8 ps, mean 307.6 ps, skew 60.9 ps
   * - Power at the workload's activity
     - tile 213.9 mW; each engine 42.29 mW, dispatch 40.78 mW
   * - Static drop with the bump feed of section "Bumps"
     - top 1.19% VDD and 1.68% VSS; engine 0.26% and 0.22%; dispatch
       0.45% and 0.38%
   * - Tile setup at SS and hold at FF, ``func``
     - +112.4 ps and +10.9 ps on the views; +53.9 ps and +5.7 ps flat

Spare cells
~~~~~~~~~~~

Each level carries clusters of 13 spare gates and a tie cell
(specification, "Spare cells"). Every spare is named ``spare_<cluster>_<slot>_<kind>``,
its inputs are on its cluster's tie net ``spare_<cluster>_low``, and its
output has no net.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Where
   * - ``cipher_engine``
     - 39 in each engine
     - one in each 20 um square of the core that has room, among the
       datapath and sequencer logic, clear of the SRAMs' halos and pin
       channels
   * - ``session_dispatch``
     - 28
     - one in each 20 um square of the logic area, clear of the macros'
       halos, pin channels and channel mouths
   * - ``crypto_tile``
     - 16
     - one in each 30 um square of the north region above dispatch, outside
       the bus plan's fences. The south strip holds none.

A metal-only change uses them as follows:

- Name the spares that the change uses and the nets that it reconnects in an
  edit list, and run ``make metal-eco`` on the level's routed database. The
  stage moves the named pins, takes up the wiring of every touched net,
  routes those nets again and keeps every cell and fill cell in place.
- Write the changed partition's views with ``make metal-eco-views``, and
  run ``make metal-eco-top``: it times the released top on them without
  rebuilding it, and with ``ECO_TOP_EDITS`` it makes the top's own
  metal-only change on its routed database with those views loaded.
- List the used spares in ``signoff/spares_used.txt``, so that
  ``make check-spares`` no longer counts their clusters as free.
- Sign each changed level off with a ``[frozen]`` table that keeps
  ``base_layers``, ``pins`` and ``outline`` against the released DEF, as
  ``signoff/session_dispatch_metal.toml`` and
  ``signoff/crypto_tile_metal.toml`` do. The metal-only rehearsal on the
  released layouts made one spare-buffer change in dispatch and one at the
  top this way, and both passed sign-off with 0 cells added, removed, moved
  or resized and 3 and 4 nets rerouted (run metal-rehearsal-2,
  ``runs/metal_rehearsal.rst``).

Release 1.5
-----------

Release 1.5 changes one rule of dispatch in the metal layers alone: a
``CHAIN`` write keeps the session's key resident, where release 1.4 cleared
the residency on every context write. The engines and the top keep release
1.4's layouts, and the tile's pins, outline, clock, power grid and port
budgets are release 1.4's. The change uses three spare cells of dispatch.

What you see change
~~~~~~~~~~~~~~~~~~~

Results are those of release 1.4. Only the time of the first block after a
``CHAIN`` write changes, and only for a session whose key was resident.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4
     - Release 1.5
   * - First block of a resident session after a ``CHAIN`` write
     - loads its key (``key_follows`` and two key beats); with AES-128 its
       result leaves 172 cycles after the block's ingress beat
     - no key load; its result leaves 65 cycles after the beat, as any
       resident block's
   * - First block after a ``KEY_LO``, ``KEY_HI`` or ``MODE`` write, or
       after a configuration load
     - loads its key
     - loads its key (unchanged)
   * - Packets of one ``CHAIN`` write and four AES-128 CTR blocks, 8
       sessions taking turns at an idle tile
     - 72.5 cycles a block
     - 45.75 cycles a block
   * - The same at 12 sessions
     - 72.5 cycles a block
     - 72.5 cycles a block: at equal load every new session goes to
       engine 0, so past 8 sessions each packet loads its key
   * - Uncontended latency; a lone chained AES-128 block
     - 7 and 3 cycles; 55 cycles
     - 7 and 3 cycles; 55 cycles

A driver that sends a new IV or initial counter block with each packet
therefore gains the key program's 107 cycles on every packet while its
session stays resident, which holds for up to 8 sessions that take turns.
If more sessions share the tile, spread them so that the engines' loads
differ: the load rule prefers the lower engine at equal load, and release
1.5 keeps that rule.

Views and sign-off
~~~~~~~~~~~~~~~~~~

At commit c322202, ``make residency-handoff`` gathers release 1.5's views
with manifests: dispatch's changed GDS, LEF, netlist, Liberty and SPEF at each
corner and SDC in each mode in
``build/release_1_5/metal/session_dispatch/handoff/``, and the top's views
written again on them, with the stream merged with the changed dispatch, in
``build/release_1_5/metal/crypto_tile/handoff/``. The engine's views are
release 1.4's. The configuration ``session_dispatch_1_5`` signs dispatch off
with its base layers, pins and outline frozen against release 1.4's routed
layout, and ``crypto_tile_1_5`` signs the unchanged top off on dispatch's
changed views, with its ports, netlist, clock tree and
logic frozen, since sign-off refuses a frozen start equal to the final
layout. The change moved dispatch's worst setup by 0.001 ps and its worst
hold by -0.19 ps (+4.125 ps at FF), and the top's figures not at all (run
signoff-1.5-dispatch and signoff-1.5-top, record of release 1.5).

Metal fixes in the top's south strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip below the partitions holds no spares, so a metal fix there wires
out to a cluster in the north region and back, 179 to 282 um away. On
release 1.4's sign-off (run signoff-make-8), the strip's 1,768 functional
endpoints have at least 100 ps of setup at SS, and all but 68 at least
250 ps. A fix needs its path's own slack to cover about 2 x 160 ps x d /
300 um of wire at a distance d, a spare gate (30 ps) and 10 ps of margin,
which is 248 ps at 195 um and 341 ps at 282 um.

.. list-table:: Which strip logic can take a metal fix at the reach (record "Release 1.5 analyses", section "The top's south strip")
   :header-rows: 1

   * - Logic
     - Worst setup at SS
     - Nearest cluster
     - Can take a fix
   * - Configuration decode (8 gates)
     - 250.1 ps
     - 184 to 199 um
     - every path, the worst just
   * - Ingress buffer
     - 737.5 ps at its registers, 285.3 ps into dispatch
     - 179 to 277 um
     - every path
   * - Ingress port registers
     - 203.7 ps
     - 185 to 282 um
     - 40 of 145 registers
   * - Egress port registers and outputs
     - 158.4 ps at ``egr_credit``, 206.0 ps to the pins
     - 199 to 229 um
     - 138 of 139 registers, 67 of 138 outputs
   * - Reset's first stage from ``rst_n``
     - 138.3 ps
     - 195 um
     - no

A fix in the port registers or the reset's first stage therefore takes a
base-layer change.

Release 1.6
-----------

Release 1.6 lays every level out again from its sources, with two mends in
the RTL and release 1.5's residency rule, which release 1.5 made in the metal
layers alone. The tile's pins, outline, clock, power grid, port budgets and
spare plan are release 1.4's.

What you see change
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5
     - Release 1.6
   * - Stop buffer of 32 to 1,023 entries, after a reset
     - the egress credit count wraps at 32, so a stop of 32 or 64 entries
       gets no result
     - one egress beat for each credit, up to 1,023 credits held
   * - 32 interleaved AES-128 sessions in OFB
     - 10.5 cycles a block
     - 10.0 cycles a block, as in every other mode
   * - Residency through a ``CHAIN`` write, packet workload
     - 45.75 and 72.5 cycles a block (metal change)
     - 45.75 and 72.5 cycles a block (RTL)

A stop buffer may now hold 1 to 1,023 entries (specification, "Streams and
credits"). The merge buffers hold 6 entries each, inside the tile. Each of
chains 0 to 63 starts with 20 of the top's flops ahead of its engine's chain
(see Scan), so the engines' chains hold 390 or 391 flops at the tile and the
top's own 431 or 432. A scan load still takes 4.5 us at 100 MHz, set by
dispatch's 452 flops.

The figures below are those of run signoff-make-15, a ``make signoff`` from a
clean checkout of commit 2dd7926, and of ``make clock-latency`` on
that build.

.. list-table:: Release 1.6 at the tile's boundary (run signoff-make-15)
   :header-rows: 1

   * - Figure
     - Value
   * - Functional period
     - 1.111 ns (900 MHz); shift 10 ns
   * - Clock insertion delay of ``clk`` to the registers, SS
     - 405.3 to 562.4 ps, mean 520.6 ps, skew 157.0 ps
   * - Clock insertion delay of ``clk`` to the registers, FF
     - 248.4 to 321.3 ps, mean 295.9 ps, skew 72.9 ps
   * - Power at the workload's activity
     - tile 212.6 mW; each engine 41.93 mW, dispatch 40.97 mW
   * - Static drop with the bump feed of section "Bumps"
     - top 1.18% VDD and 1.69% VSS; engine 0.29% and 0.25%; dispatch 0.53% and 0.38%
   * - Tile setup at SS and hold at FF, ``func``
     - +99.8 ps and +7.0 ps on the views; +33.6 ps and +5.1 ps flat

Known limitations
-----------------

- The spare clusters hold no flip-flop, so a fix that needs a new register
  takes a base-layer change. The top's south strip holds no spares, so a fix
  in the port registers, the ingress buffer or the configuration decode
  reaches a cluster in the north region, up to about 290 um away.
- A metal-only change inside a partition alone leaves the top's layout as
  it was, and sign-off refuses a frozen start that equals the final layout,
  so such a top's base layers, pins and outline cannot be judged by
  sign-off's frozen check. Its configuration then freezes the ports,
  netlist, clock tree and logic, and its layout file is a copy of the
  released one (run metal-rehearsal-1; tried again in run
  metal-rehearsal-2 with the same result).
- The router moves neighbouring wires of a metal-only change to make way
  (one net at the top in run metal-rehearsal-2), and no setting holds them.
  The metal stage drops the bus plan's layer requests on untouched nets,
  since otherwise each router call routes anew the bus nets that miss
  them.
- The tile's top-level functional setup slack was 2.7 ps at SS in releases
  1.0 and 1.1, on the egress bus from the merge to its station. At 1.111 ns
  it is +99.8 ps on the views and +33.6 ps flat (run signoff-make-15).
- The top's static drop on VSS is 1.69% of its 2% share, at dispatch, at the
  900 MHz power (run signoff-make-15; 1.93% in release 1.2 at 800 MHz), so
  your bumps must keep the pitch, pads and phase of the section "Bumps".
- Hold at FF is +3.4 ps in the engine (``shift``), +5.8 ps in dispatch and
  +5.1 ps flat, above the 3 ps that a metal-only change needs and little
  more (run signoff-make-15).
- The SRAM models have typical views only. Every figure that rests on them
  is an estimate, and the constraints derate the SRAMs by 10% on each side.
- The sign-off DRC check runs on a fifth of each die's windows of 10 um,
  which the command draws, not on the whole die. Three draws at each level
  on the final layouts (signoff-make-4 and seeds 2 and 3) found no
  violation and checked 529 of the top's 1,320 windows, 87 of the engine's
  224 and 69 of dispatch's 165.
- Egress sideband bits 8 to 11 and 13 to 15 are always 0, as the interface
  document specifies for every egress beat.
