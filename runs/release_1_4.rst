Release 1.4
===========

Release 1.4 respins every level of release 1.3 with spare cells, for later metal-only changes, and keeps the
900 MHz grade (1.111 ns). This record gathers its runs, starting with two questions left open by release 1.3.

Workload energy from release 1.2 to 1.3
---------------------------------------

Sign-off's power check gives ``power_mw`` for the workload run (``test=workload,seed=12``) at its ``[power]``
corner, which is TT, in mode ``func``, with the activity of every pin taken from that run. It also reports the
run's length (``workload_ns``) and ``workload_energy_nj``, their product. From release 1.2 (signoff-make-6) to
release 1.3 (signoff-make-7) the engine's energy fell from 646.7 to 622.4 nJ (-3.8%) and dispatch's from 629.2 to
598.8 nJ (-4.8%), while their power rose from 39.17 to 42.38 mW and from 38.10 to 40.77 mW.

Both runs are 13,209 cycles long. Release 1.2's bench clock is 1.25 ns (16,511.25 ns). Release 1.3's is 1.112 ns
(14,688.408 ns), against the 1.111 ns that mode ``func`` signs off, as the check's ``period/clk`` item states. Every register output and every port toggles exactly as often per cycle in both runs (5,922
registers and 346 ports of the engine, 7,227 registers and 994 ports of dispatch), apart from the scan outputs,
whose chain order changed. So the comparison below is energy per cycle, power times the bench period, from the
power reports' ``instances.tsv``. At the same activity per cycle, a cell's power rises by 1.25 / 1.112, or
12.4%, and its energy per cycle stays, except for leakage, whose energy per cycle falls by 11.0%.

``power_mw`` is the Liberty power of every instance, the SRAM macros included, plus the fixed power of
``[power.macro_mw]`` in each partition's limits: 3 mW for each 256x128 and 64x256 macro and 2 mW for each smaller
one, which the specification gives for IR analysis. That makes 17 mW in the engine and 15 mW in dispatch, and the
reports' instance totals plus these figures give ``power_mw`` exactly in both releases. This fixed part
does not follow the clock, so it counts 2.35 pJ less per cycle in the engine and 2.07 pJ less in dispatch at the
shorter period. That alone is more than each partition's whole fall of 1.84 and 2.30 pJ per cycle. The SRAMs'
Liberty leakage (0.77 mW per partition) is also constant and counts 0.11 pJ less. The SRAMs' internal energy per
cycle is unchanged.

The cells' own energy per cycle rose by 0.62 pJ (+5.8%) in the engine and fell by 0.12 pJ (-1.9%) in dispatch.
In the engine the clock tree grew from 580 to 680 buffers (+0.17 pJ), and the logic and repair buffers gained
0.41 pJ: the repair at 1.111 ns left 4,122 SLVT logic cells in the final layout, where release 1.2 had 1,063, and
582 SLVT repair buffers where it had 77. Hold buffers doubled from 358 to 736 for +0.02 pJ. In dispatch the clock
tree lost 54 buffers (-0.10 pJ) and the logic 668 cells (-0.05 pJ). The registers' energy per cycle is within
0.2% of release 1.2's at both partitions, and within 5% in every module (the engine's ``u_datapath`` +0.4%,
dispatch's ``u_done_queue`` +4.1%, the largest).

No instance stands out. Gate names differ between the two syntheses, so instances were matched by name only
where they keep it (registers, clock gates, SRAMs and some clock buffers). The largest change of any one instance
is 0.019 pJ per cycle, at an SRAM and mostly its leakage (``u_ucode.u_macro``, 2.870 to 2.851 pJ), followed by
clock buffers that the tree builder added, resized or removed, none over 0.02 pJ.

.. list-table:: Engine (one instance) at the workload's activity, release 1.2 (signoff-make-6) against release 1.3 (signoff-make-7)
   :header-rows: 1

   * - Group
     - 1.2 mW
     - 1.3 mW
     - 1.2 pJ a cycle
     - 1.3 pJ a cycle
     - Change, pJ a cycle
   * - SRAM allowance, ``power.macro_mw`` (fixed)
     - 17.000
     - 17.000
     - 21.250
     - 18.904
     - -2.346
   * - SRAMs, internal and switching
     - 12.965
     - 14.571
     - 16.206
     - 16.203
     - -0.003
   * - SRAMs, leakage
     - 0.773
     - 0.773
     - 0.967
     - 0.860
     - -0.107
   * - Clock tree buffers (580, 680)
     - 1.701
     - 2.069
     - 2.126
     - 2.300
     - +0.174
   * - Clock gates (81)
     - 0.025
     - 0.028
     - 0.031
     - 0.031
     - 0.000
   * - Registers (5,922)
     - 3.028
     - 3.408
     - 3.785
     - 3.790
     - +0.004
   * - Combinational logic (17,736, 17,631)
     - 2.868
     - 3.441
     - 3.585
     - 3.827
     - +0.241
   * - Repair and port buffers (2,230, 2,439)
     - 0.796
     - 1.051
     - 0.995
     - 1.169
     - +0.174
   * - Hold buffers (358, 736)
     - 0.013
     - 0.034
     - 0.017
     - 0.038
     - +0.021
   * - Total, ``power_mw``
     - 39.170
     - 42.377
     - 48.963
     - 47.123
     - -1.840 (-3.8%)

.. list-table:: Dispatch at the workload's activity, release 1.2 (signoff-make-6) against release 1.3 (signoff-make-7)
   :header-rows: 1

   * - Group
     - 1.2 mW
     - 1.3 mW
     - 1.2 pJ a cycle
     - 1.3 pJ a cycle
     - Change, pJ a cycle
   * - SRAM allowance, ``power.macro_mw`` (fixed)
     - 15.000
     - 15.000
     - 18.750
     - 16.680
     - -2.070
   * - SRAMs, internal and switching
     - 17.266
     - 19.410
     - 21.582
     - 21.584
     - +0.002
   * - SRAMs, leakage
     - 0.773
     - 0.773
     - 0.967
     - 0.860
     - -0.107
   * - Clock tree buffers (1,707, 1,653)
     - 2.982
     - 3.261
     - 3.727
     - 3.626
     - -0.101
   * - Clock gates (1,151)
     - 0.396
     - 0.447
     - 0.495
     - 0.497
     - +0.002
   * - Registers (7,227)
     - 1.056
     - 1.189
     - 1.320
     - 1.323
     - +0.002
   * - Combinational logic (12,371, 11,703)
     - 0.364
     - 0.367
     - 0.455
     - 0.408
     - -0.048
   * - Repair and port buffers (1,846, 2,469)
     - 0.252
     - 0.292
     - 0.315
     - 0.325
     - +0.010
   * - Hold buffers (634, 870)
     - 0.015
     - 0.027
     - 0.019
     - 0.030
     - +0.011
   * - Total, ``power_mw``
     - 38.104
     - 40.767
     - 47.630
     - 45.333
     - -2.298 (-4.8%)

The groups split the power check's own ones: its clock figure is the clock tree buffers (instances
``clkbuf_*``) and the clock gates, its register figure the registers, its combinational figure the logic, repair
(``rebuffer*``, ``load_slew*``, ``max_cap*``, ``wire*``, ``input*``, ``output*``) and hold (``hold*``) buffers,
and its macro figure the SRAMs with the allowance. By kind, the engine's cells outside the SRAMs gained 0.38 pJ
of internal, 0.20 pJ of switching and 0.03 pJ of leakage energy per cycle, and dispatch's lost 0.08, 0.04 and
0.005 pJ.

So the 4% fall is no saving in the design. It comes from the fixed SRAM allowance, which sign-off counts as
power that does not depend on the clock, over a run that is 11% shorter. The cells' energy per cycle rose in
the engine, where the tighter period brought more SLVT cells and clock buffers. The tile's figure
(``crypto_tile``, 3,268.3 to 3,147.3 nJ, -3.7%) counts the four engines and dispatch at these figures and falls
for the same reason. Not looked at: glitch energy, which the zero-delay activity leaves out, and any corner but
TT.
