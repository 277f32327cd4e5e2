Second sign-off round
=====================

This round took every level through the flow again after the first full
sign-off runs (engine-full-1 and top-full-2 in ``signoff_engine_top.rst``)
and treated their misses. The layouts are engine-31, dispatch-5 and top-11 of
the run table, and the recorded full sign-off runs on them are engine-full-4,
dispatch-full-7 and top-full-5, made with ``signoff run signoff/NAME.toml
--record`` on commit 027befd.

Shift hold and scan chains
--------------------------

The functional constraints hold ``scan_en`` low, so the flow never repaired
hold on the scan enable tree or on the shift paths, and engine-full-1 missed
shift hold by 24.7 ps from ``scan_en`` to ``slot_ready[3]/SE``. The clock
tree, global route and ECO stages now repair hold once more under the shift
constraints. The miss is gone at every corner (run eng5-ste).

The engine's chains ran in column stripes, and ``scan_in[0]`` reached its
first flop 100 um away through 290 ps of wire. Row stripes, which start and
end each chain at the east edge where the scan ports sit, were tried in run
engine-27 and pulled the placement into rows.

.. list-table:: Engine at global route, by chain order and clock clusters
   :header-rows: 1

   * - Run
     - Stripes
     - Largest clock cluster
     - Setup slack at global route (ps)
   * - engine-27
     - rows
     - 20 um
     - -1224.1
   * - engine-28
     - columns
     - the tree builder's
     - -866.5
   * - engine-29
     - columns
     - 20 um
     - -531.8

The engine keeps column stripes and 20 um clusters. The clusters also removed
the 291 ps clock slew of engine-full-1, where one leaf drove three registers
23 um away through a long thin wire. Sign-off now passes the engine's clocks
(run eng5-ste).

The scan shift simulation (``make scan-shift-<level>``) shifts a pattern
through every chain of each final layout, the top's with the partitions'
netlists. All 16 chains of the engine (longest 371 flops), the 16 of dispatch
(452) and the 90 of the tile pass. With the SI pin of one engine flop moved to
the net of another chain's flop in a copy of the engine netlist, it failed::

   scan_shift: chain 15 length 73 inversions 73 BROKEN forks after 73 flops into credit_in$_SDFF_PP0_, in_ctrl[0]$_DFF_P_
   SCAN SHIFT FAIL: 1 broken or missing chains, 298 scan flops on no chain, 0 flops with a wrong scan enable or clock edge

ECO round
---------

Two ECO variants were judged by sign-off on the same routed engine.

.. list-table:: Engine ECO round
   :header-rows: 1

   * - Run
     - ECO repairs
     - Scan input setup (ps)
     - Pins over the slew limit at SS
   * - engine-full-1
     - setup, hold
     - -37.6, 2 endpoints
     - 36, worst 0.468 ns
   * - eng6-se (engine-30)
     - slew and load with 30% and 20% margins, setup, hold, shift hold, setup and hold again
     - -128.6, 5 endpoints
     - 31, worst 0.550 ns
   * - eng7-se (engine-31)
     - design rules, setup, hold, shift hold
     - -13.3, 3 endpoints
     - 15, worst 0.487 ns

The margins and the second repair added buffers by the round-key store, where
the router could not pass along the die's south edge and laid a 25 um net
170 um round, up to y = 87 um and back. The plain round is kept. Its three
scan inputs carry the hold buffers of the shift repair, and its slew misses
lie on repair buffers of nets that run round the same corner. Both stay
pending. The ECO route now calls the router again while violations remain,
taking up the wires of the nets at the violations first, which closed the
last 6 of engine-30.

Top clock
---------

In top-full-2 the tree builder balanced the top's registers against the
engine view's largest insertion delay (581 ps at SS, against a mean of 390),
so the top's registers sat about 480 ps behind the engines' and the tree was
22 levels deep. The top now builds its tree over its own registers alone, on
SLVT buffers, and feeds each partition by a branch of its own from the clock
port, along the south strip and up the channel beside it. Delay cells in
front of each branch's last buffer bring the partitions' mean register
arrival, from the latency that each view writes, to the latest one, and delay
cells in front of the tree's root bring the top's mean there too.

::

   cts: u_engine_3/clk behind 0 delay cells, its registers at 590.0 ps
   cts: top registers at 592.8 ps behind 3 delay cells, partitions' registers at 596.0 ps at most

The top's scan pins now sit beside the partitions' own, so engine 0's chains
no longer run 340 um from the north edge. Sign-off met setup and hold on the
top in both modes (run top12-slack), against -317 ps on the scan inputs in
top-full-2. The engine view's minimum period is 1,261.9 ps, because the view
is timed on the flow's extraction, where the engine's ``rk_base`` paths miss
by 11.9 ps. Sign-off's own extraction of the engine meets them, so the miss
stands as pending against the view.

Views, GDS merge, grid and buses
--------------------------------

The partitions' timing views are now written by the plain timer. With the
router's sign-off aim kept in the database, the engine's scan input read
390 ps inside the engine against 290 ps plainly (flat timing, run flat-1).
The GDS merge now places every partition by its outline, so the mirrored
engines sit at their database places, and the top passed LVS (run
top11-part). The top grid of ``top_ir.rst`` reads 0.79% on VDD and 0.63% on
VSS on the routed top (run top11-part). The bus plan's station regions,
keep-outs and per-bus layer ranges are in the flow, and ``make check-buses``
finds every station in its region and no top wire over a partition on its
layers. The far-pair request, near result 0, far result and done buses stay
longer than the plan, because the merge and its buffers spread over the north
region.

DRC of the new grid
-------------------

Run top-full-3, on a rebuild of top-10, failed one DRC rule that stock blocks do not
break. Under the 2.0 um M8 straps, each via stack from the M5 straps left an
M6 pad 1.97 um tall::

   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 640 of 'Max. vertical width of M6 : 640nm' at (259.69, 167.00) in crypto_tile, (265.09, 167.00) in crypto_tile, (248.89, 167.00) in crypto_tile and 637 more; stock blocks have none

The stacks from M5 to M8 now hold eight rows of cuts, which leaves M6 pads of
0.61 um, in layout top-11. That raised the top's drop, because each engine's
current enters at the middle of its supply pins through the stacks next to
it.

.. list-table:: Top drop by via stack
   :header-rows: 1

   * - Run
     - Stacks from M5 to M8
     - VDD
     - VSS
     - Result
   * - top-full-3
     - 25 rows of cuts
     - 1.66%
     - 1.58%
     - M6.W.2 broken 640 times
   * - top-full-4
     - 8 rows of cuts (top-11)
     - 2.44%
     - 2.39%
     - over the 2% share
   * - layout top-12
     - single cuts at 96 nm in M6 and M7
     - not run
     - not run
     - 177,735 routing violations

Top-12 filled M6 and M7 under every M8 strap with cut pads, so the router
could not pass. The eight-row stacks stay, and the drop stands as pending.
Denser M8 rows over the engines, or a narrower M8 whose stacks keep their M6
pads within the rule, are the next choices to judge.

Runs engine-full-2, dispatch-full-5 and top-full-3 are not the recorded ones.
While they ran, a make target called with the default of 4 threads rebuilt the
layouts under them, because the thread count is part of each stage's command.
The Makefile now builds with 8 threads by default, and the recorded runs were
made on layouts built with 8 threads alone.

Full runs
---------

Engine-full-3 and dispatch-full-6 judged the same partition layouts with the
same verdicts as engine-full-4 and dispatch-full-7. They were repeated beside
top-full-5 so that ``signoff.csv`` holds the figures of all three levels from
one commit.

The pictures ``cipher_engine_layout.png``, ``session_dispatch_layout.png`` and ``crypto_tile_layout.png`` show
engine-31, dispatch-5 and top-11, drawn by ``scripts/layout_picture.py`` from their final DEFs.

The verdicts of the three full runs, with their recorded figures, are in
``signoff.csv`` and in the README.

::

   engine-full-4
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 15 pins over; worst load_slew20269/A 0.4867 ns (at most 0.32), load_slew1163/A 0.4762 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.013343 ns (at least 0), scan_in[2] to u_sequencer.config_data[112]$_DFFE_PP_/SI; 3 of 13186 endpoints miss
   SIGNOFF OPEN cipher_engine (not signed off): 25 passed; open: slack, electrical

   dispatch-full-7
   SIGNOFF PASS session_dispatch: 27 passed

   top-full-5
   OPEN  slack        35 of 36 items passed
           fail min_period/func/SS: -0.011872 ns (at least 0), u_engine_0/clk; 4 of 4 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.4397 % (at most 2), 17.1 mV at u_engine_1 (383.13, 71.745)
           fail drop/VSS: 2.3914 % (at most 2), 16.7 mV at u_engine_0 (84.33, 71.739)
   PASS  drc          3 of 3 items passed
   OPEN  levels       1 of 2 items passed
   SIGNOFF OPEN crypto_tile (not signed off): 26 passed; open: ir, slack, levels

