Engine floorplan and placement repair
=====================================

The first placement of the engine (run engine-1) missed the clock by 1458 ps at the slow corner. Its worst
paths ran from the pattern macros through the permutation network to the ``x2_y`` registers, and from the
operand selects through the fused XOR and S-box to ``x1_s``:

::

   u_datapath.x2_y[6]$_DFF_P_/D   (SDFHx1_ASAP7_75t_R) 1183.21 2641.12 -1457.91 (VIOLATED)
   u_datapath.x2_y[22]$_DFF_P_/D  (SDFHx1_ASAP7_75t_R) 1181.57 2591.08 -1409.51 (VIOLATED)

The network's cells zigzagged between the pin channel of the pattern macros and the lanes east of the
microcode store, which then stood under the north edge and walled the two halves apart but for a 10 um
passage. The channel also carried a soft blockage, so the placer kept the network out of it. Of the 426
endpoints more than 62 ps late, 128 were ``x2_y``, 128 ``x1_s`` and 67 pattern write-data pins.

Two changes followed. The microcode store moved to the south edge, which leaves the whole north part open
between the channel and the lanes, and the channels lost their blockage. Placement also ran a setup repair
on estimated wires after the electrical repair. Each change alone and both together, on the same netlist:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Setup repair at placement
     - Worst setup slack (ps)
   * - microcode north, channels blocked
     - no
     - -1457.9
   * - microcode north, channels blocked
     - yes
     - -214.9
   * - microcode south, channels open
     - no
     - -570.5
   * - microcode south, channels open
     - yes
     - 40.6

Both were kept. With them the engine placed with 60 to 67 ps to spare on later netlists, and routed with no
violation. After routing the slack fell to between -57 and -124 ps, on the permutation network's paths and on
the pattern macros' write data and address, which cross the die from the input buffer under the east edge.
The global router left an overflow of 715 to 5413 on M4 above the north-east corner of the microcode store,
where the network's wires turn east, and the detailed router cleared it. These paths are still open.
