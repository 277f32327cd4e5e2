Engine and top sign-off runs
============================

The first full sign-off runs of ``cipher_engine`` and ``crypto_tile`` were
made on commit f08f3b0, on the engine of layout run engine-23 and the top of
layout run top-8, with ``signoff run signoff/NAME.toml -j 8``.

engine-full-1
-------------

The engine routed with no violation, and sign-off passed 22 checks, among
them routing, drc, lvs, equiv, rtl, gatesim, power and ir. The flow's own
timer read -264.7 ps of setup after the ECO, but sign-off found the mission
paths met and only scan paths short.

::

   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.037646 ns (at least 0), scan_in[0] to u_datapath.pattern_address[0]$_DFF_P_/SI; 2 of 13186 endpoints miss
           fail output_setup/func/SS: -0.004529 ns (at least 0), u_datapath.x1_rk_write$_DFF_P_/QN to scan_out[2]; 1 of 161 endpoints miss
           fail hold/shift/FF: -0.024719 ns (at least 0), scan_en to u_sequencer.slot_ready[3]$_SDFFE_PP0P_/SE; 2 of 19189 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 291.41 ps (at most 60), u_datapath.x2_rk_address[2]$_DFF_P_/CLK; 3 of 5922 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 36 pins over; worst load_slew1280/A 0.4684 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL cipher_engine (not signed off): 22 passed; failed: mutants, structure, slack, clocks, electrical, record

The structure check failed on ``req_ctrl[17]``, the decrypt bit, which the
engine does not read because the program entry carries it, and the
configuration now lists it. The clock slew miss lies on the branch where the
ECO's hold repair added 13 buffers in front of ``x2_rk_address[2]``. The
setup, hold and slew misses lie on scan and repair-buffer nets, for an ECO
round that has not been run.

top-full-2
----------

The top routed with no violation on the final partition views. Sign-off
passed 25 checks, among them routing, clocks, electrical, rtl, equiv and
gatesim.

::

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.31719 ns (at least 0), scan_in[0] to u_engine_0/scan_in[0]; 64 of 9935 endpoints miss
           fail min_period/func/SS: -0.26322 ns (at least 0), u_engine_0/clk; 4 of 4 endpoints miss
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: u_engine_1 (cipher_engine) is not at its place in the GDS, u_engine_3 (cipher_engine) is not at its place in the GDS
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 23.858 % (at most 2), 167 mV at u_dispatch (233.832, 86.877)

The mirrored engines are merged into the GDS at a place that differs from the
database's, so the traced connections were not compared. The drop was read
with the top fed over its M8 pins, because the bump feed points that
``scripts/bump_sources.py`` generates are not yet in the configuration. The
structure check failed on seven egress sideband bits that are constant by
specification (type 0 and the reserved bits), which the configuration now
lists. The first run of the top (top-full-1, commit 72331e9) read partition
views that no longer matched its routing and is superseded by this one.

Every figure that touches the SRAMs rests on their typical-only views and is
an estimate.

top-ir-1
--------

With the bump feed points of ``scripts/bump_sources.py`` in the top's
configuration (45 pads a rail, 16 um square, 50 um apart, 4 points on the M9
strap under each pad), the top's static drop fell from the top-full-2 reading
over its M8 pins but still misses its 2% share.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Worst place
   * - M8 pins (top-full-2)
     - 23.9%
     - 34.4%
     - u_dispatch
   * - bump points (top-ir-1)
     - 5.70%
     - 7.15%
     - u_engine_1, u_engine_0

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.6979 % (at most 2), 39.9 mV at u_engine_1 (383.13, 71.745)
           fail drop/VSS: 7.1534 % (at most 2), 50.1 mV at u_engine_0 (84.33, 71.739)

The worst places are the engines' centres, which the top reaches only through
the vias from its M8 and M9 straps down to the engines' M5 supply pins.
