Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries and the test or run that covers it. Rows 14 to 18
come from a second review of the same plan, rows 19 to 23 from a review of
the later architecture changes, and rows 24 to 33 from a review of the
floorplan for the 3:2 outline, given only the requirements and the
specification's floorplan, bus plan and budget sections. Rows 34 to 42 come
from a review of release 1.1's 32-bit counter, given only the requirements,
the specification, the interface document and the protocol document. Rows 43
to 48 come from a review of release 1.2's port budgets, given the
requirements, the specification's port budget sections, the budget runs and
the flat timing reports of release 1.1 and of those runs. Row 49 comes from
the same derivation run again on the release run's top. Rows 50 to 52 come
from release 1.3, the 900 MHz grade: its baseline layout at 1.111 ns and the
trial layouts of the fixes that followed. Rows 53 to 59 come from a review of
release 1.4's plan for spare cells and metal-only changes, given the
requirements, the specification's "Spare cells" section, the layout flow and
the first trial layout with spares. Rows 68 and 69 are two faults found in
release 1.5's RTL, and rows 70 to 72 come from a review of release 1.6's
change, given the requirements, the RTL change and the specification. A test
named here is a bench run (``+test=NAME``) of the top-level testbench unless
the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Back-to-back CTR blocks of one session both read counter c, because
       the second lookup takes the single context port in the cycle that the
       first update needs. CBC and CFB decryption get the stale value alike.
     - serious
     - Lookups at most every other cycle, writes between them, and a
       forwarding register of the last two updates compared with every
       lookup.
     - ``+test=forwarding``; pipeline model in the protocol document
   * - 2
     - Two CBC-encryption blocks of one session behind a busy queue: the
       in-flight bit is still clear while the first waits, so the second is
       issued with the old IV. A set-aside block also let its slot be
       evicted.
     - serious
     - In-flight bit set when a chained block is accepted. Set-aside blocks
       count as outstanding for eviction.
     - ``+test=chained``; message model
   * - 3
     - A new CTR session sends T1 and T2 back to back to an idle engine. T2
       reads the slot while T1's key is still being expanded, so it uses the
       old keys and leaves before T1.
     - serious
     - A ready bit per slot, cleared by the block's ``key_follows`` and set
       by the key program's end. A block starts only on a ready slot, in
       queue order.
     - ``+test=newsession``
   * - 4
     - Triple DES given slot 7 of a full engine: 48 words from word 224 wrap
       onto slot 0, whose queued blocks then run on wrong keys.
     - serious
     - Two-slot keys take an aligned pair only when both slots qualify.
       Evicting either clears both.
     - ``+test=pairs``; message model with a two-slot session
   * - 5
     - A rekey of session 7 while blocks B1 to B4 are queued: they run with
       the new counter and old key, or B5 leaves first. Microcode and pattern
       macros are read by running blocks.
     - serious
     - A context write waits until its session has nothing in the pipeline,
       queued, set aside or in flight. Microcode and pattern loads wait until
       every engine is idle.
     - ``+test=rekey`` and ``+test=config``
   * - 6
     - Reset from a random state with no traffic: a gated valid flag gets no
       edge and stays unknown, so ``egr_valid`` is unknown after reset.
     - serious
     - The ``clock_gate`` wrapper opens its gate while the level's reset is
       asserted.
     - four-state simulation after reset; ``+test=reset``
   * - 7
     - Case analysis ``scan_en`` = 1 in ``shift`` breaks the rule that no
       scan enable keeps one value in every mode, and the ICGs then pass no
       edge, so gated registers go untimed in shift.
     - serious
     - Case analysis ``scan_en`` = 0 in ``func`` only. ``scan_en`` is a
       timed input in ``shift``.
     - ``signoff run --early`` at every level
   * - 8
     - 32 sessions with one key load each: 80 S-box cycles a key lift the
       average to 40.08 cycles a block, 10.02 for the tile.
     - serious
     - Workload of 32 AES-128 sessions, eight resident per engine, measured
       in a window that starts once every key is resident. No S-box cycle is
       lost at a block's start or end.
     - ``+test=workload``, figure ``bench_block_interval_cycles``
   * - 9
     - With the S-box and MixColumns as separate dependent operations a round
       takes 7 to 11 cycles, so a lone chained block takes 70 to 106 cycles.
     - serious
     - XOR and S-box chained into a 32-bit MixColumns, one diagonal a cycle,
       a 5-cycle round.
     - latency monitor (``make latency``), engine cycles of a lone block
   * - 10
     - The engine region leaves 5,054 um2 for 3,300 um2 of cells, over 80%
       with pin channels and SRAM hold buffers.
     - serious
     - Engine 150 x 122 um. Utilization defined over the area left after
       macros, halos and pin channels.
     - first synthesis area and the placed-utilization check
   * - 11
     - The dispatch region leaves 3,670 um2 for 2,940 um2 of cells (80%).
     - serious
     - Dispatch 82 x 150 um, top 406 x 270 um.
     - first synthesis area and the placed-utilization check
   * - 12
     - Point-fed bumps: the macros alone take 1.5% of the top's 2% IR share.
     - serious
     - M9 straps fed across pad-sized areas. The integration notes derive the
       drop from the bump pitch and the power density.
     - ``signoff`` ir at each level with the stated sources
   * - 13
     - ``done`` on M6 cannot meet dispatch's north-edge pins, and M5 over
       dispatch belongs to dispatch.
     - minor
     - Vertical layers at north and south pins, horizontal at east and west
       pins, M7 only over dispatch.
     - bus-plan route check after routing
   * - 14
     - Slot 3 of an idle engine holds session A's ready keys. A is evicted and
       slot 3 given to B. B's block beat arrives before its key beats and
       finds the slot ready, so it runs with A's keys.
     - serious
     - The block beat carries ``key_follows``, which clears the ready bit of
       its slot (both of a pair) on arrival, before any start check.
     - ``+test=newsession``
   * - 15
     - The stop withholds egress credits until eight chained results wait,
       then releases them. Eight updates reach dispatch in eight cycles, the
       context port writes four, and the forwarding register holds two, so
       two chaining values are lost.
     - serious
     - ``done_credit`` added. The merge sends a result only with a done
       credit, the done queue holds the updates, and a session's in-flight
       bit clears only after its write.
     - ``+test=burst``; pipeline model
   * - 16
     - Session 5 (CBC encryption) has block 1 in an engine and block 2 set
       aside when a microcode load arrives. Block 1's result clears the
       in-flight bit and the load's condition is met while block 2 is still
       set aside, so block 2 runs on new microcode.
     - serious
     - A load waits until no block is in the lookup pipeline, queued, set
       aside or in flight. The rule is in the message model.
     - ``+test=rekey``; message model
   * - 17
     - Only the tile is reset while the stop holds 8 ingress credits. After
       reset the tile returns 8 more, so the stop can overflow the buffer,
       and the egress count restarts at zero with no credit to come.
     - serious
     - The specification requires ``rst_n`` and the stop's port reset to be
       asserted together, and the tile returns its first credit at the time
       that the specification's "Reset" gives. A tile-only reset is not
       supported.
     - ``+test=reset``
   * - 18
     - Triple-DES CBC data could be packed two blocks to a beat or one, in
       either half, with different results.
     - serious
     - One 64-bit block per beat in bits [63:0], with [127:64] zero. Results,
       chaining values and the 64-bit counter use the same bits.
     - ``+test=modes_tdes``; reference model
   * - 19
     - A MODE word with the reserved cipher value 6 starts a block at the
       empty jump-table word 12, which runs into the AES-128 key expansion as
       a block thread. Its round-key writes take the shared store port from
       the other thread's reads, so AES blocks of another session and slot
       come back wrong.
     - serious
     - The engine takes round-key writes from the key thread only. The
       assembler fills every unused jump-table word with a jump (gap 3) to
       one DONE word, and ``ucode/build.py`` fails on a jump-table word that
       runs on. A block of cipher value 6 or 7 gives one beat with undefined
       data and changes no other session.
     - engine run ``tests/engine/run_reserved.py``;
       ``python3 ucode/build.py --check``
   * - 20
     - A triple-DES session switched to a 128-bit cipher by a MODE write
       alone. The RTL and the reference model leave different values in bits
       [127:64] of the chaining value, so the next block differs.
     - minor
     - The specification gives bits [127:64] of the chaining value after a
       triple-DES block for each mode, as the RTL leaves them, and the
       reference model follows it.
     - ``+test=modes_tdes`` (every triple-DES session switched to AES-128
       and back by MODE writes alone); ``python3 -m pytest
       tests/test_model.py`` (the model against the specification's table)
   * - 21
     - The instruction-set model still assumed ``LRF_DEPTH`` 16, so the
       assembler and the simulator accepted entries 4 to 7, which the engine
       at ``LRF_DEPTH`` 8 maps onto entries 0 to 3.
     - minor
     - The model uses ``LRF_DEPTH`` 8, so an entry of 4 or more is rejected.
       The images rebuild unchanged.
     - ``python3 -m pytest tests`` (entry 4 rejected, depth equal to the
       engine's)
   * - 22
     - The engine's own runs used ``LRF_DEPTH`` 16 and refused 8, so the
       shipped depth was simulated only in the top-level bench.
     - minor
     - The engine runs and the register-file testbench default to
       ``LRF_DEPTH`` 8 and accept even depths from 8 to 32.
     - ``make test-engine``
   * - 23
     - A microcode or pattern load that moves a key layout leaves the keys
       that the old key program expanded resident, and later blocks of those
       sessions run the new block program on them.
     - serious
     - A load clears the residency of every key slot, so every later block
       carries ``key_follows`` and its key is expanded by the new program.
     - dispatch case ``config_reloads_keys``
   * - 24
     - The partitions' scan pins stand in the south pin row between the
       stream pins, which the requirements order from ingress bit 0 at the
       west corner to egress bit 0 at the east corner.
     - medium
     - None in the layout. The stream pins keep their order among
       themselves, and the scan pins are not stream pins. The pin order is
       written to ``south_pin_order.txt`` by the pin stage.
     - ``make check-top`` (pin sides and order)
   * - 25
     - Read as halfway between dispatch's north edge and the request pins
       (y = 207 to 215 um), the far-pair station regions overlap the merge's
       region (y = 192.2 to 218.7 um).
     - medium
     - The plan now gives the station regions' height, 230.0 to 235.2 um,
       where they split each far request into two equal hops, clear of the
       merge.
     - layout top-23 (stitch log); ``make check-buses``
   * - 26
     - No minimum port budget is stated, so a 12 um near-pair request hop
       with no logic relies on skew between two separately built trees.
     - medium
     - The port budgets now state the minimum delays from the mean clock
       arrival, derived from the top's earliest arrival at FF with margins
       for the clock balance, derates and a later top layout. The near-pair
       request hop gets 0 ps, so each engine meets hold at its request
       ports on its own, and the top's tree brings the partitions' registers
       to the top's own.
     - sign-off hold at FF at every level, flat timing at FF, and
       ``scripts/port_budgets.py`` (run budget-derive)
   * - 27
     - The engine drawing gives no macro sizes, and a consistent reading of
       the areas makes the microcode store narrower than the round-key store.
     - low
     - The engine floorplan now states each macro's size.
     - none needed beyond the text
   * - 28
     - The top's width is rounded down to 439.992 um, below the
       440.016 um sum, and the origins of the far engines and dispatch were
       taken to lie off the routing tracks.
     - low
     - None. The east engines are placed at the rounded die's edge, which
       leaves the east channel 11.976 um wide, and partitions are moved onto
       the top's tracks by the floorplan stage (u_engine_2 at 156.816 um,
       dispatch at 167.088 um).
     - layout top-23 (floorplan log); sign-off routing and DRC of the top
   * - 29
     - The engine core width of 152.93 um does not follow from rounding the
       needed width of 152.50 um up to whole sites.
     - low
     - The text now says that the width is rounded up to a multiple of eight
       sites (0.432 um), as the floorplan stage does.
     - ``make engine-floorplan`` (``floorplan.json``)
   * - 30
     - The egress length of 465 um is short of the 473 um from the merge's
       far corner to the east corner pin.
     - low
     - None. The bus ends at the egress port register, whose region ends at
       438.0 um and 6.2 um above the die edge, which gives 465 um.
     - ``make check-buses``
   * - 31
     - The microcode store's pins, read from a narrow store, face the lanes
       rather than the sequencer.
     - low
     - None. The store is 16.72 um wide with its pins on its west side,
       which faces the logic region where the sequencer is placed.
     - layout engine-37 and its sign-off in signoff-make-4
   * - 32
     - All far-request bits following the worked route would run up the
       12 um channel on M7 alone.
     - low
     - None. The router spreads the bus over the north region. Its routed
       lengths and layers are checked.
     - ``make check-buses``
   * - 33
     - The latency table does not give the near pair's ingress count, and
       the ingress buffer is named both in the strip and at dispatch's input.
     - low
     - None in the design. The near pair takes 6 cycles and the far pair 7.
       The top's ingress buffer in the strip is bypassed when it is empty,
       so it adds no cycle.
     - ``make latency``
   * - 34
     - A reset in mid traffic, with blocks of a CTR session in the engine and
       an update in the write buffer, leaves the context store holding one of
       two counters, and a ``MODE`` or ``CHAIN`` write that was waiting is
       lost after its credit was returned. The specification said nothing of
       the session's state, and the interface promised an egress beat for
       every ``DATA`` beat.
     - serious
     - The reset section now says that such a session's chaining value,
       counter and mode word are undefined and must be written again, and
       the egress rule holds between resets.
     - ``+test=reset``, section "Reset in mid-traffic", which writes each
       session's context again after a reset
   * - 35
     - The specification and the protocol document disagreed on where a
       block without an eligible slot waits, so it was unclear whether a CTR
       block that is looked up again steps its counter twice.
     - medium
     - The protocol document now says that the RTL keeps the input-stage
       rule and that an update enters the forwarding register only in the
       cycle that accepts its block.
     - dispatch case ``slot_wait_with_set_aside``; ``+test=pairs``
   * - 36
     - Reserved mode-word bits and values, and bits [127:32] of a ``MODE``
       beat, had no stated outcome, and the claim that release 1.0 senders
       are unaffected rested on what they write.
     - medium
     - The interface now says that the tile ignores reserved bits and the
       upper bits of a ``MODE`` beat, that mode values 5 to 7 run as ECB, and
       that software must not set ``ctr32`` on a release 1.0 tile.
     - dispatch case ``ctr32_mode_change`` and ``+test=forwarding``, which
       set bit [9] in ECB, CBC, CFB and OFB
   * - 37
     - No test crossed the 2^32 wrap, set bit [9] outside CTR or wrote a
       ``MODE`` word between blocks, and the models' data abstraction did
       not mention the new counter.
     - medium
     - Tests of the change as patches under ``eco/ctr32``. The protocol
       document says why the version numbers stand for the 32-bit counter.
     - dispatch cases ``ctr32_wrap``, ``ctr32_forward_wrap`` and
       ``ctr32_mode_change``; ``+test=forwarding``; the model tests
   * - 38
     - A triple-DES session with ``ctr32`` = 0 switched to AES by a ``MODE``
       write: the 1.1 table kept bits [127:64], while the interface's "steps
       the whole counter block" and the CTR row's "chain + 1" carried into
       them.
     - low
     - The interface, the CTR row and the triple-DES text now give one rule:
       release 1.0's step with ``ctr32`` = 0, bits [31:0] alone with it.
     - ``+test=modes_tdes`` (triple-DES sessions switched to AES-128 by
       ``MODE`` writes, ``ctr32`` = 0); ``+test=forwarding``, section of a
       triple-DES session with ``ctr32`` switched to AES-128
   * - 39
     - The bit and byte order of a 64-bit triple-DES block and of the DES
       keys was not given, so the 32-bit counter's place in a DES block was
       open.
     - low
     - The interface now gives bit 1 of FIPS 46-3 as bit [63] and the parity
       bits as bit 0 of each byte, as the reference model reads them.
     - ``+test=modes_tdes``; the model tests with the FIPS 46 known answer
   * - 40
     - The reserved bits of ``egr_sb`` and the handling of those of
       ``ing_sb`` were not given.
     - low
     - The interface now gives the egress reserved bits as 0 and says that
       the tile ignores the ingress ones.
     - sign-off's constant-output list of the top, which holds
       ``egr_sb[15:13]`` at 0
   * - 41
     - Every ``CHAIN`` write clears the session's residency, so with a new
       counter block for each packet, as IPsec and GCM use, each packet's
       first block reloads its key.
     - low
     - None in the design until release 1.5, because the residency rule
       belongs to release 1.0's dispatch, which the ECO leaves as it is.
       Release 1.5 changes the rule in metal only: a ``CHAIN`` write keeps
       the residency (rows 61 to 67).
     - integration notes, "Release 1.1" and "Release 1.5"; the packet
       workload of release 1.5's tile bench
   * - 42
     - Software cannot tell release 1.0 from 1.1 at the ports, so a driver
       that sets ``ctr32`` on a 1.0 tile gets a carry into bit [32] with no
       sign.
     - low
     - None in the design. The interface and the integration notes say that
       the bit must not be set on a release 1.0 tile and that the tile has
       no register that tells its release.
     - integration notes, "Release 1.1"
   * - 43
     - The engine's ``rst_n`` minimum of 70 ps is not given by every layout
       of the top. Budget-4's top brought it to ``u_engine_0/rst_n`` 4.7 ps
       sooner, and over the five layouts built so far the derivation gives
       52.4 ps. The reset nets are buffer trees that each layout builds
       anew, and the least route fell from 142.0 to 64.3 ps (dispatch's from
       252.9 to 61.4 ps), far beyond the fifth that the later-layout term
       allows. The views carry the hold arc at ``rst_n``, so the top's
       sign-off still checks the engine's own requirement.
     - medium
     - The specification now gives the five layouts' figure and says that the
       minimum is not a guarantee. Set the ``rst_n`` minimum to 0 ps in both
       partitions and both modes (``set_input_delay -min 0`` in
       ``constraints/cipher_engine.{func,shift}.sdc`` and
       ``constraints/session_dispatch.{func,shift}.sdc``, and the ``rst_n``
       rows of both sign-off configurations at 0.0 or removed), since the
       budget saves only a few hold buffers in front of one register. Both
       changes are made.
     - the top's sign-off on the views, hold at FF at the partition pins
       (67.8 ps in run budget-4), and flat timing at FF (``make
       flat-timing``, 67.8 ps)
   * - 44
     - Nothing but flat timing checks the partitions' ``scan_en`` minimums
       (90 and 245 ps in the shift mode). The views are written from the
       functional constraints, which hold ``scan_en`` at 0, so they have no
       arc there, and the top's sign-off and hold repair on the views never
       see those pins. The interface table gave a view figure for
       ``scan_en`` that was that of ``scan_in``. Dispatch's least sum over
       the five layouts is 236.1 ps (budget-3), under its 245 ps minimum.
     - medium
     - The specification now says that only flat timing in the shift mode
       checks ``scan_en`` at the partition pins. Set dispatch's ``scan_en``
       minimum to 235 ps (``constraints/session_dispatch.{func,shift}.sdc``
       and the ``scan_en`` rows of ``signoff/session_dispatch.toml`` at
       0.235), and let flat timing fail on a miss (row 45). Both are made.
     - flat timing in the shift mode at FF (``make flat-timing``), 192.1 ps
       at the engines' ``scan_en`` and 435.0 ps at dispatch's in run
       budget-4, which fails on a miss since row 45's fix
   * - 45
     - ``make flat-timing`` passes with failing endpoints.
       ``scripts/flat_timing.py`` prints the flat and views violation counts
       and exits 0 whenever the summaries can be read, and the release
       targets check only flat setup at SS in the functional mode. A flat
       hold miss at a partition pin, the only check of ``scan_en`` there
       and of the 4 ps by which flat hold is worse than the views' (4.1
       against 8.2 ps at FF in budget-4), would not fail ``make signoff``.
     - serious
     - ``scripts/flat_timing.py`` now fails when any flat or views summary
       has ``setup_violations`` or ``hold_violations`` above 0, naming the
       mode, corner and analysis.
     - ``make flat-timing`` under ``make signoff``; seen to fail on a copy of
       release 1.1's summaries with three hold misses written into the flat
       ``func`` summary at FF (``FAIL: func at fast, flat: 3 endpoints miss
       hold``, exit 1)
   * - 46
     - Hold at SS binds dispatch's ``done``, which the derivation at FF does
       not see. At SS dispatch's registers are clocked about 70 ps after the
       merge's, and the sums of budget-1 and budget-2 at SS are 6.1 and
       5.4 ps against the 10 ps minimum. The top's delivery before the
       later-layout allowance (12.1 and 11.6 ps) still met it.
     - low
     - The specification now gives the SS figures. Derive at both corners
       (``scripts/port_budgets.py`` run with ``--corner fast`` and
       ``--corner slow``, taking the least), which sets dispatch's ``done``
       minimum to 5 ps (``constraints/session_dispatch.{func,shift}.sdc``,
       ``done_valid done_data[*] done_ctrl[*]``, and the ``done_*`` rows of
       ``signoff/session_dispatch.toml`` at 0.005), which is made. Every
       other group is unchanged.
     - dispatch's sign-off hold at SS (15.9 ps at ``done_valid`` in run
       budget-4) and the top's on the slow views. The constraints carry the
       5 ps minimum in both modes, and ``make check-budgets`` holds the top
       to it at SS and FF (12.9 and 12.5 ps in signoff-make-6)
   * - 47
     - The launch clock term's -20 ps was given as the balance that the top's
       tree holds, but no check holds it (the top's skew counts only its own
       registers), and budget-2 launched ``req3_credit`` and ``done_data``
       bits 22.8 and 22.7 ps before dispatch's mean arrival, budget-3
       20.9 ps.
     - low
     - None in the constraints, because the sum takes the measured figure
       where it is earlier and the views carry the arcs of both groups. The
       specification now calls -20 ps the balance that the tree aims for.
     - the top's sign-off on the views, hold at FF at the partition pins
       (``done`` 34.4 ps, request credits 36.0 ps in run budget-4)
   * - 48
     - The output minimums of 0 ps were justified by release 1.1's capture
       requirement (20 to 26 ps after the mean). Budget-4's top needs
       ``in_credit`` held until 37.7 ps after dispatch's mean arrival.
       Dispatch's request credit minimum rests on the engine's
       ``req_credit`` clock-to-output (29.8 to 30.1 ps at FF over five
       layouts), which the engine's output minimum of 0 ps does not promise.
     - low
     - None in the constraints, because each view's output arc carries the
       partition's own clock-to-output and the top repairs at its capture
       registers. The specification now gives both runs' figures.
     - the top's sign-off on the views, hold at FF (``in_credit`` 42.1 ps,
       request credits 36.0 ps in run budget-4)
   * - 49
     - The top of the release run signoff-make-6 brings the engine's
       ``rsp_credit`` at 22.1 ps against its 25 ps minimum, dispatch's
       ingress at 24.4 ps against 25 ps and dispatch's ``scan_en`` at
       166.4 ps against 235 ps, counted as the derivation counts them. The
       minimums came from earlier layouts of the top, and this one differs.
     - low
     - None in the constraints: the partitions' own paths keep more than the
       minimums ask, the views carry the hold requirement at ``rsp_credit``
       and the ingress pins, and flat timing in the shift mode checks
       ``scan_en``. The specification gives the figures and says that a
       derived minimum is an aim for the next layout of the top.
     - the top's sign-off on the views, hold at FF at the pins (24.4 and
       45.4 ps), and flat timing at FF (24.4, 41.2 and 263.8 ps), run
       signoff-make-6. ``make check-budgets`` under ``make signoff`` fails
       on all three (run check-budgets-1)
   * - 50
     - The baseline top at 1.111 ns, laid out with release 1.2's minimums,
       brings dispatch's ingress at 24.7 ps against its 25 ps minimum, its
       request credits at 3.2 ps against 5 ps and its ``scan_en`` at
       212.5 ps against 235 ps, at FF. It brings the scan inputs 33 ps (FF)
       to 75 ps (SS) before the partitions' mean clock arrival, under their
       0 ps minimum, and needs every partition output held 9 to 49 ps past
       it, which a 0 ps output minimum does not promise.
     - medium
     - The minimums are derived again at 1.111 ns, in both modes at FF and
       SS, with no floor at 0 ps. Dispatch's ingress goes to 20 ps, its
       request credits to 0 ps and its ``scan_en`` to 210 ps. The outputs get
       negative minimums (the engine's ``req_credit`` -40 ps and response
       -50 ps, dispatch's ``in_credit`` -35 ps, requests -40 ps and
       ``done_credit`` -15 ps), and the scan inputs -80 ps in the engine and
       -75 ps in dispatch. The next top (run grade-budget-3) brought less at
       three groups, so the engine's ``rsp_credit`` went to 20 ps and the
       scan inputs to -85 and -90 ps, and the top after it (grade-budget-4)
       brought less at four others. Each minimum is now the least figure
       over the three tops, less the group's spread between them and at
       least 10 ps. ``make check-budgets`` judges every group, and runs
       under ``make signoff``. All are made.
     - ``make check-budgets``, which fails on this top with release 1.2's
       minimums (run grade-base-1)
   * - 51
     - With the negative scan-in minimum in ``func`` too, the partitions pad
       the scan-in paths for hold, and their functional setup fails (-131 ps
       at global route in a trial layout).
     - serious
     - The scan inputs are held low in ``func`` by case analysis at every
       level, because they reach only scan data pins that ``scan_en``
       deselects there, and keep their negative minimum in ``shift`` only.
       The sign-off configurations drop the scan inputs' ``func`` entries.
     - flat timing in the shift mode (``make flat-timing``) and ``make
       check-budgets``
   * - 52
     - With the scan inputs held in ``func``, the flow's shift hold repair
       and its port buffering keep them held, so the scan-in paths get no
       hold repair (flat shift hold -71.9 ps at FF on 90 endpoints in a
       trial).
     - serious
     - The flow frees the scan inputs together with ``scan_en`` for its port
       buffering and its shift hold repair, and holds them again after
       (``flow/place.tcl``, ``flow/common.tcl``).
     - ``make flat-timing``, which fails on a hold miss in either mode
   * - 53
     - A spare flip-flop must be a scan flop on a chain under full scan and a
       sink of the clock tree. Kept from repair, it stops the tree builder.
       Left free, the flow's repair resizes or removes it, and a fix that
       uses it must move it to another chain position and clock leaf in
       metal.
     - serious
     - The clusters hold no flip-flop. A fix that needs a register takes a
       base-layer change (specification, "Spare cells").
     - ``make check-spares`` against the committed cluster list, and the scan
       checks of ``make check-LEVEL`` and ``make scan-shift-LEVEL``, which
       pass with the spares at every level
   * - 54
     - The clean-up of unloaded drivers at scan stitching removes every
       buffer, inverter or tie cell that drives a net without loads,
       whether it is kept from repair or not. A spare buffer or inverter
       with an output net, and then its tie cell, would be deleted.
     - serious
     - The spares are added at placement, after the stitching, their outputs
       have no net, and the clean-up skips the ``spare_`` prefix.
     - ``make check-spares``, which fails on an incomplete cluster (seen on a
       doctored layout, test plan)
   * - 55
     - The top's south strip is full once the clock tree is built (port
       registers, the ingress and egress fences, port buffers and the
       partitions' clock branches) and carries the stream buses. Clusters
       there push those cells out of their fences.
     - medium
     - The top's clusters stand in the north region above dispatch, outside
       the fences. The south strip's logic is served from there, up to the
       top's reach of 300 um, whose cost the specification states.
     - the floorplan check of ``make check-top``, which holds the top's
       spares to the north region, and ``make check-spares``
   * - 56
     - CI places only the engine, so a floorplan check of the spares' regions
       in ``make check-dispatch`` or ``make check-top`` never runs in CI.
     - low
     - CI checks the engine's spares in ``make check-engine``. Dispatch's and
       the top's are checked under ``make signoff``, and the test plan says
       so.
     - ``make check-engine`` in CI; ``make signoff``
   * - 57
     - A spare check that judges every spare fails in the metal-only release
       that uses them, because a used spare has a load and has left its
       tie net.
     - medium
     - Used spares are listed in ``signoff/spares_used.txt``. The check
       leaves their masters and places to sign-off's frozen base layers,
       and a cluster that holds one no longer counts as free.
     - ``make check-spares``'s script on the metal-only rehearsals, with
       the used buffers listed in ``eco/metal_rehearsal.used``, passing, and
       with the empty release list, failing (runs metal-rehearsal-1 and
       metal-rehearsal-2)
   * - 58
     - The repository's change path does not keep the base layers. The
       functional ECO creates cells and refills, the ECO stage removes fill
       and places again, and new partition views make ``make`` rebuild the
       top from synthesis.
     - serious
     - A metal-only stage (``make metal-eco``) reconnects spares on the
       routed database, takes up and reroutes only the touched nets, and
       keeps every cell and fill in place. The routed top is timed again on
       the changed views without a rebuild.
     - sign-off of dispatch and of the top, timed on dispatch's changed
       views with a metal-only change of its own, both with frozen base
       layers, pins and outline (run metal-rehearsal-2 on the released
       layouts; run metal-rehearsal-1 on the trial layout froze the
       unchanged top's netlist, since sign-off refuses an unchanged layout
       as its own start)
   * - 59
     - The committed minimums rest on three tops of release 1.3, less each
       group's spread. A respun top with spares can bring a group lower,
       and ``make check-budgets`` would then fail in the recorded run.
     - medium
     - The minimums are derived again over the three tops and the trial
       tops of release 1.4 before the recorded run.
     - ``make check-budgets``, which failed on the top of spare-trial-3
       and passed on spare-trial-4 and the release run signoff-make-8
   * - 60
     - The routed database keeps the bus plan's layer requests, and each
       call of the detailed router routes anew the bus nets that still miss
       them. A metal-only change at the released top rewired 22 untouched
       nets that way, 20 of them 75 um away at an engine's pins, and an
       edit list that changes nothing rewired the same 22.
     - medium
     - The metal stage drops the layer requests on every net that the
       change does not touch (``tools/metal_route.tcl``). The router then
       rewired the change's three nets and one neighbour that made way.
     - sign-off's ``frozen`` figure ``nets_rerouted`` and the goal of at
       most 4 in the top's rehearsal configuration (run metal-rehearsal-2)
   * - 61
     - The free-pair-first rule is not a spare-sized fix. Four engines need
       about 44 gates by the RTL, and the release's clusters near the pair
       search are few; a used cluster also leaves the free set of the spare
       check.
     - serious
     - The ``CHAIN`` rule alone is required. The free-pair rule was counted
       on release 1.4's routed netlist before any edit list was written:
       about 120 spare gates (synthesis shares the first gates of the pair
       search with the one-slot search, so 55 cells need copies), against 8
       clusters within the reach that hold 72 gates of two and three
       inputs. It waits for a base-layer release, and the specification
       says so.
     - ``make free-pair-count`` on the release build (release 1.5 record,
       "Free pair first on the routed dispatch")
   * - 62
     - The protocol models cannot see the new rule. Every configuration has
       one pair of slots per engine and one context write per run, and
       ``MODE`` writes are not modelled, so the models pass whatever
       residency rule the RTL carries.
     - medium
     - The residency rule is a constant of both models (``CHAIN_CLEARS``,
       ``KEY_CLEARS``, ``MODE_CLEARS``). A four-slot configuration of the
       message model adds an idle one-slot session, a two-slot session and
       two context writes of different kinds, with covers for a two-slot
       key beside a free and a half-free pair, a key write followed by a
       ``CHAIN`` write, a block that hits its slot after a ``CHAIN`` write
       and a ``MODE`` write that changes the key size.
     - ``make model`` (the four-slot configuration under both rules, every
       cover reached) and ``make model-findings`` (a key or ``MODE`` write
       that keeps residency breaks the keys or slot ownership property;
       release 1.4's rule misses the 1.5 cover)
   * - 63
     - At equal load every new session goes to engine 0, so past 8
       sessions that take turns each packet evicts an idle key of engine 0
       while the other engines hold free slots.
     - medium
     - Unchanged in release 1.5, because the load comparators are too large
       for spares. The specification states the limit, and the packet
       workload measures both sides of it.
     - the packet workload of the tile bench and the sign-off goals
       ``bench_packet_block_interval_cycles`` at 8 sessions and
       ``bench_packet_block_interval_cycles_12_sessions`` at 12 (at commit
       c322202 a patched bench; in ``tb/`` from release 1.6's second
       layout of the top)
   * - 64
     - Sign-off's DRC check draws a fifth of dispatch's windows, so the
       change can go unchecked.
     - medium
     - ``scripts/drc_windows.py`` lists the windows that hold the changed
       nets (nine for release 1.5) and the runs that drew each. Seeds 2 and
       4 with the default draw cover all nine, and ``make residency-drc``
       runs them and fails if one is left undrawn.
     - ``make residency-drc`` in ``make signoff`` at commit c322202; it
       failed on the default draw alone (3 of 9 undrawn)
   * - 65
     - The spare check never sees the changed layout, so a slip such as a
       load tied to a cluster's tie net passes the metal stage.
     - medium
     - The specification states what the check holds after a metal change,
       and the check holds exactly that. ``make signoff`` runs it on the
       release 1.4 rebuild with an empty list, and on release 1.5's changed
       dispatch with ``signoff/spares_used.txt``. The edit list is also
       checked on the connected layout before any routing.
     - ``make check-spares``, and ``make residency-spares`` and ``make
       residency-check-edits`` at commit c322202; the check failed on each
       kind of bad layout and list in the test plan
   * - 66
     - Both release 1.5 sign-offs would still name release 1.4's RTL, so
       ``equiv`` and ``rtl`` fail on the changed netlist and the tile bench
       passes release 1.4's rule.
     - serious
     - ``make residency-sources`` builds the patched copy and a design list
       of each level that reads it, and ``make residency-synth`` synthesizes
       the patched dispatch, which the 1.5 configuration names as its
       synthesized netlist. The top's bench, coverage, mutants, gate
       simulation and four-state check read the copy, and the faults are
       planted through it by a build step.
     - sign-off's ``equiv``, ``rtl``, ``bench`` and ``faults`` checks of
       ``session_dispatch_1_5`` and ``crypto_tile_1_5`` (commit c322202);
       from release 1.6 the RTL carries the rule
   * - 67
     - The changed paths have no timing budget. The clear's gate drives
       every residency load of the context write, and a spare stage was
       measured on one pin only.
     - serious
     - Release 1.4's sign-off slack behind every moved load is read before
       the edit list is fixed (``make residency-budget``). The edit list
       gates the context write at the inputs of its two branch roots that
       arrive earliest, chosen among three formulations on the flow's
       timer, so the existing repeaters keep driving the wide loads. The
       side input comes from the non-CHAIN decode, which arrives about
       165 ps earlier, through a spare buffer.
     - ``make residency-budget`` at commit c322202; the before and after
       slack in the release 1.5 record; sign-off goals of the 1.5
       configurations
   * - 68
     - A NoC stop with a buffer of 32 or 64 entries returns 32 or 64 initial
       egress credits after reset. The merge counts them in 5 bits, so the
       32nd wraps the count to 0, and the tile never sends a result.
     - serious
     - The count is 10 bits, and the specification's "Streams and credits"
       and the integration notes' reset steps allow a stop buffer of 1 to
       1,023 entries.
     - ``tests/top/run_stream_tests.py``, cases ``egress_credits_32``,
       ``_33``, ``_64`` and ``_1023`` (0, 1, 0 and 31 beats before the
       mend); sign-off fault ``egress_credits_5_bits``
   * - 69
     - An OFB block reserves two merge buffer entries when it starts, and a
       thread starts its next block when its previous block's DONE issues.
       With 4 entries two OFB blocks in flight hold all of them, so the next
       block waits for the previous block's credits: 42 cycles a block in an
       engine and 10.5 at the tile, against 40 and 10.
     - serious
     - The merge buffers and the engine's response space hold 6 entries, so
       three blocks of two beats fit, and the specification states the
       reservation rule and the rate in every mode.
     - ``tests/engine/run_mode_rate.py`` (every mode's flags) and
       ``tests/top/run_stream_tests.py``, cases ``ofb_encrypt_rate`` and
       ``ofb_decrypt_rate``; sign-off faults ``response_space_4_entries``
       and ``merge_buffer_4_entries``
   * - 70
     - The merge buffers' 1,144 new flops bring the top to 5,594 scan flops,
       560 on each of its 10 own chains, over the 500 that the scan checks
       hold every chain to.
     - serious
     - The top keeps 10 chains of its own and starts each of the engines' 64
       chains with 20 of its flops, taken near that chain's scan input, so
       no chain exceeds 500 flops: the engines' chains hold 390 or 391 at
       the tile and the top's own 431 or 432, and a scan load still takes
       4.5 us at 100 MHz (dispatch's 452 flops). The scan check traces each
       chain of the top through the partitions' chains.
     - ``make check-top`` and ``make scan-shift-top`` in ``make signoff``,
       both at 500 flops a chain: they failed on release 1.6's first
       layout of the top (run signoff-make-10, and run scan-500 on
       signoff-make-12's build: chains of 559 and 560) and pass on the top
       laid out again (run signoff-make-15)
   * - 71
     - Three blocks hold reservations at once only while the two threads'
       DONEs lie far apart. With AES-128 and SM4 OFB blocks on one engine
       and credits that return 3 cycles after their beats, a fourth block
       waited 3 cycles: 54.00 cycles a block against 53.50 with 8 entries.
     - minor
     - The specification states the bound for a stream of one cipher and
       the wait of up to about 3 cycles when DONEs come close together.
       AES-128 keeps 40 cycles a block with credit delays of 1 to 30
       cycles.
     - ``tests/engine/run_mode_rate.py`` (one cipher at a time)
   * - 72
     - The interface document gives no count for ``rsp_credit`` or
       ``egr_credit``, and the engine's 3-bit count would wrap if the top
       returned 8 response credits.
     - minor
     - The interface tables give 6 merge buffer entries and a stop buffer
       of 1 to 1,023 entries.
     - ``tests/top/crypto_tile_top_tb.sv`` counts 6 initial response
       credits of each merge buffer
