Release 1.1: the 32-bit counter ECO
===================================

Release 1.1 adds bit [9] of the mode word, ``ctr32``, which steps only bits [31:0] of a CTR counter block
(specification, "32-bit counter (release 1.1)"). It was made as a functional ECO on the routed release 1.0
database of ``session_dispatch``. The RTL change is ``eco/ctr32/rtl.patch``, and ``make eco-sources`` applies
every patch under ``eco/ctr32`` to a copy of the sources in ``build/eco/ctr32/src``, so that ``make`` still
builds release 1.0 from the frozen sources.

The change in gates
-------------------

With ``ctr32`` set, the carry out of the counter's low word must not reach bits [127:32]. Only the 96
registers ``u_forwarding.newer_value[127:32]`` take another next-state function, through the counter step in
the beat former and the forwarding register's push value.

The first trials let the layout tool derive the patch from the patched netlist. Its netlist update reused the
1.0 nets that it proved equal to nets of the new netlist and added gates for the rest. The gates were few, but
it gated the carry early, and bits [127:64] then took their carry through the 1.0 ripple of bits [63:32],
which had had slack to spare.

.. list-table:: Trials on the release 1.0 database of dispatch
   :header-rows: 1

   * - Trial
     - Patch
     - Cells added / removed
     - Setup at SS (flow)
     - Outcome
   * - eco-trial-1
     - netlist update, carry gated in the RTL
     - 150 / 92
     - -546.5 ps at global route, -452.7 ps routed
     - ``newer_value[127]`` behind 25 levels of 1.0 carry logic
   * - eco-trial-2
     - netlist update, bits [127:32] selected after the full step in the RTL
     - 543 / 381
     - -798.0 ps at global route
     - the new netlist was rebuilt more widely, and detailed routing stopped on 136 pins of new OA332 cells
       without an access point
   * - eco-trial-3
     - layout update with its own repair
     - 279 / 92 and 155 resized
     - -9.2 ps at global route
     - 644 cells of the 1.0 layout moved
   * - eco-trial-4
     - layout update with the 1.0 cells locked
     - 419 / 92
     - -296.1 ps at global route
     - the repair could not reach the 1.0 carry logic
   * - eco-1
     - carry cut, no buffering of the select
     - 108 / 0
     - +57.5 ps routed
     - 50 pins over the slew limit on the select's inverted net
   * - eco-2
     - carry cut with the select's buffer tree
     - 110 / 0
     - +57.5 ps routed
     - kept

Fillers are left out of the cell counts above. Trials 1 to 4 ran in a scratch folder and did not land.

The carry cut
-------------

``eco/ctr32/find_patch.py`` finds the patch on the 1.0 netlist itself. It simulates the 1.0 netlist and the
patched netlist on 4,096 patterns of the same register, macro and port values, biased toward all-ones chaining
values so that the low word's carry comes in about half of them. The endpoints whose values differ are the
registers that the change moves. In their fan-in it marks every net whose value implies the carry (or, for a
net of inverted logic, its absence), and takes the latest such nets, those with a load that is not itself a
carry net. Such a net gets a gate that holds it at no carry while ``ctr32`` is high: an AND2 with the inverted
select for a true carry, an OR2 with the select for an inverted one. A load pin is moved to the gated net only
if its logic reaches changed registers alone, because one carry net also serves bit 31. The script then
simulates the 1.0 netlist with the cut and fails unless every endpoint equals the patched netlist's. Its first
version gated all loads and failed there on ``newer_value[31]``, which led to the rule on load pins.

On release 1.0 the cut is 107 nets and 194 load pins. The select is ``u_ctx_mode.u_macro/rd_out[9]``, an
unread pin of the mode-word store in release 1.0.

The layout stage
----------------

``flow/functional_eco.tcl`` runs on ``build/session_dispatch/final.odb`` of release 1.0:

- It adds the gates at the centre of their load pins and moves the pins, and takes up the wires of every net
  whose pins changed.
- With every cell and every other net of the 1.0 layout held by dont_touch, repair_design builds the
  select's buffer tree. That added two buffers and resized the new inverter.
- The fillers are removed and every 1.0 cell is locked, so the legalizer places only the new cells. The
  floorplan's soft blockages over the channel mouths are lifted for the legalizer, because 1.0 cells already
  stand in them. Fillers that no new cell overlaps are put back under their names, and new ones fill the gaps.
- Global routing runs incrementally, and detailed routing follows. It left no violation.

The flow's final stage then writes the database, netlist, parasitics and abstract, and the view, stream,
parasitics and constraint targets of release 1.0 write the rest of the hand-off set (``make eco-handoff``).

.. list-table:: Dispatch before and after the change (flow's own timer)
   :header-rows: 1

   * - Figure
     - release 1.0 (dispatch-8)
     - release 1.1 (eco-2)
   * - setup at SS
     - +57.4 ps
     - +57.5 ps
   * - hold at FF
     - +2.8 ps
     - +2.8 ps
   * - logic cells added / removed / moved
     - 
     - 110 / 0 / 0
   * - fillers and decaps added / removed
     - 
     - 132 / 121
   * - nets with other pins
     - 
     - 218

Sign-off of the change
----------------------

Each changed level has its own configuration with the locked limits: ``signoff/session_dispatch_eco.toml``
and ``signoff/crypto_tile_eco.toml``. Their design is the patched copy, described by ``make eco-sources`` from
release 1.0's design files, and ``files.synth`` is the patched RTL synthesized again.

- Dispatch's ``[frozen]`` table starts from the 1.0 DEF and keeps ports, pins, pin order, outline, clock tree
  and placement. Its goals come from the edit list, before the layout stage ran: at most 116 cells added (107
  gates, the select's inverter and up to eight buffers), none removed or moved, and at most 240 nets rerouted.
  A first set of goals counted the fillers too, and sign-off counts none, so the goals were set again from the
  same plan before the recorded run.
- The top's layout file is release 1.0's own DEF, copied beside the new dispatch. Sign-off refuses a start
  that is the final layout itself (so-top-eco-t1: "frozen.start is the final layout itself"), so the top's
  table starts from the 1.0 netlist and keeps ports, netlist, clock tree and logic, with goals of no cell
  added, removed or resized.
- Three deliberate faults of the new logic (``eco/ctr32/faults``) are planted as further patches of the copy,
  and each must fail the bench.

The first runs were made on the working build before the record run:

.. list-table:: Sign-off of release 1.1 on the working build
   :header-rows: 1

   * - Run
     - Configuration and checks
     - Result
   * - so-eco-disp-1
     - dispatch, every check
     - 29 passed, and only the record failed, since the configuration had no row in ``runs/signoff.csv``.
       Setup +58.8 ps at SS, hold +3.0 ps at FF, IR 0.48%. Cells added 110, removed 0, moved 0, resized 0,
       nets rerouted 222. Its bench had release 1.0's runs alone.
   * - so-eco-faults
     - dispatch, bench and faults, with the 32-bit counter's runs
     - bench 15 of 15, faults 3 of 3
   * - so-top-eco-t3
     - top, every check but those that read the partitions' runs and the layout checks
     - 16 passed; goals failed only on the die figures that the left-out checks give. Setup +2.7 ps at SS,
       hold +6.2 ps at FF.

The own checks ran on the same build: ``make eco-equiv`` proved the changed netlist equal to the patched RTL,
and the same job on release 1.0's final netlist ended NOT equivalent, as it must,
the scan shift passed at dispatch and at the top (90 chains, longest 452 flops), the four-state check passed
on the patched RTL, and flat timing across the levels with the new dispatch read the same slacks as release
1.0 (functional +2.2 ps setup at SS and +6.2 ps hold at FF).

Record run
----------

Run signoff-make-5 ran ``make signoff -j2 SIGNOFF_ARGS=--record`` on a clean checkout of dfa2e97 with an empty
home and build folder. It built release 1.0 at every level, then the patched synthesis, the edit list, the ECO
layout and its views, and signed off all five configurations. It took 5,558 s and ended with status 0. The ECO
layout came out identical to eco-2, with the same edit list of 107 nets. Lines from the two reports of release
1.1 (``report.json`` in ``build/signoff/session_dispatch_eco`` and ``build/signoff/crypto_tile_eco``):

.. code-block:: text

    session_dispatch_eco: SIGNOFF PASS
      frozen    pass  6 of 6
      goals     pass  5 of 5  cells_added 110 (at most 116); cells_removed 0 (at most 0); cells_moved 0 (at most 0); nets_rerouted 222 (at most 240)
      equiv     pass  6 of 6
      faults    pass  3 of 3  ctr32_from_decrypt_bit; ctr32_carry_into_bit_32; ctr32_carry_into_bit_64
      levels    n/a   0 of 0
      slack     pass  36 of 36
      ir        pass  2 of 2
      drc       pass  3 of 3
      lvs       pass  7 of 7
      bench     pass  15 of 15
      mutants   pass  2 of 2
    crypto_tile_eco: SIGNOFF PASS
      frozen    pass  4 of 4
      goals     pass  7 of 7  cells_added 0 (at most 0); cells_removed 0 (at most 0); cells_resized 0 (at most 0)
      equiv     pass  6 of 6
      faults    n/a   0 of 0  
      levels    pass  2 of 2
      slack     pass  36 of 36
      ir        pass  2 of 2
      drc       pass  3 of 3
      lvs       pass  7 of 7
      bench     pass  15 of 15
      mutants   pass  2 of 2

.. list-table:: Release 1.1 against release 1.0 in signoff-make-5
   :header-rows: 1

   * - Figure
     - ``session_dispatch``
     - ``session_dispatch_eco``
     - ``crypto_tile``
     - ``crypto_tile_eco``
   * - setup at SS, functional
     - +58.3 ps
     - +58.8 ps
     - +2.7 ps
     - +2.7 ps
   * - hold at FF
     - +2.5 ps
     - +3.0 ps
     - +6.2 ps
     - +6.2 ps
   * - static drop, worst rail
     - 0.48%
     - 0.48%
     - 1.94%
     - 1.94%
   * - synthesized cells
     - 20,044
     - 20,757
     - 7,726
     - 7,784
   * - mutants caught (control)
     - 93.3% (85.0%)
     - 93.3% (85.0%)
     - 96.7% (90.0%)
     - 96.7% (90.0%)

The synthesized cells of release 1.1 are those of the patched RTL synthesized again for the equivalence
check. The layout keeps release 1.0's netlist with the 110 new cells. Flat timing with the new dispatch read the
same slacks as with release 1.0's, within 0.002 ps on hold at SS, the own checks passed, and the mutants
surviving at both dispatch configurations are the same five.

Not checked
-----------

- The top's cells moved and nets rerouted have no figure, because sign-off compares a layout only with another
  one and the top's layout file is release 1.0's own.
- Of the mutants drawn in the patched dispatch, only draw 27 fell on a new line (the constant of
  ``cipher != 3'd5`` in ``counter_carry``), and the triple-DES run caught it. The rest of the new logic rests
  on the three planted faults, which the bench caught.
- DRC of both levels of release 1.1 ran on the windows that the command draws, as for release 1.0.

Release run
-----------

Run release-2 ran ``signoff run --release`` on both configurations of release 1.1 on the build of
signoff-make-5, with nothing open:

.. code-block:: text

    SIGNOFF PASS session_dispatch_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS crypto_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults
