Dispatch with inferred clock gates
==================================

Most of the dispatch partition's registers load under an enable: the issue queue entries, the forwarding
register, the residency table, the set-aside queue and the port registers. Without clock gates each of these
bits takes a multiplexer in front of its flop, and synthesis gave 30,090 cells (7,227 registers). Synthesis
now turns the enables of dispatch into ICGx1_ASAP7_75t_R gates, 1,151 of them for 6,593 register bits, and
gives 20,073 cells with the same 7,227 registers. The register policy that pairs the netlist with the RTL
stays as it was, and every register keeps its name and polarity.

The engine and the top keep their multiplexers. Synthesis of the engine's present RTL gave 23,734 cells
without inferred gates and 22,408 with them (174 gates for 947 bits, since its register files are already
gated by the ``clock_gate`` wrapper). The top gave 7,723 cells either way, as no enable of its own covers
enough bits for a gate.

Test enable and reset
---------------------

Synthesis ties the test enable of an inferred gate low. The scan stage of the layout flow now joins every
test enable that sits on a tie cell to ``scan_en``, so that the gated registers shift, and stops if a gate's
test enable is on any other net. The gates of the ``clock_gate`` wrapper have ``scan_en`` already and are
left alone.

A gate in front of registers with a synchronous reset must be open while the reset is asserted, or those
registers keep their old value. Synthesis builds each gate's enable from the next-state logic, which includes
the reset. Two checks confirm it on the netlist:

- The equivalence check proved the synthesized netlist equal to the RTL with ``scan_en`` held at 0.
- ``scripts/check_clock_gates.py`` (run by ``make check-dispatch``) holds the reset input low with every
  other register unknown, evaluates the netlist in three values, and requires each gate that drives a
  register with a synchronous reset to be open. It also traces every gate's test enable back to ``scan_en``.

On the placed netlist the script printed::

   check_clock_gates: reset pipeline of 2 flops, 781 registers with a synchronous reset
   check_clock_gates: 37 gates before registers with a reset, 37 of 1151 open in reset, 1151 with the test enable on scan_en
   check_clock_gates: PASS session_dispatch

It failed, as it must, on the synthesized netlist, whose test enables are still tied (1,151 gates off
``scan_en``), and on a copy of the placed netlist whose gate enables were all moved to ``in_valid`` (37 gates
closed in reset before registers with a reset).

Placement density
-----------------

The first run with gates (dispatch-2) placed at a density of 0.66. After the clock tree about 2,100
endpoints missed hold. Hold repair found the rows around the issue
queues packed and moved cells aside to make room for its buffers, which took the worst setup slack from
+0.6 ps to -47.7 ps. The routed design then met hold and missed setup by 0.9 ps at an SRAM input:

::

   u_queue_lo.u_macro/wdata_in[15] (fakeregfile_64x64) 1566.61 1567.52   -0.92 (VIOLATED)

The global router's congestion lay at the mouth of the issue queues' shared pin channel (x near 50 um,
y 90 to 103 um), in the same rows. Run dispatch-3 lowered the placement density of dispatch to 0.58 and
changed nothing else. Hold repair after the tree then cost no setup slack, and the routed design met both.

.. list-table::
   :header-rows: 1

   * - Figure (ps, flow's timer)
     - dispatch-2, density 0.66
     - dispatch-3, density 0.58
   * - setup, slow, placed
     - 37.3
     - 31.2
   * - setup, slow, after the clock tree
     - -47.7
     - 2.0
   * - setup, slow, global route
     - -74.8
     - -23.5
   * - setup, slow, routed and extracted, before the ECO round
     - 0.9
     - -1.2
   * - setup, slow, final
     - -0.9
     - 1.1
   * - hold, fast, final
     - 5.0
     - 5.2
   * - router violations
     - 0
     - 0
   * - global route overflow after the incremental pass
     - 1344
     - 270
   * - gcell edges still over the adjusted capacity after the router's passes, all with free tracks
     - 219
     - 104

The die is 105.84 x 149.85 um (114.48 x 149.85 um before), from the same starting utilization of 54%.

The picture ``session_dispatch_layout.png`` showed the rebuilt partition when this record was written. It now
shows dispatch-5 of ``signoff_round2.rst``.

Open points
-----------

The gates exposed a fault of the clock tree stage, which hung each SRAM clock pin on the nearest leaf of the
register tree, and for four context macros that leaf lay behind an inferred gate. The first sign-off run of
dispatch-3 failed equivalence and the gate-level runs on it. The stage now takes only leaves that reach the
clock port through buffers, and the rebuilt partition met 19.0 ps of setup and 5.3 ps of hold in the flow's
reading. Its sign-off runs are in ``signoff_dispatch.rst``.

Hold repair inserted about 8,100 buffers in dispatch-3 (5,554 of them after the clock tree), and the routed
dispatch holds 32,650 cells without fill and taps, of which 11,944 are buffers. The gates add to this: a
scratch run of the netlist without gates, with the same flow and density, took 4,119 hold buffers after the
clock tree, and its tree reached the registers within 13 ps, where the gated tree reaches the gates 123 ps
before the last register. The scratch run stopped there, so the routed cell count without gates is not
known. The hold endpoints were not sorted by kind. Sign-off has not judged these runs. The SRAM views are
typical-only, so every figure above is an estimate.
