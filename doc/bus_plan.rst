Bus plan
========

Every wide interface of the crypto tile enters on its south edge, so seven
long buses fan out from one side of the top to four engines, dispatch and the
egress merge. This document gives each bus its route, stations, layers,
repeaters and timing budget. The flow holds the plan in three places:
``flow/bus_plan.tcl`` fences the stations, the merge, the ingress buffer and
the ingress and egress port registers in the south strip and closes
dispatch's own layers along its edges, the router's net limits of the top's
stitch stage keep each bus to its layers, and ``make check-buses``
traces every bit of the routed top and checks its stations, layers and length.
The floorplan and the outline are given in the specification's section
"Floorplan".

Buses
-----

Widths count the valid bit, data and control of one direction. The credit
that returns against each bus is a single wire with the same route, and it is
registered wherever the bus is.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Signals
     - From, to
     - Route
   * - ingress
     - 147
     - ``in_valid``, ``in_data``, ``in_sb``, ``in_kind``
     - ingress port register at the south pins, dispatch south edge
     - east along the south strip from the west pins, then up into dispatch
   * - request, near pair
     - 2 x 165
     - ``reqK_valid``, ``reqK_data``, ``reqK_ctrl`` (K = 0, 1)
     - dispatch west and east edges, ``u_engine_0`` and ``u_engine_1``
     - straight across the 12 um channel beside dispatch
   * - request, far pair
     - 2 x 165
     - ``reqK_valid``, ``reqK_data``, ``reqK_ctrl`` (K = 2, 3)
     - dispatch north edge, ``u_engine_2`` and ``u_engine_3``
     - up into the top north region, through the station, then out to the
       engines' east-edge pins
   * - result, near pair
     - 2 x 144
     - ``rsp_valid``, ``rsp_data``, ``rsp_ctrl`` of engines 0 and 1
     - engine east-edge pins, merge buffers in the top north region
     - up the channels beside dispatch, or over dispatch on M7
   * - result, far pair
     - 2 x 144
     - ``rsp_valid``, ``rsp_data``, ``rsp_ctrl`` of engines 2 and 3
     - engine east-edge pins, merge buffers
     - across the channel into the top north region
   * - done
     - 146
     - ``done_valid``, ``done_data``, ``done_ctrl``
     - merge, dispatch north edge
     - down from the merge onto dispatch's north pins
   * - egress
     - 145
     - ``egr_valid``, ``egr_data``, ``egr_sb``
     - merge, south pins east
     - through the station beside the merge, down the channel east of
       dispatch, then east along the strip to the pins

Stations and lengths
--------------------

A station is a register stage between the two ends of a bus. The ingress and
egress port registers at the pins, the merge buffers and the done register
end their buses and are not stations. The planned length is from source pin
or register to sink pin or register. ``make check-buses`` allows 25% over the
plan and 4 um for pin access, and prints the routed median and maximum over
the bits of each bus. The routed figures below are those of the final top of
layout run top-setup-7 (``runs/top_setup.rst``), from ``make check-buses``,
where every bit of every bus lies within its limit.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations
     - Planned length (um)
     - Check limit (um)
     - Routed median / max (um)
   * - ingress
     - none
     - 220
     - 279
     - 179 / 257
   * - request, near pair
     - none
     - 12
     - 19
     - 12 / 14 (K = 0), 12 / 12 (K = 1)
   * - request, far pair
     - one, ``g_far[K].u_station`` in the top north region, halfway along the
       bus
     - 161
     - 205
     - 148 / 170 (K = 2), 144 / 158 (K = 3)
   * - result, near pair
     - none
     - 192
     - 244
     - 140 / 197 (engine 0), 149 / 203 (engine 1)
   * - result, far pair
     - none
     - 192
     - 244
     - 132 / 175 (engine 2), 128 / 165 (engine 3)
   * - done
     - none
     - 102
     - 132
     - 40 / 76
   * - egress
     - one, ``u_egress_station`` in the merge's fence in the top north
       region
     - 465
     - 585
     - 373 / 487

Each planned length is the Manhattan distance of the worst bit along its
route, from its source pins or region to the far side of its sink region,
as the specification's section "Bus plan" derives it. The fence positions
below are those of layout top-setup-7. The far-pair station's fence stands
over dispatch's request pins of its bus, from 230.3 um to 235.4 um, where it
splits the wire from the dispatch pins to the engine pins into two equal
hops. The merge's fence spans dispatch's north pins from 185.8 um to
254.7 um and stands from 196.8 um to 214.1 um, at the mean height of the four
engines' result pins, so the near and far result buses come out equally
long. The egress station shares the merge's fence, so each station register
stands beside the output multiplexer that feeds it (see "Timing budget at
each station"). The merge's fence is filled to 80%, where the other fences
are filled to 50%, because the merge's read selects and grant fan out to
every bit of its box. The ingress buffer's fence keeps the upper rows of the
strip from 86.3 um to dispatch's last ingress pin at 231.0 um, because its
entries otherwise climbed into the channel beside dispatch and one bit of
layout top-18 routed 280.7 um against its limit of 279 um. The egress port
registers' fence stands in the upper rows of the strip over their pins, from
the east channel's edge at 285.3 um to the last egress pin, and leaves the
foot of the channel to the bus that comes down it from the station.

Layers
------

The engines route on M1 to M5 and dispatch on M1 to M6, so the top's wires
cross an engine only on M6 and M7 and cross dispatch only on M7. Pins on the
north and south edges of a partition use vertical layers (M3, M5) and pins on
the east and west edges horizontal ones (M4, and M6 for dispatch).

.. list-table::
   :header-rows: 1

   * - Bus
     - Router's layer range
     - Layers by region
   * - ingress
     - M4 to M5
     - M4 and M5 in the strip, M6 and M7 closed there
   * - request, near pair
     - M4 to M6
     - M4 and M6 across the channel
   * - request, far pair
     - M4 to M7
     - M5 at the dispatch pins, M7 in the north region, M4 and M6 into the
       engine pins
   * - result, near pair
     - M5 to M7
     - M5 and M7 in the channels, M7 only over dispatch
   * - result, far pair
     - M4 to M6
     - M4 and M6
   * - done
     - M5 to M7
     - M5 at the pins, M7 between
   * - egress
     - M4 to M7
     - M5 and M7 down the channel, M4 and M5 in the strip, M6 and M7 closed
       there

M6 is closed over the whole south strip by an obstruction, because the router
otherwise lays long runs of both stream buses on it there. M7 is closed there
to the global router, because a wire that drops into the strip on M7 has no
legal via to M5 through the obstruction. With the egress station beside the
merge and M7 open, the global router took the station's outputs east over
engine 1 on M6 and down onto the port registers on M7, and the detailed
router left 86 and 107 violations, nearly all shorts against the M6
obstruction (layouts top-setup-1 and top-setup-2). With M7 closed the bus comes down the channel
and turns east in the strip on M4 and M5, and the router leaves none.

Repeaters
---------

No repeater is planted by hand. After global placement the flow buffers the
ports and runs electrical repair, which inserts buffers on every net whose
slew, capacitance or wire length passes the library's limits, and then timing
repair. The ECO stage repeats both on the routed layout. The slew limit is
320 ps at SS.

The kit's wire values show which buses need repeaters. Unrepeated, a
distributed wire takes about 0.38 rcL^2. On M7 (12.5 ohm and 0.147 fF a
micron) the hop of about 380 um of the egress bus from its station to the
port registers takes about 100 ps and loads its driver with 56 fF, and on M4
(20.3 ohm and 0.189 fF a micron) the 220 um of the ingress bus take about
70 ps and 42 fF. Both loads
take a small driver past the slew limit, so these buses, the result buses of
up to 192 um and the far requests of up to 161 um need repeaters, which the
electrical repair inserts where the limits are passed. The 12 um near
requests need none. Repeaters of a bus stand in the region that the bus
crosses: the strip for ingress, the east channel and the strip for egress,
the channels for the near results and the north region for the far-pair
requests. None stands inside a partition, because every
partition's area is its own.

Feedthroughs
------------

There are none. No bus passes through an engine or through dispatch. The four
engines share one netlist and one layout, placed twice in R0 and twice in MY,
so a feedthrough would have to exist at the same place in all four and would
serve at most two of them. Every bus instead runs round the engines in the
channels, the north region and the south strip, and crosses an engine only on
M6 and M7, which the engine leaves free. Dispatch is crossed only on M7.

Timing budget at each station
-----------------------------

Every partition port is registered inside the partition, and a partition
keeps 333 ps (30% of the 1,111 ps period) between a port and its register. The
top owns the rest of each hop. Each figure below is the launch-to-capture
time that the hop's wire and repeaters may take on its part, before the setup
uncertainty of 35 ps and the capturing flop's setup time. Budgets count from
the mean clock arrival at the registers, so the top's clock tree must keep the
partitions' insertion delay within the skew that the budgets leave (see
``make clock-latency``).

.. list-table::
   :header-rows: 1

   * - Bus
     - Hop
     - Launch
     - Top's share (ps)
     - Capture
   * - ingress
     - pins to ingress port register
     - outside, 500 ps input delay
     - 611
     - top
   * - ingress
     - port register to dispatch input register
     - top
     - 778
     - dispatch, 333
   * - request, near pair
     - dispatch output register to engine input register
     - dispatch, 333
     - 445
     - engine, 333
   * - request, far pair
     - dispatch output register to station
     - dispatch, 333
     - 778
     - top
   * - request, far pair
     - station to engine input register
     - top
     - 778
     - engine, 333
   * - result, near and far pairs
     - engine output register to merge buffer
     - engine, 333
     - 778
     - top
   * - done
     - merge to dispatch done register
     - top
     - 778
     - dispatch, 333
   * - egress
     - merge to egress station
     - top
     - 1,111
     - top
   * - egress
     - egress station to egress port register
     - top
     - 1,111
     - top
   * - egress
     - egress port register to pins
     - top
     - 561
     - outside, 550 ps output delay

The hop from the merge to the egress station is not a plain wire. The merge's
read selects, arbiter and output multiplexer take 770 ps or more of it at SS,
clock-to-output included, ahead of the station. With the station in the south
strip, about 255 um of repeated wire followed, and the top met setup by 2.7 ps
at sign-off in release 1.0 (run signoff-make-4) and by -0.1 ps in the final
stage of layout top-setup-0. The station therefore shares the merge's fence,
and the long run of about 380 um lies on the next hop, from the station's
registers to the port registers, which has the whole cycle for wire and
repeaters.

The returning credits take the same splits in the other direction. The near
pair's requests and their credits are the only hops that run from partition
register to partition register, with 500 ps for the top. The far pair's credit
is registered at the station beside its request. The measured slack at each
partition port is given in the specification's section "Port budgets".
