Release 1.6: egress credits past 31 and the OFB rate, in a new layout of every level
====================================================================================

Release 1.6 mends two faults of release 1.5's RTL and lays every level out again from its sources. The egress
merge counted the NoC stop's credits in 5 bits, so a stop of 32 or 64 entries never got a result after a reset.
An OFB block reserved two of the 4 entries of its engine's merge buffer when it started, so an engine ran OFB at
42 cycles a block and the tile at 10.5, against 40 and 10. The RTL also carries release 1.5's residency rule,
which release 1.5 made in the metal layers alone, so ``eco/residency/`` leaves the build. Outlines, pins, the
clock, the power grid, the port budgets and the spare plan are those of release 1.4.

The first layout of every level (runs up to release-7) left two checks weaker than release 1.5's: the top's own
scan chains were allowed 600 flops, and the tile's sign-off held no packet figure, since the locked tile bench
had no packet monitor. The top was then laid out a second time, with every scan chain at most 500 flops, and
signed off with the packet workload in the locked bench (section "Second layout of the top"). That second
layout, with the engines and dispatch of the first, is release 1.6. The sections "Packet workload on release
1.6's RTL", "The top's own scan chains" and "The first release run" record the first layout and no longer hold.

.. list-table:: Runs of release 1.6
   :header-rows: 1

   * - Run
     - What it did
   * - tests-1.6
     - the new own tests on the RTL before the mends (commit e588fda) and after them (commit b48c389)
   * - r16-1
     - ``make -j2 handoff`` of commit b48c389 in a new build folder, 8 threads
   * - r16-eco-1, r16-eco-2
     - the eco and final stages of dispatch again on r16-1's routed database, with a setting and with the trim
       of hold buffers after the repairs, each followed by ``signoff run --only slack``
   * - packet-1.6
     - release 1.5's patched tile bench (``eco/residency/bench.patch`` and the vector generator's part of
       ``eco/residency/tests.patch``) on release 1.6's RTL, ``signoff run --only design,bench`` in a scratch copy
   * - signoff-make-10
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` on r16-1's build folder, at commit 6920188
   * - top-fence-1
     - ``make top-final check-buses`` on r16-1's build folder at commit 1f4c1cd, with the ingress port registers'
       first fence
   * - signoff-make-11
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 1f4c1cd with an empty HOME and the
       build folder under /var/cache: SIGNOFF PASS at every level, ``check-spares`` failed at the top
   * - top-fence-2
     - ``make top-final check-buses check-spares`` on r16-1's build folder at commit b7ad624, with the fence from
       the ingress buffer's west end
   * - signoff-make-12
     - the release run of the first layout: ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty HOME and the
       build folder under /var/cache
   * - release-7
     - ``signoff run --release`` at every level on signoff-make-12's build
   * - scan-500
     - the scan checks at 500 flops a chain (``scripts/check_scan.py`` and the scan shift simulation with
       ``--limit 500``) on signoff-make-12's build, run by hand so that nothing was rebuilt
   * - signoff-make-13
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` on a working build at commit 5744b2a, with the tile bench of
       the locked set and top-35, whose flops end each engine chain
   * - budget-70
     - ``make -j2 handoff`` at commit 7e27067 (the engine's scan outputs held to -70 ps), then ``signoff run
       signoff/cipher_engine.toml --only slack``, ``make check-top scan-shift-top check-budgets
       release-targets``: engine-46 and top-36
   * - heads-1
     - ``make -j2 handoff`` at commit 727e3e6 on engine-45 and dispatch-17, then ``make check-top scan-shift-top
       release-targets check-budgets check-buses check-spares``: top-37, whose flops start each engine chain
   * - signoff-make-14
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 9cbcbbe with an empty HOME and
       the build folder under /var/cache, stopped after the tile's sign-off had failed equiv and rtl (two runs
       before it, at commits 7e27067 and 727e3e6, were stopped within minutes once a change was found needed)
   * - signoff-make-15
     - the release run of the second layout: ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean clone of
       commit 2dd7926 with an empty HOME and the build folder under /var/cache
   * - release-8
     - ``signoff run --release`` at every level on signoff-make-15's build

Egress credits
--------------

``egress_merge`` keeps ``egress_credits``, the credits that the stop has returned and the tile has not used, and
offers a head to the egress only while the count is not zero. It was 5 bits wide, and a pulse was added modulo
32, so the 32nd initial credit of a stop with 32 entries wrapped the count to 0. No other count of the tile holds
credits of a buffer outside it: the counts of the dispatch input, request, response and done interfaces hold
credits of the tile's own buffers, of 4, 6, 6 and 8 entries. The count is now 10 bits, and the specification
allows a stop buffer of 1 to 1,023 entries.

.. list-table:: Egress beats after reset, stop returning its initial credits and then freeing nothing (run tests-1.6)
   :header-rows: 1

   * - Stop entries
     - Before the mend
     - After
   * - 32
     - 0
     - 32
   * - 33
     - 1
     - 33
   * - 64
     - 0
     - 64
   * - 1,023
     - 31
     - 1,023

OFB rate
--------

A block reserves room for its response beats in merge buffer K when it starts, so that its DONE never waits for
a credit: one entry, or two with ``chain_extra``, which OFB sets. A thread starts its next block when its
previous block's DONE issues, before that block's beats have left the engine, so three blocks can hold
reservations at once. With 4 entries two OFB blocks held all of them, and the third start waited until the
previous block's two beats had left and their credits had come back from the merge buffer. Every other mode
needs one entry a block and three fit.

The mend gives each merge buffer 6 entries, with 6 initial credits, and the engine's response space counts 6.
The alternative of reserving later, at the DONE, would have let a DONE wait for a credit and changed the
sequencer's issue rule. The merge buffer's index steps from 5 to 0, and its unused index values read zero.

.. list-table:: Cycles a block, steady state (run tests-1.6)
   :header-rows: 1

   * - Case
     - Before the mend
     - After
   * - Engine, AES-128 OFB flags, 6-entry merge buffer model
     - 41.00
     - 40.00
   * - Engine, AES-128 OFB flags, 4-entry merge buffer model
     - 42.00
     - 42.00
   * - Engine, AES-128 with the flags of ECB, CBC, CFB and CTR
     - 40.00
     - 40.00
   * - Engine, OFB against ECB: AES-256, SM4, triple DES
     - 57.00 / 56.00, 69.00 / 67.00, 54.50 / 52.00
     - 56.00 / 56.00, 67.00 / 67.00, 52.00 / 52.00
   * - Engine, OFB against ECB: Camellia-128, Camellia-256
     - 104.00 / 104.00, 136.00 / 136.00
     - the same
   * - Tile, 32 AES-128 OFB sessions, encryption and decryption
     - 10.500
     - 10.000

The tests are ``tests/engine/run_mode_rate.py`` and ``tests/top/run_stream_tests.py`` (test plan, "Egress credits
and OFB rate"). Sign-off's fault check plants the 4-entry response space, the 5-bit count and 4 initial merge
credits, and each fails its test.

Dispatch's setup on ``req3_credit``
-----------------------------------

The first layout of dispatch with the residency rule in its RTL (r16-1) met timing with +4.8 ps of setup at SS on
the flow's timer and +4.564 ps at sign-off, against the 10 ps goal, on the path from ``req3_credit`` into the
request port's credit register. Release 1.4's dispatch had +14.2 ps there.

.. code-block:: text

    stage eco_before: worst setup slack 0.8 ps (slow), worst hold slack -0.1 ps (fast)
    eco: took out 2 hold buffers on paths short of setup
    [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 4 down, 5 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    stage final: worst setup slack 4.8 ps (slow), worst hold slack 5.8 ps (fast)

The path is the input port, its input buffer, six hold buffers and an AND2. The eco stage took out two hold
buffers, setup repair then swapped cells of the path to faster thresholds, and hold repair padded it again with
three whole buffers (two BUFx4, about 17 ps each at FF), which left +15.7 ps of hold at FF and +4.8 ps of setup at
SS. The trim stopped at the first buffer that the hold margin could not spare, and it ran only before the
repairs. Giving the hold repair the routed setup margin (r16-eco-1) changed nothing. The trim now skips such a
buffer and looks further up the path, and runs once more after the hold repairs (r16-eco-2):

.. list-table:: Dispatch, worst ``func`` slack (ps)
   :header-rows: 1

   * - Run
     - Setup at SS, flow's timer
     - Hold at FF, flow's timer
     - Setup at SS, sign-off
     - Hold at FF, sign-off
   * - r16-1
     - +4.8
     - +5.8
     - +4.564
     - +5.750
   * - r16-eco-2
     - +14.2
     - +5.8
     - +13.970
     - +5.750

The engine and the top have no path under the 15 ps setup margin, so the trim takes nothing out there.

Packet workload on release 1.6's RTL
------------------------------------

This section records the first layout; the second signs off the packet figures in the locked bench.

The locked tile bench has no packet monitor, so the sign-off configurations of release 1.6 have no packet goals.
Release 1.5's patched bench, run on release 1.6's RTL (packet-1.6), passes all 15 runs and gives the same figures
as release 1.5:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 46 s
    figures: bench_cycles=13209 bench_packet_block_interval_cycles=45.75 bench_packet_key_loads=0
      bench_packet_block_interval_cycles_12_sessions=72.5 bench_packet_key_loads_12_sessions=24
      bench_block_interval_cycles=9.979

The top's own scan chains
-------------------------

This section records the first layout; the second holds every chain to 500 flops.

The merge buffers add 1,144 flops to the top, which then has 5,594 scan flops on its 10 chains of its own, 559 or
560 a chain. The scan checks held every chain to 500 flops, and both failed on the first release 1.6 tile (run
signoff-make-10):

.. code-block:: text

    FAIL: chain 80 holds at most 500 flops (559)
    ...
    FAIL: chain 89 holds at most 500 flops (560)
    signoff: check-top failed
    signoff: scan-shift-top failed

The tile's 90 scan pins are fixed, so the top cannot take more chains. The specification now allows the top's own
chains 600 flops and states the longer scan load, 5.6 us at 100 MHz against 4.5 us before; the partitions' chains
stay at 500. ``scripts/check_scan.py`` takes the limit by level, and ``make scan-shift-top`` passes ``--limit
600``.

An ingress port register in the north region
---------------------------------------------

The bus check of the same run failed on one ingress bit:

.. code-block:: text

    FAIL: ingress: routed length within 279 um (plan 220 um), median 166.4, longest 503.5 um, 1 bits over,
          worst in_data[125]
    info: ingress: source-to-sink Manhattan length median 150.1, longest 413.1 um

Its port register, ``u_ingress_port.beat_data[125]``, stood at (209.6, 163.1), just above dispatch in the north
region, from the place stage on, and its output came back down to the strip through three buffers. The scan stitch
had chained it to ``g_far[2].u_station.engine_data[96]`` at (205.5, 230.0), and with dispatch between the strip and
that flop the placer lifted the register over dispatch. The other 145 port registers stayed in the strip. The merge
buffers' new flops had moved the stitch's stripe boundaries, so release 1.5's top had no such link. The ingress
port registers now have a fence in the bottom two rows under the ingress pins (x from 2.0 to 200.3 um), like the
egress port registers' fence, and the bus check passes on the top laid out again (top-33, run top-fence-1).

The release run signoff-make-11 on that commit gave SIGNOFF PASS at every level, and every own check passed but
one: the spare check of the top.

.. code-block:: text

    info: farthest logic cell u_ingress_port.beat_data[2]$_DFF_P_ at 356.99 um, 99th percentile 276.70 um
    FAIL: every logic cell within 350 um of a cluster with a free cell (7 farther)

The top's spares lie in the north region only, with a reach of 350 um that covers the strip (specification, "Spare
cells"). Without the fence the ingress buffer's entries pull the registers of the westmost pins east of their pins,
and the farthest logic cell was 289 um away (signoff-make-10). The fence from the first pin held them at their pins,
13 um from the die's west edge. The fence now starts at the ingress buffer fence's west end (x 86.1 um) and ends at
the last ingress pin (top-34, run top-fence-2).

The first release run
---------------------

Run signoff-make-12 is ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean clone of commit b7ad624 with an empty
HOME and ``build/`` linked to an empty folder under /var/cache, 8 threads. It took 99 minutes beside the release
runs, and its three layouts are byte for byte those of engine-45, dispatch-17 and top-34.

.. code-block:: text

    SIGNOFF PASS cipher_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS session_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS crypto_tile: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SCAN SHIFT PASS: 90 chains, longest 560 flops
    check_buses: passed
    check_spares: crypto_tile passed
    release_targets: PASS, 12 targets, 0 failed
    timer_correlation: PASS, 12 checks, 0 failed
    LATENCY PASS

Run release-7 is ``signoff run --release`` at each level on that build: SIGNOFF PASS at ``cipher_engine`` (30
checks), ``session_dispatch`` (30) and ``crypto_tile`` (31).

.. list-table:: Release 1.5 (signoff-make-9) against release 1.6 (signoff-make-12), sign-off figures
   :header-rows: 1

   * - Figure
     - Engine 1.5
     - Engine 1.6
     - Dispatch 1.5
     - Dispatch 1.6
     - Top 1.5
     - Top 1.6
   * - ``func`` setup at SS (ps)
     - +23.4
     - +45.2
     - +14.2
     - +14.0
     - +112.4
     - +67.3
   * - Hold at FF, both modes (ps)
     - +7.8
     - +3.4
     - +4.1
     - +5.8
     - +10.9
     - +9.2
   * - ``power_mw``
     - 42.29
     - 41.93
     - 40.78
     - 40.97
     - 213.9
     - 212.8
   * - Static drop, worst rail
     - 0.26%
     - 0.29%
     - 0.45%
     - 0.53%
     - 1.68%
     - 1.69%
   * - Synthesized cells
     - 23,733
     - 23,718
     - 20,106
     - 20,108
     - 7,790
     - 9,372

The top's setup fell from +92.9 ps on top-33 to +67.3 ps on top-34, on the path to ``scan_out[1]`` in ``func``; the
flat ``func`` setup is +33.6 ps on both, inside dispatch. The engine's hold of +3.4 ps is in ``shift`` at FF
(+4.2 ps in ``func``). The tile holds 148,525 placed cells and 4,977 hold-repair cells (release targets 149,500 and
5,550). ``make clock-latency`` on the same layouts gives 405.7 to 565.7 ps at SS (skew 160.0 ps) and 236.5 to
323.0 ps at FF (skew 86.5 ps), against 128.7 and 60.9 ps of skew in release 1.4. The earliest registers are the
top's own (405.7 ps at SS, against 448.5 ps for the tile's earliest in release 1.4); the skew has no limit and is
reported for integration.

CI's ``.ci/run`` with an empty HOME passed on a clean clone of commit 1f4c1cd in 1,090 s, beside the top's sign-off
of signoff-make-11, and on a clean clone of commit 9b617c7, alone, in 740 s.

Second layout of the top
------------------------

The locked tile bench
~~~~~~~~~~~~~~~~~~~~~

``tb/`` is the locked set again. It carries release 1.5's packet monitor (``tb/packet_monitor.sv`` and the bench
operation ``OP_PACKET``), the vector generator's residency cases in the ``pairs`` run and its packet workload in
the ``rekey`` run, with their vectors written from the model in the tree. Each level's design description lists
``tb/packet_monitor.sv`` just before ``tb/crypto_tile_tb.sv``, and the tile's sign-off configuration holds
``bench_packet_block_interval_cycles`` at 45.75 and ``bench_packet_block_interval_cycles_12_sessions`` at 72.5
again (commit e3e2741). On the RTL, ``signoff run --only design,bench`` passed all 12 runs of the bench with
45.75, 72.5 and a workload figure of 9.979; at every level of signoff-make-15 the bench check passes with the same
figures (see below), and the latency monitor passes with 7, 3 and 55 cycles.

Scan chains at 500 flops: the test before the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan check's limit is 500 at every level again, in ``scripts/check_scan.py`` and in ``make scan-shift-top``,
and ``check_scan.py`` traces each chain of the top through the partitions' chains. On the first layout's build
(run scan-500) both fail:

.. code-block:: text

    FAIL: chain 80 holds at most 500 flops (559)
    ...
    FAIL: chain 89 holds at most 500 flops (560)
    check_scan: crypto_tile FAILED, 10 findings
    scan_shift: chain 80 length 559 inversions 559 BROKEN is longer than 500 flops
    ...
    SCAN SHIFT FAIL: 10 broken or missing chains, 0 scan flops on no chain, 0 flops with a wrong scan enable or clock edge

The top holds 5,594 flops and has 10 chains of its own, and the tile's 90 scan pin pairs are fixed. The engines'
64 chains hold 370 or 371 flops and dispatch's 16 chains 451 or 452, so 20 of the top's flops on each engine chain
bring the engines' chains to 390 or 391 and leave 4,314 flops, 431 or 432 on each of the top's own chains.

Top flops at the end of each engine chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch stage first took the 20 flops for the end of each engine chain, walking out from the tile's scan
output (layout top-35, commit 5744b2a). Both scan checks passed at 500, and the dev sign-off signoff-make-13
gave SIGNOFF PASS at every level, but ``make check-budgets`` failed: as captures behind the engine's scan outputs,
the top's flops needed those outputs held 59.4 ps past the engine's mean clock arrival at SS (50.0 ps at FF),
against the 5 ps of the engine's constraints. The group alone was derived again from that top, to -70 ps, and
the engine laid out again on it (engine-46, commit 7e27067; run budget-70). The budgets then passed, but the hold
padding on the engine's 16 scan outputs and a changed tree took the engine from 708 to 969 hold buffers, and
``make release-targets`` failed:

.. code-block:: text

    FAIL  hold buffers in the tile 6,063 (at most 5,550); not in signoff/pending under target-hold-cells
    pass  placed cells in the tile, fill, taps and spares apart, 149,448 (at most 149,500)

The engine's ``func`` setup at SS also fell from +45.2 to +12.7 ps at sign-off, on ``scan_out[10]``, whose path
carried the padding.

Top flops at the start of each engine chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch stage now takes the 20 flops for the start of each engine chain, walking out from the tile's scan
input: tile ``scan_in`` pin, 20 top flops, engine ``scan_in`` pin (commit 727e3e6). The last of them launches
into the engine's scan input, whose hold the engine already pads against its committed input minimum, and the
engine's scan outputs drive the tile's as in the first layout. The engine's scan-output minimum is -5 ps again,
so the engine is engine-45 byte for byte, and only the top is laid out again (top-37, run heads-1):

.. code-block:: text

    ok:   chain 0: 390 flops (370 in partitions, 20 of the level's) from scan_in[0] to scan_out[0]
    ok:   chain 80: 431 flops from scan_in[80] to scan_out[80]
    SCAN SHIFT PASS: 90 chains, longest 452 flops
    budget check: PASS, every minimum met in func, shift at slow, fast
    pass  hold buffers in the tile 5,120 (at most 5,550)
    pass  placed cells in the tile, fill, taps and spares apart, 148,517 (at most 149,500)

The rewired engine scan inputs carry a top flop's output in functional mode, so the tile's sign-off comparisons
failed on them alone in the first release run of this layout (signoff-make-14):

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 96 s
            fail macros: 64 of 1056 macro inputs differ from the synthesised netlist: u_engine_3/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed, 214 s
            fail macros: 64 of 1056 macro inputs differ from the RTL: u_engine_3/scan_in[0], ...

Each engine's own comparison proves its function with ``scan_en`` at 0 equal to its RTL for every value of its
scan inputs, so the tile's configuration now holds ``u_engine_*/scan_in*`` at 0 beside ``scan_en`` (commit
2dd7926), and both checks compare the other 992 partition inputs and every compared output as before. ``make
equiv-top`` failed in the same way (eqcheck NOT-EQUIVALENT on top-37, where top-34 is equivalent) and passes with
the engines' scan inputs tied to 0 in both netlists.

The release run
~~~~~~~~~~~~~~~

Run signoff-make-15 is ``make -j2 signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 2dd7926 with an
empty HOME and ``build/`` linked to an empty folder under /var/cache, 8 threads. It took 53 minutes, and its
layouts are byte for byte those of engine-45, dispatch-17 and top-37.

.. code-block:: text

    SIGNOFF PASS cipher_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS session_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS crypto_tile: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: bench_packet_block_interval_cycles=45.75 bench_packet_key_loads=0
      bench_packet_block_interval_cycles_12_sessions=72.5 bench_packet_key_loads_12_sessions=24
      bench_block_interval_cycles=9.979 (each level)
    check_scan: crypto_tile passed
    SCAN SHIFT PASS: 90 chains, longest 452 flops
    budget check: PASS, every minimum met in func, shift at slow, fast
    check_buses: passed
    check_spares: crypto_tile passed
    release_targets: PASS, 12 targets, 0 failed
    timer_correlation: PASS, 12 checks, 0 failed
    LATENCY PASS

Run release-8 is ``signoff run --release`` at each level on that build: SIGNOFF PASS at ``cipher_engine`` (30
checks), ``session_dispatch`` (30) and ``crypto_tile`` (31).

.. list-table:: First layout (signoff-make-12) against the second (signoff-make-15), the top's sign-off figures
   :header-rows: 1

   * - Figure
     - Top-34
     - Top-37
   * - ``func`` setup at SS (ps)
     - +67.3
     - +99.8
   * - Hold at FF, both modes (ps)
     - +9.2
     - +7.0
   * - ``power_mw``
     - 212.8
     - 212.6
   * - Static drop, worst rail
     - 1.69%
     - 1.69%
   * - Hold buffers in the tile; placed cells
     - 4,977; 148,525
     - 5,120; 148,517
   * - Clock skew at SS and FF (``make clock-latency``)
     - 160.0 and 86.5 ps
     - 157.0 and 72.9 ps

The engines and dispatch keep their figures of signoff-make-12. The flat ``func`` timing stays +33.6 ps of setup
at SS, inside dispatch, and +5.1 ps of hold at FF; ``shift`` has +1,470.9 ps of setup at SS. ``make
clock-latency`` gives 405.3 to 562.4 ps at SS and 248.4 to 321.3 ps at FF; the top's own registers have a mean of
461.0 ps at SS and 280.5 ps at FF, against 512.9 to 542.4 ps and 292.0 to 303.5 ps for the engines.

CI's ``.ci/run`` with an empty HOME passed on a clean clone of commit 002bf7d in 1,014 s, alone on the machine; the
bench now runs the ``pairs`` and ``rekey`` runs in its lock, design and bench checks at every level.
