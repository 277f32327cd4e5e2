Engine pattern channels and SRAM clocking
=========================================

The engine with ``LRF_DEPTH`` = 8 placed with 21.6 ps to spare and kept 10.6 ps after the clock tree, but
the detailed router stopped with 50 violations. All but two lay in the pin channels of the pattern macros,
at their pin edges (x = 36.3 and 52.3 um) and between them:

::

   violation type: Short
     srcs: net:net1484 inst:u_pattern_0.u_macro
     bbox = (36.0370, 28.5120) - (36.3280, 28.5360) on Layer M4
   violation type: Lef58EolKeepOut
     srcs: net:_00372_ inst:u_datapath.wb_value\[96\]$_DFF_P_
     bbox = (41.5130, 81.3780) - (41.5390, 81.3780) on Layer M2

The global router had already read 414.6 ps of setup slack at the slow corner, and 4347 gcell edges over their
adjusted capacity.

Diagnosis
---------

The pattern macros have a pin on every M4 track of their pin edge and block M1 to M4 over their whole area.
Wires leave the two pin channels eastwards only through the 4 um gap between the macro rows and the 20 um
band above them, so the edge of the west half carries about 876 tracks for the router. The tap cells already
cut the rows 2 um from every macro, so no cell stands against a pin edge, and the violations come from
crowding in the channels rather than from cells at the pins.

With the new RTL (the write register below), the tree stage added 6086 hold buffers for 2817 endpoints. 2479
of them stood west of the east pattern macros' pin edge, mostly on the write data and address of the pattern
macros, whose inputs need 50 ps of hold. Each pin got a chain of its own, so each write bit that had been one
net to four macros became a net per pin, and 713 nets crossed that edge. The hold margin of 5 ps added to
this: the repair reported that 1234 endpoints met hold and missed only the margin, which the timer's sign-off
reading already covers.

Fix
---

The write data, write address and write enables of the pattern macros and of the microcode store now come from
a register in the sequencer (``config_data``, ``ucode_write``, ``pattern_write``), so each write is applied one
cycle after its configuration beat. A block start waits out a microcode write, since its fetch would meet the
write at the store's port. The bench (15 of 15 items), the engine run and the random programs pass.

The clock tree stage hangs the pattern macros' clock pins two buffers up from their nearest register leaf, and
the microcode and round-key stores one buffer up (``level_sram_clock_ahead``). The SRAM outputs gain the same
time into the permutation network. The engine repairs hold without the margin (``level_hold_margin``). The
other levels keep the flow's margin of 5 ps and their SRAM clocks.

Runs on the same netlist
------------------------

Each row is one change judged at global route. The first row is the flow before the change.

.. list-table::
   :header-rows: 1

   * - Change
     - Hold buffers (west of the pattern block)
     - Setup after the tree (ps)
     - Global route
   * - none
     - 6086 (2479)
     - -1.2
     - -379.0 ps, 6896 gcell edges over by 10759 tracks
   * - cells kept out of every macro halo by blockages, pattern rows 4 um further apart, microcode 6 um further
       east
     - not counted
     - 0.3
     - stopped: 1038 nets must cross the west half's edge, which has 876 tracks
   * - pin channels 20 or 24 um wide
     - not counted
     - 1.8 (20 um)
     - stopped: 1278 and 1290 nets must cross the edge east of the microcode store, which has 1092 and 931 tracks
   * - soft blockage over the band above the pattern macros
     - not counted
     - -55.8
     - -4134.6 ps, as the network's cells left the band
   * - pattern clocks two buffers ahead, hold margin 0 (kept)
     - 2856 (398)
     - -33.9
     - -726.5 ps, 4816 gcell edges over by 7805 tracks
   * - pattern clocks three buffers ahead
     - 3180
     - -60.3
     - -859.9 ps, with 55 hold chains on ``x2_y`` and 114 on network cells, since the SRAM outputs now race
   * - pin channels 16 um wide, with the kept clocking
     - not counted
     - -38.1
     - -1084.9 ps, 4041 gcell edges over by 5841 tracks

The hold buffers in the pattern channels fell from 2479 to 398. The global router's figure for setup did not
improve: its worst paths start at single-drive scan flops (``x1_b``, ``wb_value``) whose wires the router
detours round the north-east corner of the microcode store, where every route from the pattern block to the
lanes turns. In the kept run the worst path starts at ``wb_value[89]`` in the upper channel, whose buffer at
(49.6, 91.5) um drives 40.2 fF to one at (93.2, 102.3) um, about four times the wire of a direct route. Detailed routing and extraction read such paths
much better than the global router (run engine-3 went from -486.9 ps at global route to -56.7 ps routed).

Result
------

The kept clocking went through detailed routing twice on one global route (runs engine-7 and engine-8). Neither
closed, so the engine has no new routed views.

.. list-table::
   :header-rows: 1

   * - Step
     - Violations left
     - Where
   * - flow's detailed route (engine-7), stopped by the router after 15 rounds
     - 201 (91 end-of-line keep-out, 46 shorts, 43 end-of-line spacing)
     - about 140 in the band above ``u_pattern_3`` (x = 64 to 72 um, y = 104 to 120 um), the rest at the mouth
       of the pin channels by the gap between the macro rows (x = 32 to 56 um, y = 48 to 64 um)
   * - a second route of the same global route, 24 rounds
     - 137
     - the same places
   * - two further calls on those wires
     - 56, then 40 (24 shorts)
     - the same places

The pin edges themselves are clean now. The last calls stopped because the count no longer fell, and the
router named a lack of room at those places as the cause. Extraction refuses a layout with shorts (62 faults
at the second route), so no parasitics, ECO round, timing views or GDS were made from these databases. A picture
of the layout after the last call, with its 40 violations, was drawn by ``scripts/layout_picture.py`` then.
``cipher_engine_layout.png`` now shows engine-31 of ``signoff_round2.rst``.

Open points
-----------

The microcode store stands as an 84 um wall between the pattern block and the lanes, and it is the limit that
a wider pin channel runs into. Moving it needs the sequencer and its pins to move with it, which these runs
did not try. A soft blockage over the middle of the band above ``u_pattern_3`` gave the best first global
route of all (2709 gcell edges over by 4118 tracks), but the repair at global route then filled the upper pin
channel and the router stopped (1409 nets across an edge of 1122 tracks). The scan chains take most of the remaining hold buffers (about 900 on register-file and
input-buffer scan inputs). Nothing here has been through sign-off.

Floorplan at the cause
----------------------

The congestion map of run engine-7 held two kinds of overflow. Horizontal overflow filled the band above
``u_pattern_3`` (x = 48 to 88 um, up to 579 tracks in one 8 um square), and vertical overflow filled the upper
channel, which carried the lower channel's wires north to that band. The lower channel stood against the south
edge, so its only way out was the 4 um gap between the rows, and east of the gap the microcode store closed it
again. The layout picture showed the same: every route from the channels left the pattern block above its
north-east corner. The global router's own count agrees. Whatever the floorplan, the nets from the pattern block
to the lanes cross the block's east side only in the height that the two rows leave free, which is 26 um at most
in a die 121.8 um tall, and the router counts about 700 tracks there against 850 nets (run engine-16).

The floorplan now makes the most of that height and keeps it open beyond the block:

- The pattern rows stand flush with the south and north edges of the core, so that both channels open into one
  band of 26 um between the rows and neither channel carries the other's wires.
- The microcode store stands on the south edge 40 um east of the pattern block (``level_microcode_gap``), with its
  pins to the west. The placer puts the sequencer between the store and the pattern block, mostly north of the
  band, and the wires from the band spread north and south before they reach the store.
- A soft blockage of 10 um over each channel mouth (``level_mouth_depth``) keeps the placer's cells out of the
  place where the band's wires meet the pins at the ends of the pin edges.
- The round-key store stays in the south-east corner, with its pins to the west.

The die stays 168.9 by 121.8 um, at 47.9% starting utilization, and the floorplan check passes.

Floorplans judged
-----------------

Each row is one floorplan, judged at global route. A route that stopped names the nets that must cross a macro's
side of the die and the tracks that the router counts there. The runs are rows engine-9 to engine-26 of
``layout_runs.rst``.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global route
   * - rows flush with the edges, microcode store 24 um east of them with its pins east (engine-9) or west
       (engine-10)
     - stopped: 1999 nets for 1573 tracks and 1833 for 1540, as the lanes then lie on both sides of the store
   * - the same, store 40 um east, pins west (engine-11)
     - 5403 tracks over, -461.7 ps
   * - pattern block in the middle, microcode store on the west edge (engine-12, engine-13)
     - stopped: 2066 nets for 1516 tracks and 1954 for 1597 across the pattern block
   * - store 40 um east with a placement density of 0.45 (engine-14) or 0.50 (engine-20)
     - 4890 and 4879 tracks over, but -111.7 and -105.7 ps of hold left at global route
   * - store 48 um east, die 6.5 um wider at 44% (engine-15)
     - 5897 tracks over
   * - store 32 um east (engine-16)
     - stopped: 852 nets for 705 tracks on the pattern block's east side
   * - all four pattern macros in one row on the south edge, die 204.3 um wide at 32% (engine-17)
     - 3686 tracks over, but -2229.3 ps, as the network then spreads along the row
   * - store 40 um east on the new netlist, through the make targets (engine-18)
     - 5288 tracks over, -897.2 ps
   * - store on the north edge (engine-19)
     - 7288 tracks over
   * - north pair moved east by one macro (engine-21)
     - not judged: the supply grid left the east part cut off
   * - channel mouths under soft blockages 6 um (engine-22), 10 um (engine-23, kept) or 14 um deep (engine-24)
     - 5977, 4297 and 6500 tracks over
   * - the kept mouths, with the microcode store 16 um (engine-25) or 24 um (engine-26) from the east edge, its
       pins east, and the round-key store west of it with its pins west
     - 5560 and 6370 tracks over

Run engine-18 went through detailed routing and stopped after 8 rounds with 64 violations, all but one at the
south-west corner of ``u_pattern_3`` (x = 47.5 to 50.5 um, y = 68 to 75 um), where the macro's lowest pins
meet the band and the mouth of the upper channel. The soft blockages over the mouths cleared that place.

Result
~~~~~~

Run engine-23 (the make targets, 8 threads) routed with no violation, and the ECO stage then routed its repairs
with no violation either. A clean ``make engine-route`` in a scratch build folder with 4 threads wrote the same
routed DEF.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps, slow)
     - Hold (ps, fast)
     - Overflow or violations
   * - placement
     - 60.1
     - -33.3
     -
   * - clock tree
     - 0.7
     - 2.2
     -
   * - global route
     - -653.1
     - -119.1
     - 4297 tracks over
   * - detailed route (376 s), extracted
     - -247.7
     - -83.7
     - 0 violations
   * - ECO (358 buffers and 2363 resized cells for setup, 1026 hold buffers, 187 s)
     - -264.7 after extraction at the final stage
     - 4.0
     - 0 violations

The views (GDS, LEF, Liberty for the slow, typical and fast corners, netlist and SPEF) were written from this
database.

Open points
~~~~~~~~~~~

Setup misses by 264.7 ps at the slow corner (TNS -5515 ps), so the views are not ready for sign-off. The worst
path runs from ``u_pattern_1`` through an adder into ``x2_rk_address[2]``, whose clock arrives 144 ps later than
the macro's, and the hold repair put 13 buffers (560 ps) on it. Next come the scan outputs (about -200 ps), the
sequencer's ``pattern_half`` and ``config_data`` (-182 and -174 ps) and the network's outputs ``x2_y`` (-145 ps).
The round-key store's pins face the back of the microcode store across 8.8 um, which may add to the round-key
address paths, whose registers the placer put in that corridor. Swapping the two stores (engine-25 and engine-26)
gave them room but more overflow, so it was not routed. No further ECO round was run, and nothing here has been
through sign-off.
