Dispatch clock slew and supply drop
===================================

Sign-off run dispatch-full-2 failed the session dispatch partition on clock slew and on static drop. This
record gives the cause of each miss, the change to the flow, and the run that judged the rebuilt partition
(layout run dispatch-4, checked with ``signoff run signoff/session_dispatch.toml --only
clocks,ir,slack,routing,drc -j 8``).

Clock slew
----------

All 45 slow clock pins sat on three leaves of the ungated register tree, and none was behind a clock gate.
The branches behind the 1,151 inferred ICGx1 gates were at 29 ps or less. The clock tree stage hangs every
SRAM clock pin on the nearest ungated leaf once the tree stands. Each macro clock pin has 25 fF in its
Liberty view, about as much as 50 register clock pins, and the leaf drivers had been sized for their
registers alone. These leaves carried the extra load:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Driver
     - Registers
     - Macro clock pins
     - Wire (um)
     - Worst register slew at TT (ps)
   * - ``clknet_leaf_199_clk``
     - BUFx12f
     - 25
     - ``u_queue_hi`` wclk and rclk
     - 71.8
     - 87.7
   * - ``clknet_leaf_198_clk``
     - BUFx12f
     - 18
     - ``u_queue_lo`` wclk and rclk
     - 23.9
     - 65.2
   * - ``clknet_leaf_196_clk``
     - BUFx8
     - 2
     - ``u_ctx_chain`` and ``u_ctx_key_lo`` clk
     - 72.9
     - 93.6

The slews in the table were read on the routed database with the sign-off run's typical parasitics. The
same reading gave the sign-off figure within 0.4 ps.

The clock tree stage now gives each SRAM a BUFx12f of its own when the level sets
``level_sram_clock_buffer``, and only dispatch sets it. The buffer takes its input from the net that feeds
the nearest leaf's driver, so the SRAM keeps about the same latency as that leaf's registers. It still hangs
on the ungated tree only. The engine and the top build their trees as before.

Supply drop
-----------

The worst drop was at the two queue register files (``fakeregfile_64x64``). Each is 8.4 um wide, with its
supply rails on M4, and the core's M5 straps at a 5.4 um pitch crossed it with one VDD and one VSS strap.
The whole macro current went through 23 vias on VDD and 24 on VSS. The dispatch grid now has a macro grid for the
register files with M5 straps at a 1.35 um pitch, joined to the M4 rails below and to the M6 straps above.
Its halo is 2 um beside the macro and none above or below it, so that the core straps still reach the rows
next to its top and bottom edges. Each register file now has six straps and 138 to 144 vias on each net.
The fakeram macros keep their grid as it was.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dispatch-full-2
     - dispatch-4
   * - Clock slew at TT, worst (ps)
     - 93.3 (45 of 7,227 pins over 60)
     - 30.7 (none over)
   * - SRAM clock pin slew at TT (ps)
     - not read
     - 20.9 to 40.3
   * - Clock skew (ps)
     - 52.0
     - 30.8
   * - Port register skew at SS (ps)
     - 41.4
     - 21.5
   * - Drop on VDD
     - 1.017 % (7.12 mV)
     - 0.412 % (2.88 mV)
   * - Drop on VSS
     - 1.031 % (7.22 mV)
     - 0.469 % (3.28 mV)
   * - Setup slack at SS (ps)
     - 53.1
     - 57.3
   * - Hold slack at FF, functional mode (ps)
     - 10.4
     - 10.4
   * - Hold slack at FF, shift mode (ps)
     - 3.0
     - 4.2
   * - Router violations
     - 0
     - 0

Before the change, sign-off reported::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 93.252 ps (at most 60), g_request[0].u_request_port.req_valid$_SDFF_PP0_/CLK; 45 of 7227 pins over
           fail slew/shift/TT: 93.252 ps (at most 60), g_request[0].u_request_port.req_valid$_SDFF_PP0_/CLK; 45 of 7227 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.0173 % (at most 1), 7.12 mV at u_queue_lo.u_macro (61.096, 118.8)
           fail drop/VSS: 1.031 % (at most 1), 7.22 mV at u_queue_lo.u_macro (61.096, 118.8)

After it::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: wire_length_um=2.574e+05 period_ns=1.25 setup_slack_ns=0.057268 hold_slack_ns=0.004164

The clocks check now names ``u_done_queue.read_pointer[0]$_SDFFE_PP0P_/CLK`` at 30.712 ps, and the worst
VSS drop lies at the new buffer ``clkbuf_sram_4`` beside ``u_queue_hi``. The summary's hold figure is the
shift mode's, from ``scan_en`` to a scan enable pin at FF. The deck found 17,883 markers in the rules that
stock blocks also break, against 17,427 before, and judges none of them.

Other checks
------------

A second run on the same layout (``--only`` placement, grid, macros, electrical, equiv, lvs, structure, rtl,
sdc, constrained, exceptions, gatesim and power, with ``-j 6``) passed all 13 checks, at 38.3 mW against
38.26 mW before. Mutants, coverage, crossings and the bench were not run again. Mutants failed in dispatch-full-2 (21 of 30
caught), and the record check still needs a run with ``--record``. Every figure that
touches the SRAMs rests on their typical-only timing views and is an estimate.
