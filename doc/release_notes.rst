Release notes
=============

The crypto tile has had seven releases of one design, each signed off at its own commit. The README's table
"Building a release" gives the command that rebuilds each of them from a clean checkout.

The RTL was frozen at commit 1c31a43. After freeze an RTL change needs a reason from a report, a review or a failing
test. Release 1.1 changed the RTL through a patch applied to a copy of the sources. Release 1.2 takes that patch,
with its model and test changes, into ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and changes nothing else in the
RTL. Releases 1.3 and 1.4 change no RTL. Release 1.5 changes one line of dispatch's RTL through a patch applied to a
copy of the sources, as release 1.1 did, and makes it in the metal layers alone. Release 1.6 takes that line into
``rtl/``, mends two faults of the engine's and the top's RTL, and lays every level out again. The outline of each level at freeze
is derived in the specification (section "Outlines at RTL freeze"), and releases 1.2 to 1.6 keep release 1.0's
outlines and the tile's pins.

Each figure below names the run that gave it. Figures that touch the SRAMs rest on their typical-only views, so
they are estimates.

Release 1.6
-----------

Release 1.6 mends two faults of release 1.5's RTL and lays every level out again from its sources, with release
1.5's residency rule in dispatch's RTL. The egress merge counted the NoC stop's credits in 5 bits, so a stop of 32
or 64 entries never got a result after a reset, and an OFB block reserved two of its merge buffer's 4 entries when
it started, so an engine ran OFB at 42 cycles a block and the tile at 10.5. Every scan chain holds at most 500
flops, and the tile's sign-off runs the locked tile bench with the packet monitor and holds the two packet
figures. It is commit 2dd7926. ``make signoff`` from a clean checkout with an empty HOME and the build folder under
/var/cache (run signoff-make-15) gave SIGNOFF PASS at ``cipher_engine`` (29 checks), ``session_dispatch`` (29) and
``crypto_tile`` (30), and every own check passed. ``signoff run --release`` passed at every level on that build
(run release-8). ``runs/release_1_6.rst`` records the faults, the mends and the runs. The table gives its targets against release 1.5's figures and its own.

.. list-table:: Release 1.6's targets (run signoff-make-15 unless a row names another)
   :header-rows: 1

   * - Target
     - Release 1.5
     - Release 1.6 target
     - Release 1.6
     - Run
   * - Egress credits after reset
     - the count wraps at 32: stops of 32, 33, 64 and 1,023 entries get 0, 1, 0 and 31 beats
     - one egress beat for each credit, for every stop buffer of 1 to 1,023 entries
     - 32, 33, 64 and 1,023 beats, each result correct
     - ``make test-top`` (``run_stream_tests.py``), sign-off fault ``egress_credits_5_bits``
   * - OFB rate at one engine
     - 42.0 cycles a block (41.0 with 6-entry merge buffers); AES-256, SM4 and triple DES OFB 1, 2 and 2.5 cycles
       slower than ECB
     - 40.0 in every mode for AES-128; OFB as fast as ECB for every cipher
     - 40.00 in every mode; OFB equals ECB: AES-256 56.00, SM4 67.00, Camellia-128 104.00, Camellia-256 136.00,
       triple DES 52.00
     - ``make test-engine`` (``run_mode_rate.py``), sign-off fault ``response_space_4_entries``
   * - Tile throughput, 32 interleaved AES-128 sessions
     - 10.5 cycles a block in OFB, 9.979 on the workload (CBC, CTR, ECB)
     - at most 10 in every mode and direction
     - OFB 10.000 in both directions; workload 9.979
     - ``run_stream_tests.py``, sign-off bench, sign-off fault ``merge_buffer_4_entries``
   * - Residency rule
     - a metal change on release 1.4's dispatch
     - in the RTL, with the same function and figures
     - dispatch cases pass and catch the rule's three faults; packet workload 45.75 and 72.5 cycles a block
     - ``make test-dispatch``, sign-off faults, sign-off bench and goals, signoff-make-15
   * - ``func`` setup at SS, engine / dispatch / top on the views
     - +23.4 / +14.2 / +112.4 ps
     - at least 10 ps
     - +45.2 / +14.0 / +99.8 ps
     - sign-off goals, signoff-make-15
   * - Hold at FF, every level, both modes
     - +7.8 / +4.1 / +10.9 ps
     - at least 3 ps
     - +3.4 / +5.8 / +7.0 ps
     - sign-off goals, signoff-make-15
   * - Flat timing, both modes, SS and FF
     - ``func`` +31.3 ps setup at SS, +5.7 ps hold at FF
     - met
     - ``func`` +33.6 ps setup at SS, +5.1 ps hold at FF; ``shift`` +1,470.9 ps setup at SS
     - ``make flat-timing``, ``make release-targets``, signoff-make-15
   * - Static IR, worst rail
     - top 1.68%, engine 0.26%, dispatch 0.45%
     - top at most 2%, partitions at most 1%
     - top 1.69%, engine 0.29%, dispatch 0.53%
     - sign-off, signoff-make-15
   * - ``power_mw`` at the workload's activity
     - 42.29, 40.78, 213.9 mW
     - at most 44.07, 42.86, 222.7 mW
     - 41.93, 40.97, 212.6 mW
     - sign-off goals, signoff-make-15
   * - Placed cells; hold-repair cells of the tile
     - 145,506; 4,461
     - at most 149,500; at most 5,550
     - 148,517; 5,120
     - ``make release-targets``, signoff-make-15
   * - Scan
     - 90 chains, longest 452 flops
     - every chain shifts; every chain at most 500 flops
     - 90 chains: engine chains 390 or 391 flops with the top's 20, dispatch's 451 or 452, the top's own 431 or
       432; longest 452; every chain shifts
     - ``make check-top``, ``make scan-shift-top``, signoff-make-15
   * - Latency, uncontended; a lone chained AES-128 block
     - 7 and 3 cycles; 55 cycles
     - at most 9 and 5; at most 64
     - 7 and 3 cycles; 55 cycles
     - ``make latency``, signoff-make-15
   * - Coverage; mutants
     - lines and branches at least 99.2%; survivors as listed
     - at least 90%; 85% of mutants, 70% of control mutants
     - lines and branches: engine 99.4% and 99.2%, dispatch 100% and 100%, top 99.8% and 99.6%; mutants caught:
       engine 90.0% (95.0% of control), dispatch 93.3% (85.0%), top 96.7% (90.0%), the survivors of release 1.5
     - sign-off, signoff-make-15
   * - CI
     - 807 s
     - under 20 minutes
     - 1,014 s on commit 002bf7d (740 s on 9b617c7, the first layout)
     - ``.ci/run`` on a clean clone

The changes:

- The egress credit count is 10 bits, and the specification allows a stop buffer of 1 to 1,023 entries.
- The merge buffers hold 6 entries, and the engine's response space counts 6, so an OFB block no longer waits for
  the credits of its thread's previous block (specification, "Cipher engine").
- The residency rule of release 1.5 is in dispatch's RTL, with its model tests and dispatch cases in the tree;
  release 1.5's patches, edit list and configurations stay in ``eco/residency/`` and run at commit c322202.
- New own tests: ``tests/engine/run_mode_rate.py`` (cycles a block by mode and cipher at one engine's ports) and
  ``tests/top/run_stream_tests.py`` (a whole-tile bench with a NoC stop model: stops of 32, 33, 64 and 1,023
  entries, and 32 OFB sessions), and deliberate faults of both mends in sign-off's fault check. The residency
  rule's faults name the dispatch cases, since the locked tile bench passes under either rule.
- The post-route repair takes out the hold buffers that the repairs leave beyond the hold margin on paths short
  of setup, which brought dispatch's ``req3_credit`` path from +4.6 to +14.0 ps at sign-off.
- The ingress port registers have a fence in the bottom rows of the strip, from the ingress buffer's west end to
  the last ingress pin, since the scan stitch had chained one to a far station's flop and the placer had lifted it
  into the north region. A first fence from the first ingress pin held the westmost registers 357 um from the
  nearest spare cluster, beyond the reach of 350 um (run signoff-make-11).
- The merge buffers bring the top to 5,594 flops. The top has 10 chains of its own and starts each of the engines'
  64 chains with 20 of its flops, taken near that chain's scan input, so every chain holds at most 500 flops and a
  scan load takes 4.5 us at 100 MHz as in release 1.5. The scan checks trace each chain of the top through the
  partitions' chains. The tile's sign-off comparisons and ``make equiv-top`` hold the engines' rewired scan inputs
  at 0 beside ``scan_en``.
- ``tb/`` is the locked tile bench, with release 1.5's packet monitor, residency cases (``pairs``) and packet
  workload (``rekey``); every level's design description lists the packet monitor, and the tile's sign-off holds
  ``bench_packet_block_interval_cycles`` at 45.75 and its 12-session figure at 72.5.

Release 1.5
-----------

Release 1.5 changes one rule of ``session_dispatch`` in the metal layers alone, on release 1.4's routed dispatch: a
``CHAIN`` write keeps the session's key resident, where release 1.4 cleared the residency on every context write
(specification, "Residency rule (release 1.5)"). The engines and the top keep release 1.4's layouts, and the top
is timed again on dispatch's changed views. It is commit c322202. ``make signoff`` from a clean checkout with an
empty HOME and the build folder under /var/cache (run signoff-make-9) rebuilt release 1.4 byte for byte and signed
it off again with every own check passing. Its release 1.5 part stopped twice on the order of make's steps under
``-j2``, and with the order fixed ``make residency-signoff`` on the same build made the change and gave SIGNOFF PASS
at ``session_dispatch_1_5`` (30 checks) and ``crypto_tile_1_5`` (30), and every own check on the changed layouts
passed. ``signoff run --release`` passed on both 1.5 configurations (run release-6).
``runs/release_1_5.rst`` records the change. The table gives its targets against release 1.4's figures and its own.

.. list-table:: Release 1.5's targets (run signoff-make-9 unless a row names another)
   :header-rows: 1

   * - Target
     - Release 1.4
     - Release 1.5 target
     - Release 1.5
     - Run
   * - ``CHAIN`` rule
     - a ``CHAIN`` write clears residency
     - every directed case passes in the patched benches and fails on 1.4's RTL; Murphi models pass with the new
       cover reached
     - 29 dispatch cases and the tile's ``pairs`` and ``rekey`` sections pass; on 1.4's RTL
       ``chain_keeps_residency``, ``every_slot_busy`` and ``context_write`` fail, and ``pairs`` (5 errors) and
       ``rekey`` (96); the four-slot model passes under both rules and reaches the hit after ``CHAIN`` only under
       1.5's
     - ``make test-residency``, sign-off bench, ``make model`` (202 s), ``make model-findings`` (83 s)
   * - Free-pair rule
     - least recently used qualifying pair
     - in with its cases, or its count, reach and slack recorded
     - waits: about 120 spare gates on the netlist (44 from the RTL) against 72 gates in the 8 clusters within reach;
       its paths keep 185 to 217 ps at SS
     - ``make free-pair-count``, release 1.4 build
   * - Change
     - none
     - 0 cells added, removed, moved or resized; base layers, pins, outline 0 changes at dispatch; equivalence to the
       patched RTL proven
     - 3 spares (1 BUFx2, 2 AND2x2 in clusters 011, 016, 021), 9 nets rerouted, no neighbour; frozen base layers,
       pins and outline 0 changes; edited netlist equivalent before routing, sign-off ``equiv`` and ``rtl`` pass
     - ``make residency-check-edits``, sign-off, signoff-make-9
   * - Timing, every level, both modes
     - dispatch +14.2 / +4.3 ps, top +112.4 / +10.9 ps
     - setup at SS at least 10 ps, hold at least 3 ps; flat timing met at SS and FF
     - dispatch +14.2 / +4.1 ps, top +112.4 / +10.9 ps on the views; the change's own paths +41.3 ps; flat ``func``
       +31.3 ps setup at SS, +5.7 ps hold at FF
     - sign-off goals, ``make residency-flat-timing``, signoff-make-9
   * - Packet workload, ``bench_packet_block_interval_cycles``
     - 72.5 (8 and 12 sessions)
     - 45.75 at 8 sessions, 72.5 at 12 (specification, "Packet workload (release 1.5)")
     - 45.75 and 72.5, 0 and 24 key loads
     - sign-off bench and goals, signoff-make-9
   * - Throughput, latency
     - 9.979 cycles a block; 7 and 3 cycles; 55 cycles
     - ``bench_block_interval_cycles`` at most 10; at most 9 and 5 cycles; at most 64
     - 9.979; 7 and 3 cycles; 55 cycles
     - sign-off bench, ``make residency-latency``
   * - IR, power
     - top 1.68%, dispatch 0.45%; 42.29, 40.78, 213.9 mW
     - top 2%, partitions 1% per rail; at most 44.07, 42.86, 222.7 mW
     - top 1.68%, dispatch 0.45%, engine release 1.4's 0.26%; engine 42.29 (release 1.4's), dispatch 40.78, tile
       213.9 mW
     - sign-off, signoff-make-9
   * - Spares
     - all free
     - check passes on the 1.4 rebuild and on the changed layout; logic out of reach after the change listed
     - passes on both; after the change no logic cell lies beyond 45 um of a free cell of any kind
     - ``make check-spares``, ``make residency-spares``
   * - DRC of the change
     - none
     - the windows of the rerouted nets drawn, or the unchecked listed
     - all 9 windows drawn by the default draw and seeds 2 and 4, no violation
     - ``make residency-drc``
   * - CI
     - 796 s
     - under 20 minutes
     - 807 s
     - ``.ci/run`` on a clean clone

The changes:

- The RTL change is a patch of a copy of the sources (``eco/residency/rtl.patch``), with the reference model's,
  the tile bench's, the dispatch cases' and the latency monitor's patches beside it, so that the frozen sources
  keep building release 1.4. ``make residency-sources`` builds the copy and the design lists of both levels that
  read it, and ``make residency-synth`` its synthesis.
- The edit list, found on the routed netlist by ``eco/residency/find_patch.py`` among three formulations: two
  spare AND2s gate the context write at the earliest inputs of the two roots of the residency clear, and a spare
  buffer brings them the non-CHAIN head type. No cell is added, removed, moved or resized, and nine nets are
  rerouted. It was proven equal to the patched RTL and checked with the spare check before routing, and its
  timing budget was read from release 1.4's sign-off.
- Sign-off configurations of both levels with ``[frozen]`` tables, the packet workload's goals and six
  deliberate faults planted through the copy, and own checks on the changed layouts, the DRC draws of the
  change's windows included (``make residency-signoff``).
- The spare check holds what the specification states after a metal change, and runs on the changed layout with
  its list of used spares and on the release 1.4 rebuild with an empty one.
- The protocol models take the residency rule as a constant, with a four-slot configuration in which the rule can
  choose.
- The free-pair-first rule was counted on the netlist, about 120 spare gates against 72 in reach, and waits for a
  base-layer release. The equal-load rule is unchanged and stated.

Release 1.4
-----------

Release 1.4 respins every level of release 1.3 with spare cells designed in by the layout flow, so that a late
logic fix can be made in the metal layers alone. It keeps release 1.3's function, cycle latencies, 1.111 ns period,
outlines and tile pins. It is commit a30c49f. ``make signoff`` from a clean checkout of it with an empty HOME and
the build folder under /var/cache (run signoff-make-8, ``runs/release_1_4.rst``) gave SIGNOFF PASS at
``cipher_engine``, ``session_dispatch`` and ``crypto_tile``, every own check passed, ``check-spares`` included,
and ``signoff run --release`` passed at every level on that build (run release-5). The table gives its targets
against release 1.3's figures and its own.

.. list-table:: Release 1.4's targets (run signoff-make-8 unless a row names another)
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.4 target
     - Release 1.4
     - Run
   * - Spare clusters
     - none
     - at every level, complete and free, within the specification's reach of every logic cell
     - engine 39 (546 cells), dispatch 28 (392), top 16 (224), all free and complete; farthest logic cell 36.4, 38.5 and 282.5 um (reach 45, 45 and 350 um)
     - ``make check-spares``, signoff-make-8
   * - Spare cells' share of the logic cells
     - none
     - as the specification derives
     - engine 2.81%, dispatch 2.30%, top 3.44%
     - ``make check-spares``, signoff-make-8
   * - Metal-only rehearsal on dispatch and the top timed again
     - none
     - sign-off passes with the base layers, pins and outline frozen
     - on the released layouts, one spare buffer in dispatch and one at the top, the top timed on dispatch's changed views: SIGNOFF PASS at dispatch (30) and the top (30), both with base layers, pins and outline frozen; 0 cells added, removed, moved or resized; 3 and 4 nets rerouted
     - metal-rehearsal-2 (metal-rehearsal-1 on the trial layout)
   * - ``func`` period in every level's SDC
     - 1.111 ns
     - 1.111 ns, goal ``period_ns``
     - 1.111 ns
     - sign-off goals, signoff-make-8
   * - ``func`` setup at SS, engine / dispatch / top on the views
     - +25.1 / +15.7 / +108.2 ps
     - at least 10 ps (specification, "Margins for metal-only changes")
     - +23.4 / +14.2 / +112.4 ps
     - sign-off goals, signoff-make-8
   * - Hold at FF, every level, both modes
     - +7.6 / +0.7 / +6.2 ps
     - at least 3 ps
     - +7.8 / +4.3 / +10.9 ps
     - sign-off goals, signoff-make-8
   * - Flat timing, both modes, SS and FF
     - +42.4 ps setup, +3.8 ps hold
     - met
     - ``func`` +53.9 ps setup at SS, +5.7 ps hold at FF; ``shift`` +2,049 ps at SS
     - ``make flat-timing``, ``make release-targets``, signoff-make-8
   * - Static IR, each rail
     - top 1.19% / 1.68%; engine 0.22% / 0.23%; dispatch 0.45% / 0.38%
     - top at most 2%, partitions at most 1%
     - top 1.19% / 1.68%; engine 0.26% / 0.22%; dispatch 0.45% / 0.38%
     - sign-off, signoff-make-8
   * - ``power_mw`` at the workload's activity
     - 42.38, 40.77, 214.3 mW
     - at most 44.07, 42.86, 222.7 mW; the spares' own leakage stated
     - 42.29, 40.78, 213.9 mW; the spares leak 0.055, 0.040 and 0.023 uW at TT
     - sign-off goals, signoff-make-8
   * - Placed cells of the tile, fill, taps and spares apart
     - 146,089
     - at most 149,500
     - 145,506
     - ``make release-targets``, signoff-make-8
   * - Hold-repair cells of the tile
     - 4,205
     - at most 5,550
     - 4,461
     - ``make release-targets``, signoff-make-8
   * - Partition minimum delays against the top as built
     - none under
     - none under
     - none under, in both modes at SS and FF
     - ``make check-budgets``, signoff-make-8
   * - Outline and pins
     - equal to release 1.0
     - equal to release 1.0
     - equal
     - ``make check-pins``, signoff-make-8
   * - Latency, uncontended; a lone chained AES-128 block
     - 7 and 3 cycles; 55 cycles
     - at most 9 and 5; at most 64
     - 7 (far pair), 6 (near pair) and 3 cycles; 55 cycles
     - ``make latency``, signoff-make-8 build
   * - Throughput, 32 AES-128 sessions
     - 9.979 cycles a block
     - at most 10
     - 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles
     - sign-off bench, signoff-make-8
   * - SLVT share
     - 12.1%, 9.2%, 1.3%
     - at most 25% at each level
     - 9.4%, 9.1%, 1.4%
     - ``make check-LEVEL``, signoff-make-8
   * - Coverage; mutants
     - as below
     - at least 90% lines and branches; 85% of mutants, 70% of control mutants
     - lines and branches: engine 99.4% and 99.2%, dispatch 100% and 100%, top 99.8% and 99.6%; mutants caught: engine 90.0% (95.0% of control), dispatch 93.3% (85.0%), top 96.7% (90.0%), survivors in the test plan
     - sign-off, signoff-make-8
   * - Scan, four-state check, buses
     - every chain shifts; no unknown control output; buses in plan
     - as release 1.3
     - 90 chains, longest 452 flops, every chain shifts; no unknown output; every bus in its plan
     - own checks, signoff-make-8

The changes:

- Clusters of 13 spare gates and a tie cell at every level, added after global placement on a grid found from the
  floorplan, inputs tied, kept from repair, buffering, removal and moving (specification, "Spare cells"). ``make
  check-spares`` and the floorplan check hold them complete, free, within reach of every logic cell and in their
  regions.
- A metal-only change stage (``make metal-eco``), rehearsed on the trial dispatch with one spare buffer (run
  metal-rehearsal-1), and then on the released layouts with one spare buffer in dispatch and one at the top, the
  top timed on dispatch's changed views without a rebuild. Both levels were signed off with their base layers,
  pins and outline frozen (run metal-rehearsal-2, ``runs/metal_rehearsal.rst``).
- The repair after routing keeps 15 ps of setup and 4 ps of hold in hand, so that sign-off reads at least the 10
  ps and 3 ps that a metal-only change needs, and first takes out hold buffers on paths that fail setup
  (specification, "Margins for metal-only changes").
- The partitions' minimum delays derived again with the first top with spares, and two groups again with a later
  top that brought them short (specification, "Port budgets").
- The README is short, and the release tables are here.

Release 1.3
-----------

Release 1.3 is a faster grade of the same tile: the core clock at 900 MHz (1.111 ns), with release 1.2's
function, cycle latencies, outlines and tile pins. It is commit 7e773de. ``make signoff`` from a clean checkout of
it with an empty HOME and the build folder under /var/cache (run signoff-make-7, ``runs/grade_900.rst``) gave
SIGNOFF PASS at ``cipher_engine``, ``session_dispatch`` and ``crypto_tile`` with every level's ``func`` clock at
1.111 ns, every own check passed, and ``signoff run --release`` passed at every level on that build (run
release-4). The locked limits give the longest period, 1.25 ns, so release 1.3 also meets the 800 MHz grade.

Every level's ``func`` constraints set the 1.111 ns period, the partitions keep 333 ps of it at each port, and the
tile's stream budgets stay in ps. At AES-128's 9.979 cycles a block the tile carries 11.5 Gb/s, and 16 tiles
184.7 Gb/s (10.3 and 164.2 Gb/s at 800 MHz). The targets were set before the recorded run, as sign-off goals
(``period_ns``, func setup, power) or as own checks under ``make signoff``, and ``runs/grade_900.rst`` records the
baseline, the runs and the trials. The changes:

- Release 1.2's flow closes both partitions at 1.111 ns as it stands, so no RTL, placement or threshold change was
  needed (``runs/grade_900.rst``, "Partitions").
- The partitions' minimum delays are derived again at both corners, in both modes and over three layouts of the
  top, less each group's spread between them. Outputs get negative minimums, so each partition holds its outputs
  as long as the top's capture registers need, and the scan inputs are held low in ``func`` and budgeted in
  ``shift``. ``make check-budgets`` fails when the top as built brings any group sooner than its minimum
  (specification, "Port budgets"; design review rows 50 to 52).
- The top's grid joins the engines' supply pins at their middle with M6 and M7 straps, which brings the top's VSS
  drop from 2.10% to 1.68% at the 900 MHz power (``runs/top_ir.rst``).

.. list-table:: Release 1.3's own targets, release 1.2 (signoff-make-6) against release 1.3 (signoff-make-7)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 target
     - Release 1.3
     - Run
   * - ``func`` period in every level's SDC
     - 1.250 ns
     - 1.111 ns, sign-off goal ``period_ns``
     - 1.111 ns
     - sign-off goals, signoff-make-7
   * - ``func`` setup at SS, engine / dispatch / top on the views
     - +85.2 / +76.6 / +224.3 ps
     - met at 1.111 ns
     - +25.1 / +15.7 / +108.2 ps
     - sign-off, signoff-make-7
   * - Flat timing, both modes, SS and FF
     - +77.0 ps setup, +4.8 ps hold
     - met at 1.111 ns
     - ``func`` +42.4 ps setup at SS, inside dispatch; +3.8 ps hold at FF in both modes
     - ``make flat-timing``, signoff-make-7
   * - Hold at FF, every level, both modes
     - +4.8 / +5.2 / +5.1 ps
     - met
     - +7.6 / +0.7 / +6.2 ps
     - sign-off, signoff-make-7
   * - Static IR, each rail
     - top 1.62% / 1.93%
     - top at most 2%, partitions at most 1%
     - top 1.19% / 1.68%; engine 0.22% / 0.23%; dispatch 0.45% / 0.38%
     - sign-off, signoff-make-7
   * - ``power_mw`` at sign-off (workload activity)
     - engine 39.17, dispatch 38.10, tile 197.94 mW
     - at most 44.07, 42.86, 222.7 mW
     - engine 42.38, dispatch 40.77, tile 214.3 mW
     - sign-off goals, signoff-make-7
   * - Placed cells, tile, fill and taps apart
     - 142,415
     - at most 149,500
     - 146,089
     - ``make release-targets``, signoff-make-7
   * - Hold-repair cells, tile
     - 2,471
     - at most 5,550
     - 4,205
     - ``make release-targets``, signoff-make-7
   * - Partition minimum delays against the top as built
     - three under
     - none under, checked under ``make signoff``
     - none under
     - ``make check-budgets``, signoff-make-7
   * - Outline and pins
     - equal to release 1.0
     - equal to release 1.0
     - equal at every level; no pin moved
     - ``make check-pins``, signoff-make-7

The workload's energy at sign-off fell by about 4% at both partitions from release 1.2 to 1.3, while the power
rose with the clock. ``runs/release_1_4.rst``, section "Workload energy from release 1.2 to 1.3", traces the fall
to the fixed SRAM allowance, which sign-off counts as power over a shorter run.

Every figure of the table below comes from run signoff-make-7, a ``make signoff`` from a clean checkout of
7e773de, or from run release-4, which ran ``signoff run --release`` at each level, ``make clock-latency`` and
``make latency`` on that checkout and build afterwards.

.. list-table:: Release 1.3 against the specification's targets (signoff-make-7 and release-4)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
     - Commit
   * - Clock and modes, engine
     - 1.111 ns ``func``, 10 ns ``shift``, at SS with 5% OCV, hold at SS and FF
     - ``func`` setup +25.1 ps at SS, +170.8 ps at FF; ``shift`` setup +1,341.1 ps at SS; hold +7.6 ps at FF in both modes
     - sign-off, signoff-make-7
     - 7e773de
   * - Clock and modes, dispatch
     - as above
     - ``func`` setup +15.7 ps at SS, +158.8 ps at FF; ``shift`` setup +1,374.9 ps; hold +0.7 ps at FF in both modes
     - sign-off, signoff-make-7
     - 7e773de
   * - Clock and modes, top
     - as above, the partitions on their views
     - ``func`` setup +108.2 ps at SS, +295.8 ps at FF; ``shift`` setup +3,330.0 ps; hold +6.2 ps at FF in both modes
     - sign-off, signoff-make-7
     - 7e773de
   * - Flat timing across the levels
     - meets the period at SS and FF in both modes
     - ``func`` +42.4 ps setup at SS (inside dispatch; the engines +51.3 ps), +3.8 ps hold at FF; ``shift`` +2,389 ps at SS; no endpoint misses flat or on the views
     - ``make flat-timing``, signoff-make-7
     - 7e773de
   * - Port budgets
     - partitions keep 30% of the period (333 ps, 778 ps outside), with minimum delays derived from the top (specification, "Port budgets"); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in
     - every port met at every level; tightest setup +15.7 ps (dispatch done), tightest hold +0.7 ps in a partition (dispatch done) and +6.2 ps at the top (ingress)
     - ``scripts/port_slack.py`` on signoff-make-7
     - 7e773de
   * - Clock insertion delay and skew of ``clk``
     - reported for integration
     - SS 407.1 to 574.9 ps, skew 167.9 ps; FF 254.0 to 330.9 ps, skew 76.8 ps
     - ``make clock-latency``, release-4
     - 7e773de
   * - Ingress latency, uncontended
     - at most 9 cycles
     - 7 (far pair), 6 (near pair)
     - ``make latency``, release-4
     - 7e773de
   * - Egress latency, uncontended
     - at most 5 cycles
     - 3
     - ``make latency``, release-4
     - 7e773de
   * - Engine loop
     - a fused XOR and S-box result at any unit's input two cycles after issue
     - a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off
     - ``make latency``, release-4; sign-off, signoff-make-7
     - 7e773de
   * - Outline and aspect
     - top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2
     - as release 1.0: top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2)
     - sign-off goals, ``make check-pins``, signoff-make-7
     - 7e773de
   * - SLVT share
     - at most 25% of cells at each level
     - engine 12.1%, dispatch 9.2%, top 1.3%
     - ``make check-LEVEL``, signoff-make-7
     - 7e773de
   * - Static IR drop
     - 3% per rail, shared as 1% for each partition and 2% for the top
     - engine 0.22% VDD, 0.23% VSS; dispatch 0.45%, 0.38%; top with the bump feed 1.19%, 1.68% (214.3 mW counted)
     - sign-off, signoff-make-7
     - 7e773de
   * - Tile throughput, 32 AES-128 sessions
     - at most 10 cycles a block
     - 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles at 900 MHz
     - sign-off bench, run ``test=workload``, signoff-make-7
     - 7e773de
   * - Cells
     - about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000
     - 122,803 synthesized; 146,089 placed, 4,205 of them hold buffers
     - sign-off ``synth_cells``, ``make cell-kinds``, signoff-make-7
     - 7e773de
   * - Scan chains
     - full scan, every chain shifts
     - 90 chains, longest 452 flops; every chain shifts
     - ``make scan-shift-LEVEL``, signoff-make-7
     - 7e773de
   * - Four-state check after reset
     - no unknown control output
     - none
     - ``make reset-xcheck``, signoff-make-7
     - 7e773de
   * - Bus plan
     - stations, layers and lengths of the plan
     - every bus within its plan
     - ``make check-buses``, signoff-make-7
     - 7e773de
   * - Coverage
     - at least 90% lines and branches
     - top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100%
     - sign-off, signoff-make-7
     - 7e773de
   * - Mutants
     - at least 85% caught, 70% of control mutants
     - engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%); survivors in the test plan
     - sign-off, signoff-make-7
     - 7e773de
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at ``cipher_engine`` (28 checks), ``session_dispatch`` (29) and ``crypto_tile`` (29); ``--release`` passed at each (release-4: 29, 30 and 30 checks)
     - signoff-make-7, release-4
     - 7e773de

.. list-table:: Release 1.3 against the specification's targets (signoff-make-7, release-4)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock and modes, engine
     - 1.111 ns ``func``, 10 ns ``shift``, at SS with 5% OCV, hold at SS and FF
     - ``func`` setup +25.1 ps at SS, +170.8 ps at FF; ``shift`` setup +1,341.1 ps at SS; hold +7.6 ps at FF in both modes
     - sign-off, signoff-make-7
   * - Clock and modes, dispatch
     - as above
     - ``func`` setup +15.7 ps at SS, +158.8 ps at FF; ``shift`` setup +1,374.9 ps; hold +0.7 ps at FF in both modes
     - sign-off, signoff-make-7
   * - Clock and modes, top
     - as above, the partitions on their views
     - ``func`` setup +108.2 ps at SS, +295.8 ps at FF; ``shift`` setup +3,330.0 ps; hold +6.2 ps at FF in both modes
     - sign-off, signoff-make-7
   * - Flat timing across the levels
     - meets the period at SS and FF in both modes
     - ``func`` +42.4 ps setup at SS (inside dispatch; the engines +51.3 ps), +3.8 ps hold at FF; ``shift`` +2,389 ps at SS; no endpoint misses flat or on the views
     - ``make flat-timing``, signoff-make-7
   * - Port budgets
     - partitions keep 30% of the period (333 ps, 778 ps outside), with minimum delays derived from the top (specification, "Port budgets"); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in
     - every port met at every level; tightest setup +15.7 ps (dispatch done), tightest hold +0.7 ps in a partition (dispatch done) and +6.2 ps at the top (ingress)
     - ``scripts/port_slack.py`` on signoff-make-7
   * - Clock insertion delay and skew of ``clk``
     - reported for integration
     - SS 407.1 to 574.9 ps, skew 167.9 ps; FF 254.0 to 330.9 ps, skew 76.8 ps
     - ``make clock-latency``, release-4
   * - Ingress latency, uncontended
     - at most 9 cycles
     - 7 (far pair), 6 (near pair)
     - ``make latency``, release-4
   * - Egress latency, uncontended
     - at most 5 cycles
     - 3
     - ``make latency``, release-4
   * - Engine loop
     - a fused XOR and S-box result at any unit's input two cycles after issue
     - a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off
     - ``make latency``, release-4; sign-off, signoff-make-7
   * - Outline and aspect
     - top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2
     - as release 1.0: top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2)
     - sign-off goals, ``make check-pins``, signoff-make-7
   * - SLVT share
     - at most 25% of cells at each level
     - engine 12.1%, dispatch 9.2%, top 1.3%
     - ``make check-LEVEL``, signoff-make-7
   * - Static IR drop
     - 3% per rail, shared as 1% for each partition and 2% for the top
     - engine 0.22% VDD, 0.23% VSS; dispatch 0.45%, 0.38%; top with the bump feed 1.19%, 1.68% (214.3 mW counted)
     - sign-off, signoff-make-7
   * - Tile throughput, 32 AES-128 sessions
     - at most 10 cycles a block
     - 9.979 cycles a block; 11.5 Gb/s a tile, 184.7 Gb/s for 16 tiles at 900 MHz
     - sign-off bench, run ``test=workload``, signoff-make-7
   * - Cells
     - about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000
     - 122,803 synthesized; 146,089 placed, 4,205 of them hold buffers
     - sign-off ``synth_cells``, ``make cell-kinds``, signoff-make-7
   * - Scan chains
     - full scan, every chain shifts
     - 90 chains, longest 452 flops; every chain shifts
     - ``make scan-shift-LEVEL``, signoff-make-7
   * - Four-state check after reset
     - no unknown control output
     - none
     - ``make reset-xcheck``, signoff-make-7
   * - Bus plan
     - stations, layers and lengths of the plan
     - every bus within its plan
     - ``make check-buses``, signoff-make-7
   * - Coverage
     - at least 90% lines and branches
     - top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100%
     - sign-off, signoff-make-7
   * - Mutants
     - at least 85% caught, 70% of control mutants
     - engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%); survivors in the test plan
     - sign-off, signoff-make-7
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at ``cipher_engine`` (28 checks), ``session_dispatch`` (29) and ``crypto_tile`` (29); ``--release`` passed at each (release-4: 29, 30 and 30 checks)
     - signoff-make-7, release-4

Release 1.2
-----------

Release 1.2 is commit 4a888a9 (runs signoff-make-6 and release-3, ``runs/respin_1_2.rst``). It respins all three
levels from source with the 32-bit counter in the RTL. Its own targets were set before the recorded run, as
sign-off goals (func setup at SS, power) or as own checks under ``make signoff`` (``make release-targets``,
``make check-pins``, ``make timer-correlation``), and ``runs/respin_1_2.rst`` records the runs and the trials.
The changes:

- Each SRAM is clocked from further up its tree until its inputs meet hold, and the tree stage's hold repair may
  use the kit's hold cells (``runs/sram_hold.rst``).
- The partitions' minimum input delays are derived from the top's fastest arrivals at FF (specification, "Port
  budgets"; ``runs/port_budgets.rst``), after a review of the budgets (design review rows 43 to 48).
- The flow states each referenced output delay as sign-off times it, so its timer reads output ports within a
  few ps of sign-off (``runs/timer_correlation.rst``, "Output ports, release 1.2").
- The egress station stands beside the merge in the top's north region, and the merge's fence is packed at 80%
  (``runs/top_setup.rst``, ``doc/bus_plan.rst``).
- The global route's electrical repair comes before setup repair, and the layout tool's noise cures on nets into
  and over blocks, which no sign-off limit asks for, are off (``tools/README.rst``).

.. list-table:: Release 1.2's own targets, release 1.0 and 1.1 against release 1.2 (signoff-make-6)
   :header-rows: 1

   * - Figure
     - Release 1.0 / 1.1
     - Release 1.2 target
     - Release 1.2
     - Run
   * - Hold-repair cells, tile (``make cell-kinds``)
     - 11,100
     - at most 5,550, with their area at each level below release 1.0's
     - 2,471 (engine 358 each, dispatch 634, top 405); 28.1, 46.2 and 31.4 um2 against 164.0, 169.9 and 88.1
     - ``make release-targets``, signoff-make-6
   * - Placed cells, tile, fill and taps apart
     - 154,030
     - at most 145,000
     - 142,415 (engine 26,914 each, dispatch 25,065, top 9,694)
     - ``make release-targets``, signoff-make-6
   * - ``func`` setup at SS, top on the views and flat
     - +2.7 / +2.2 ps
     - at least +15 ps
     - +224.3 ps on the views; +77.0 ps flat, inside the engines, and at least +222.2 ps on the top's own paths
     - sign-off goal and ``make release-targets``, signoff-make-6
   * - ``func`` setup at SS, engine and dispatch
     - +53.3 / +58.8 ps
     - at least +40 ps
     - +85.2 / +76.6 ps
     - sign-off goals, signoff-make-6
   * - Hold at FF, every level, both modes, and flat
     - +6.2 / +3.0 / +6.2 ps
     - met
     - engine +4.8, dispatch +5.2, top +5.1 ps in both modes; flat +4.8 ps
     - sign-off, ``make flat-timing``, signoff-make-6
   * - Flow timer against sign-off, output ports
     - 20 to 90 ps pessimistic
     - within 10 ps
     - within 3.0 ps at setup SS and hold FF in both modes at every level; setup at FF and hold at SS not compared (open items)
     - ``make timer-correlation``, signoff-make-6
   * - ``power_mw`` at sign-off (workload activity)
     - engine 39.21, dispatch 38.23, tile 198.8 mW
     - no higher at any level
     - engine 39.17, dispatch 38.10, tile 197.94 mW
     - sign-off goals, signoff-make-6
   * - Outline and pins
     -
     - outlines and the tile's pins equal to release 1.0
     - equal at every level; no partition pin moved
     - ``make check-pins``, signoff-make-6

Every figure of the table below comes from run signoff-make-6, a ``make signoff`` from a clean checkout of
4a888a9, or from run release-3, which ran ``signoff run --release`` at each level, ``make clock-latency`` and
``make latency`` on that checkout and build afterwards.

.. list-table:: Release 1.2 against the specification's targets (signoff-make-6 and release-3)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
     - Commit
   * - Clock and modes, engine
     - 1.25 ns ``func``, 10 ns ``shift``, at SS with 5% OCV, hold at SS and FF
     - ``func`` setup +85.2 ps at SS, +224.7 ps at FF; ``shift`` setup +554.6 ps at SS; hold +4.8 ps at FF in both modes
     - sign-off, signoff-make-6
     - 4a888a9
   * - Clock and modes, dispatch
     - as above
     - ``func`` setup +76.6 ps at SS, +198.2 ps at FF; ``shift`` setup +1,539.8 ps; hold +5.2 ps at FF in both modes
     - sign-off, signoff-make-6
     - 4a888a9
   * - Clock and modes, top
     - as above, the partitions on their views
     - ``func`` setup +224.3 ps at SS, +420.1 ps at FF; ``shift`` setup +3,037.6 ps; hold +5.1 ps at FF in both modes
     - sign-off, signoff-make-6
     - 4a888a9
   * - Flat timing across the levels
     - meets the period at SS and FF in both modes
     - ``func`` +77.0 ps setup at SS (inside the engines), +4.8 ps hold at FF; ``shift`` +1,862 ps at SS; no endpoint misses flat or on the views
     - ``make flat-timing``, signoff-make-6
     - 4a888a9
   * - Port budgets
     - partitions keep 30% of the period (375 ps, 875 ps outside), with minimum input delays derived from the top (specification, "Port budgets"); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in
     - every port met at every level; tightest setup +76.6 ps (dispatch ingress), tightest hold +9.9 ps in a partition (dispatch done) and +5.1 ps at the top (scan inputs)
     - ``scripts/port_slack.py`` on signoff-make-6
     - 4a888a9
   * - Clock insertion delay and skew of ``clk``
     - reported for integration
     - SS 422.5 to 569.6 ps, skew 147.1 ps; FF 251.1 to 323.0 ps, skew 71.8 ps
     - ``make clock-latency``, release-3
     - 4a888a9
   * - Ingress latency, uncontended
     - at most 9 cycles
     - 7 (far pair), 6 (near pair)
     - ``make latency``, release-3
     - 4a888a9
   * - Egress latency, uncontended
     - at most 5 cycles
     - 3
     - ``make latency``, release-3
     - 4a888a9
   * - Engine loop
     - a fused XOR and S-box result at any unit's input two cycles after issue
     - a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off
     - ``make latency``, release-3; sign-off, signoff-make-6
     - 4a888a9
   * - Outline and aspect
     - top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2
     - as release 1.0: top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2)
     - sign-off goals, ``make check-pins``, signoff-make-6
     - 4a888a9
   * - Channels
     - plain channels at most 12 um
     - 12.00 and 11.98 um
     - ``make check-top``, signoff-make-6
     - 4a888a9
   * - Starting utilization
     - engine 48%, dispatch 54%
     - engine 47.7%, dispatch 54.3% at release 1.0's outline (placed 50.0% and 57.0%)
     - ``make check-engine``, ``make check-dispatch``, signoff-make-6
     - 4a888a9
   * - Pin order and layers
     - every stream pin south in the NoC stop's order; engines M1 to M5, dispatch M1 to M6, top M1 to M7, M8 and M9 power
     - 294 south pins in order; no pin or signal wire above each level's top layer
     - ``make check-top``, sign-off wire lengths by layer, signoff-make-6
     - 4a888a9
   * - SLVT share
     - at most 25% of cells at each level
     - engine 11.3%, dispatch 2.3%, top 0.7%
     - ``make check-LEVEL``, signoff-make-6
     - 4a888a9
   * - Static IR drop
     - 3% per rail, shared as 1% for each partition and 2% for the top
     - engine 0.26% VDD, 0.26% VSS; dispatch 0.41%, 0.56%; top with the bump feed 1.62%, 1.93% (197.9 mW counted)
     - sign-off, signoff-make-6
     - 4a888a9
   * - Tile throughput, 32 AES-128 sessions
     - at most 10 cycles a block
     - 9.979 cycles a block
     - sign-off bench, run ``test=workload``, signoff-make-6
     - 4a888a9
   * - Cells
     - about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000
     - 123,474 synthesized (engine 23,734, dispatch 20,757, top 7,781); 142,415 placed, 2,471 of them hold buffers
     - sign-off ``synth_cells``, ``make cell-kinds``, signoff-make-6
     - 4a888a9
   * - SRAM macros
     - 30 as placed
     - 30 (6 in each engine, 6 in dispatch)
     - signoff-make-6
     - 4a888a9
   * - Scan chains
     - full scan, every chain shifts
     - 90 chains, longest 452 flops; every chain shifts
     - ``make scan-shift-LEVEL``, signoff-make-6
     - 4a888a9
   * - Four-state check after reset
     - no unknown control output
     - none
     - ``make reset-xcheck``, signoff-make-6
     - 4a888a9
   * - Bus plan
     - stations, layers and lengths of the plan
     - every bus within its plan; the egress station beside the merge; stations and layers held
     - ``make check-buses``, signoff-make-6
     - 4a888a9
   * - Coverage
     - at least 90% lines and branches
     - top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100%
     - sign-off, signoff-make-6
     - 4a888a9
   * - Mutants
     - at least 85% caught, 70% of control mutants
     - engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%); survivors in the test plan
     - sign-off, signoff-make-6
     - 4a888a9
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at ``cipher_engine`` (28 checks), ``session_dispatch`` (29) and ``crypto_tile`` (29); ``--release`` passed at each (release-3: 29, 30 and 30 checks)
     - signoff-make-6, release-3
     - 4a888a9

Release 1.1
-----------

Release 1.1 is commit dfa2e97. It adds bit [9] of the mode word, ``ctr32``. In CTR mode with ``ctr32`` set, bits
[31:0] of the counter block step modulo 2^32 and bits [127:32] stay, for every cipher, as IPsec's AES-CTR and
GCM's inc32 do (specification, "32-bit counter (release 1.1)"). A session that leaves the bit clear behaves as in
release 1.0.

The change was a functional ECO on the routed 1.0 database of ``session_dispatch``, and the frozen 1.0 sources
and flow still built release 1.0. At commit dfa2e97 the RTL, model and test changes are patches under
``eco/ctr32``, which ``make eco-sources`` applies to a copy. ``eco/ctr32/find_patch.py`` finds the 107 nets of the
1.0 netlist that carry the low word's carry into bits [127:32], and ``flow/functional_eco.tcl`` gates each of them
with the new bit, buffers the select, places the new cells in free sites with every 1.0 cell locked and routes
incrementally. The top's database is that of release 1.0, timed and signed off again on the new dispatch views.
``runs/eco_ctr32.rst`` records the trials and the runs (signoff-make-5 and release-2).

.. image:: ../runs/session_dispatch_eco_layout.png
   :alt: Changed dispatch

The picture shows the changed dispatch (layout eco-2) as ``make eco-picture`` draws it, with the 108 gates of the
change in magenta, along the counter logic between the context stores and at the mode-word store.

Every figure of the table below comes from run signoff-make-5, a ``make signoff`` from a clean checkout of
dfa2e97, or from run release-2, which ran ``signoff run --release`` on both configurations of release 1.1 on that
build.

.. list-table:: Release 1.1 against its targets (signoff-make-5 and release-2)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
     - Commit
   * - ECO size at dispatch
     - goals from the edit list: at most 116 cells added, none removed or moved, at most 240 nets rerouted
     - 110 cells added (107 gates, one inverter, two buffers), 0 removed, 0 moved, 0 resized, 222 nets rerouted
     - sign-off ``frozen`` and ``goals``, signoff-make-5
     - dfa2e97
   * - ECO size at the top
     - no cell added, removed or resized; layout file unchanged
     - 0, 0 and 0 against the 1.0 netlist; the layout is release 1.0's own DEF
     - sign-off ``frozen`` and ``goals``, signoff-make-5
     - dfa2e97
   * - Equivalence with the patched RTL
     - proved
     - sign-off ``equiv`` passed at both levels; ``make eco-equiv`` proved the changed netlist equal, and the same job on the 1.0 netlist ended NOT equivalent
     - signoff-make-5
     - dfa2e97
   * - Dispatch timing and IR
     - as release 1.0
     - ``func`` setup +58.8 ps at SS, hold +3.0 ps at FF; IR 0.48%
     - sign-off, signoff-make-5
     - dfa2e97
   * - Top timing and IR on the new views
     - as release 1.0
     - ``func`` setup +2.7 ps at SS, +375.8 ps at FF; ``shift`` setup +2,240.6 ps; hold +6.2 ps at FF; IR 1.62% VDD, 1.94% VSS
     - sign-off, signoff-make-5
     - dfa2e97
   * - Flat timing with the new dispatch
     - meets the period at SS and FF in both modes
     - ``func`` +2.2 ps setup at SS, +6.2 ps hold at FF, within 0.2 ps of the top on the views; ``shift`` +1,666 ps at SS
     - ``make eco-flat-timing``, signoff-make-5
     - dfa2e97
   * - Tests of the change
     - fail on release 1.0, pass on release 1.1
     - three dispatch cases and the forwarding run's counter sections fail on 1.0 and pass on 1.1 (``doc/test_plan.rst``)
     - ``make test-eco``; sign-off bench, signoff-make-5
     - dfa2e97
   * - Faults of the new logic
     - each fails the bench
     - 3 of 3
     - sign-off ``faults``, signoff-make-5
     - dfa2e97
   * - Mutants
     - at least 85% caught, 70% of control mutants
     - dispatch 93.3% (85.0%); at release 1.0's configurations engine 90.0% (95.0%), dispatch 93.3% (85.0%), top 96.7% (90.0%)
     - sign-off, signoff-make-5
     - dfa2e97
   * - Scan, four-state check
     - every chain shifts; no unknown control output
     - 90 chains with the new dispatch, longest 452 flops; none
     - ``make eco-scan-shift``, ``make eco-reset-xcheck``, signoff-make-5
     - dfa2e97
   * - Sign-off verdict
     - SIGNOFF PASS at both configurations of release 1.1
     - SIGNOFF PASS at ``session_dispatch_eco`` (30 checks) and ``crypto_tile_eco`` (30 checks); ``--release`` passed at both (31 checks each)
     - signoff-make-5, release-2
     - dfa2e97

Release 1.0
-----------

Release 1.0 is commit 58141bf (runs signoff-make-4 and release-1, ``runs/signoff_round4.rst``). Every figure of
the table below comes from run signoff-make-4, a ``make signoff`` from a clean checkout of 58141bf that built
layouts engine-37, dispatch-8 and top-23, or from run release-1, which ran ``signoff run --release`` at each
level, ``make clock-latency``, ``make cell-kinds`` and ``make latency`` on that checkout and build afterwards.

.. list-table:: Release 1.0 against the specification's targets (signoff-make-4 and release-1)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
     - Commit
   * - Clock and modes, engine
     - 1.25 ns ``func``, 10 ns ``shift``, at SS with 5% OCV, hold at SS and FF
     - ``func`` setup +53.3 ps at SS, +218.8 ps at FF; ``shift`` setup +592.5 ps at SS; hold +6.2 ps at FF in both modes
     - sign-off, signoff-make-4
     - 58141bf
   * - Clock and modes, dispatch
     - as above
     - ``func`` setup +58.3 ps at SS, +190.0 ps at FF; ``shift`` setup +1,574.6 ps; hold +2.5 ps at FF in both modes
     - sign-off, signoff-make-4
     - 58141bf
   * - Clock and modes, top
     - as above, the partitions on their views
     - ``func`` setup +2.7 ps at SS, +375.8 ps at FF; ``shift`` setup +2,240.6 ps; hold +6.2 ps at FF in both modes; the engine view's minimum period 1,196.9 ps
     - sign-off, signoff-make-4
     - 58141bf
   * - Flat timing across the levels
     - meets the period at SS and FF in both modes
     - ``func`` +2.2 ps setup at SS, +6.2 ps hold at FF, within 0.2 ps of the top on the views; ``shift`` +1,666 ps at SS, 573 ps under the views, which have no ``scan_en`` arc (integration notes, "Flat timing")
     - ``make flat-timing``, signoff-make-4
     - 58141bf
   * - Port budgets
     - partitions keep 30% of the period (375 ps, 875 ps outside); top: ingress 500 ps in, 625 ps credit out, egress 550 ps out, 625 ps credit in
     - every port met; tightest setup +58.3 ps (dispatch ingress), tightest hold +2.5 ps (dispatch ingress)
     - ``scripts/port_slack.py`` on signoff-make-4
     - 58141bf
   * - Clock insertion delay and skew of ``clk``
     - reported for integration
     - SS 464.3 to 603.9 ps, skew 139.6 ps; FF 281.7 to 345.1 ps, skew 63.4 ps
     - ``make clock-latency``, release-1
     - 58141bf
   * - Ingress latency, uncontended
     - at most 9 cycles
     - 7 (far pair), 6 (near pair)
     - ``make latency``, release-1
     - 58141bf
   * - Egress latency, uncontended
     - at most 5 cycles
     - 3
     - ``make latency``, release-1
     - 58141bf
   * - Engine loop
     - a fused XOR and S-box result at any unit's input two cycles after issue
     - forwarded from X2 into X1 at distance 2; a lone chained AES-128 block takes 55 cycles (at most 64); the loop's paths meet setup at SS in the engine's sign-off
     - ``make latency``, release-1; sign-off, signoff-make-4
     - 58141bf
   * - Outline and aspect
     - top about 3:2 (1.425 to 1.575), long side south; engine at most 21,000 um2, dispatch 16,200 um2, top 131,000 um2
     - top 439.992 x 291.870 um (1.507:1, 128,420 um2); engine 155.088 x 132.840 um (20,602 um2); dispatch 105.840 x 149.850 um (15,860 um2)
     - sign-off goals, signoff-make-4
     - 58141bf
   * - Channels
     - plain channels at most 12 um
     - 12.00 and 11.98 um
     - ``make check-top``, signoff-make-4
     - 58141bf
   * - Starting utilization
     - engine 48%, dispatch 54%
     - engine 47.7%, dispatch 53.9% (placed 50.0% and 56.6%)
     - ``make check-engine``, ``make check-dispatch``, signoff-make-4
     - 58141bf
   * - Pin order and layers
     - every stream pin south in the NoC stop's order; engines M1 to M5, dispatch M1 to M6, top M1 to M7, M8 and M9 power
     - 294 south pins in order; no pin or signal wire above each level's top layer
     - ``make check-top``, sign-off wire lengths by layer
     - 58141bf
   * - SLVT share
     - at most 25% of cells at each level
     - engine 11.3%, dispatch 3.3%, top 1.7%
     - ``make check-LEVEL``, signoff-make-4
     - 58141bf
   * - Static IR drop
     - 3% per rail, shared as 1% for each partition and 2% for the top
     - engine 0.27% VDD, 0.24% VSS; dispatch 0.48%, 0.46%; top with the bump feed 1.62%, 1.94% (198.8 mW counted); end to end at most 2.10%, 2.40%
     - sign-off, signoff-make-4
     - 58141bf
   * - Tile throughput, 32 AES-128 sessions
     - at most 10 cycles a block
     - 9.979 cycles a block
     - sign-off bench, run ``test=workload``
     - 58141bf
   * - Cells
     - about 123,000 as placed; engine 23,000, dispatch 21,000, top 10,000
     - 122,706 synthesized (engine 23,734, dispatch 20,044, top 7,726); 154,030 placed, 11,100 of them hold buffers (7.0%, 7.8% and 7.7% of each level's placed cells)
     - sign-off ``synth_cells``, signoff-make-4; ``make cell-kinds``, release-1
     - 58141bf
   * - SRAM macros
     - 30 as placed
     - 30 (6 in each engine, 6 in dispatch)
     - layouts engine-37, dispatch-8
     - 58141bf
   * - Scan chains
     - full scan, every chain shifts
     - 90 chains, longest 452 flops; every chain shifts
     - ``make scan-shift-LEVEL``, signoff-make-4
     - 58141bf
   * - Four-state check after reset
     - no unknown control output
     - none
     - ``make reset-xcheck``, signoff-make-4
     - 58141bf
   * - Bus plan
     - stations, layers and lengths of the plan
     - every bus within its plan; stations and layers held
     - ``make check-buses``, signoff-make-4
     - 58141bf
   * - Coverage
     - at least 90% lines and branches
     - top 99.8% lines, 99.6% branches; engine 99.4%, 99.2%; dispatch 100%, 100%
     - sign-off, signoff-make-4
     - 58141bf
   * - Mutants
     - at least 85% caught, 70% of control mutants
     - engine 86.7% (90.0%), dispatch 90.0% (75.0%), top 96.7% (85.0%); survivors in the test plan
     - sign-off, signoff-make-4
     - 58141bf
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at ``cipher_engine``, ``session_dispatch`` and ``crypto_tile``; ``--release`` passed at each
     - signoff-make-4, release-1
     - 58141bf
