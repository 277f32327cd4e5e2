Top outline, partition pins and the bus plan
============================================

The top places the four engines and dispatch as in the specification's floorplan: dispatch in the middle
above a 12 um south strip, the engines on both sides in two rows with 12 um channels, and a 2 um margin at
the north edge. The outline follows from the partitions' abstracts.

Every figure of runs top-2 to top-7 rests on the engine abstract and timing views written at 19:50, which
are 184.03 x 121.77 um and older than the engine with ``LRF_DEPTH`` = 8, so all of them are estimates.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Engine, dispatch (um)
     - Top (um)
     - Width over height
     - Over 3:2
   * - 184.03, 114.48 (before)
     - 506.52 x 269.73
     - 1.88
     - 25%
   * - 184.03, 105.84 (present views)
     - 497.88 x 269.73
     - 1.85
     - 23%
   * - 167.62, 105.84 (engine at ``LRF_DEPTH`` = 8)
     - 465.05 x 269.73
     - 1.72
     - 15%

The long side is south in every case. At the height of 269.73 um, which two engine rows, one channel, the
strip and the margin set, 3:2 needs a width of 404.6 um, so the top with the smaller engine is 60.5 um too
wide. Equally, its width would need a height of 310 um. The engine's present floorplan is 168.91 um wide,
which gives 467.66 um and 1.73.

Partition pins
--------------

Run top-2 stopped in the detailed router, which found no access to any of dispatch's 662 north and south
pins. These pins are on M5, and the abstract blocked M4, M5 and M6 over the whole partition, so a pin could
be reached neither by a via nor along its own layer. With M6 taken out of a test copy of the abstract the
pins were reached, and so they were with an abstract that keeps dispatch's real shapes within 1 um of its
edges. Dispatch now writes that abstract (``tools/abstract.tcl``, named for dispatch's final stage in the
Makefile). The engine keeps its fully blocked abstract.

The partitions are also placed by the macro placer now, which moves each onto the top's routing tracks.
In run top-5 it moved the upper engines up by 6 nm, which made the channel between the engine rows 12.006 um
wide, over the specification's 12 um. From run top-6 on, the origin is first rounded down to the M4 pitch,
and the channel is 11.96 um.

Placement regions
-----------------

The bus plan puts the far-pair request stations and the egress merge in the top north region (above
dispatch, 105.8 x 106.6 um), and the port registers, ingress buffer, configuration decode and egress station
in the south strip. Both regions were tried as inclusive regions whose groups take the instances by module
name. The placer keeps every cell outside a group out of a region, inclusive or not, so the repair buffers
and the merge's flattened output logic, whose cells carry no module name, were pushed out:

.. list-table::
   :header-rows: 1

   * - Regions
     - Setup slack placed (ps)
     - Worst endpoint
   * - none
     - 30.5
     - ``egr_sb[0]``
   * - north (merge only) and south strip, flops out of their groups after the scan swap (run top-2)
     - -767.9
     - ``u_ingress_port.beat_data[47]``
   * - north (merge only, run top-3)
     - -300.2
     - ``u_egress_station.port_data[126]``
   * - north (merge and stations), scratch copy
     - -403.3
     - ``u_egress_station.port_data[120]``

The failing paths run from a merge buffer entry through the arbiter and the output multiplexer, then over
about 260 um of wire to the egress station. The regions were taken out of the flow again. Without them the
placer puts 2,096 of the merge's 2,505 cells and 296 of the stations' 332 cells in the north region by
itself, but it puts the egress station and the egress port registers in the east channel, 114 to 149 um
above the egress pins, where the bus plan has them in the south strip.

Strip layers
------------

Run top-4 closed M6 and M7 to the global router in the south strip, and global routing failed with
congestion in the strip's top row under engine 1 (x from 400 to 498 um), where the egress wires come down
from the port registers in the channel. Run top-5 closes M6 alone and routed. The closure holds only in part:
in top-6, 315 of the 12,861 M6 boxes of the global route still lie in the strip, and the routed top has 1,604
M6 segments there (5,752 on M4). The ECO round's incremental routing does not see the closure at all.

Top-5 and top-6
---------------

Run top-6 differs from top-5 only by the upper engines' position, 48 nm lower.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-5 setup, slow (ps)
     - top-5 hold, fast (ps)
     - top-6 setup, slow (ps)
     - top-6 hold, fast (ps)
   * - placed
     - 30.5
     - 1.5
     - 28.4
     - 1.5
   * - after the clock tree
     - -170.1
     - -67.1
     - -193.9
     - -63.0
   * - global route
     - -116.1
     - 3.4
     - -144.3
     - -62.8
   * - routed and extracted
     - -68.5
     - 0.6
     - -71.5
     - -56.6
   * - final
     - -69.1
     - 11.5
     - -72.1
     - 8.6

The router left no violation in either. In top-6 the global router's incremental pass left an overflow of
105, and 31 gcell edges over their adjusted capacity after its passes, all with free tracks. The GDS merges
both partitions' streams. The final misses, 25 endpoints, are all on scan inputs of the partitions, fed from
the top's scan ports on the north edge:

::

   u_engine_0/scan_in[4] (cipher_engine) 1589.43 1661.53  -72.10 (VIOLATED)
   u_engine_0/scan_in[3] (cipher_engine) 1610.46 1674.30  -63.84 (VIOLATED)

Their input delay of 625 ps counts from the mean clock arrival at the top's registers, 804 ps, while the
partitions' clock pins see the clock at 290 to 350 ps. The tree spread its latency from 287 to 768 ps while
it reported 8.9 ps of skew, which points to a tree balanced against the registers inside the partitions
rather than their clock pins. Hold repair then added about
11,000 buffers to the top (10,358 in top-5, 11,146 in top-6). Traced to the first register or pin behind
each, the 11,146 buffers of top-6 lie in front of these:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold buffers
   * - merge registers, data inputs (engine results and the done path)
     - 3,365
   * - merge registers, scan inputs
     - 2,281
   * - far-pair stations, data inputs (dispatch request buses)
     - 3,009
   * - ingress buffer, scan inputs
     - 1,192
   * - ingress port registers, data inputs
     - 800
   * - output ports
     - 299
   * - others
     - 200

The top's registers that capture from a partition are clocked well after the partition's own output
registers, so nearly every bit of the request and result buses needs several buffers.

The picture ``crypto_tile_layout.png`` showed top-7 when this record was written. It now shows top-11 of
``signoff_round2.rst``.

Top-7
-----

Run top-7 took dispatch's views of the rebuilt partition (after the clock tree stage's SRAM fix) and the
same engine views. It placed with -72.0 ps at ``egr_sb[5]``, ended at -83.7 ps of setup and 6.8 ps of hold,
with 25 failing endpoints, all scan inputs of the partitions but ``scan_out[8]`` (-30.5 ps). The router left
no violation, the incremental pass an overflow of 110, and hold repair added 10,973 buffers. The GDS and
the timing views of all three corners were written. The engine's newer views had not come when this run was
made, so top-7 too rests on the engine views of 19:50.

Still missing
-------------

- Placement regions need every cell of the merge and the stations under their module names, and a step after
  each repair that puts new buffers inside a region into its group. Until then the egress station and port
  registers are not held in the south strip.
- Each long bus needs its own layers: the far-pair request bus on M7 in the north region and M4 or M6 into
  the engine pins, the near-pair result buses on M5 and M7 in the channels, the egress bus on M7 over
  dispatch. OpenROAD's commands set layers for all nets or by region only. The layout tool has a command for
  the layers of given nets, which would go into a hook under ``tools/``. It was not added, because a new
  hook is an input of every stage of every level.
- The script that checks stations, layers and lengths after routing is not written.
- The scan input paths in the mission mode and the top's hold buffers are open. The clock tree step of the
  top needs the partitions' clock pins balanced against the top's own registers, as the SRAMs are inside the
  partitions, instead of against the registers inside the partitions.
- Sign-off has not judged the top.
