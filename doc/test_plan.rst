Test plan
=========

The tile is verified against the specification by three kinds of runs. The
top-level testbench (``tb/crypto_tile_tb.sv``) runs the twelve bench runs of
``designs/crypto_tile.json``, whose stimulus and expected results
``tb/gen_vectors.py`` writes from the reference model. The sign-off command
runs them on the RTL, on the netlists, for coverage and with mutants
(``signoff run signoff/<level>.toml --only bench``). ``make test`` runs the
project's own tests: the reference model, the instruction-set simulator and
the assembler, the engine's units and programs, the dispatch cases and the
top's pieces. ``make reset-xcheck`` and ``make latency`` run the four-state
check after reset and the latency monitor. The bench also checks the cycle
of the results of uncontended blocks (see Result timing).

The RTL carries release 1.5's residency rule from release 1.6 on. Its model
tests (``tests/test_residency.py``) and dispatch cases are in the tree and run
under ``make test``. The tile bench in ``tb/`` carries the packet monitor, the
residency cases of ``+test=pairs`` and the packet workload of
``+test=rekey``, so the sign-off of every level runs them, and the tile's
sign-off holds the two packet figures (see Residency rule (release 1.5)).
CI runs ``make test``, the lock, design and bench checks of the three
configurations, and the tile's mutants and coverage. The other checks run
under ``make signoff``.

A run named ``+test=NAME`` below is a bench run. Commits are those of this
repository.

Reset tests
-----------

The tile has one clock and one reset, ``rst_n``, which the top registers
and sends to both partitions (see Reset in the specification). A reset of
the tile is therefore always a reset of every level together, and the NoC
stop's port is reset with it as the specification requires. No transfer
crosses between clocks. The cases that the requirements name are covered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Test
     - What it checks
   * - Reset alone in mid-traffic
     - ``+test=reset``, section "Reset in mid-traffic", and the engine run
       ``tests/engine/run_engine.py``
     - Resets of 16, 17, 23 and 40 cycles after 20 to 80 blocks of 16
       sessions, a reset while 16 results are held by withheld egress
       credits and a reset after a microcode load. After each reset the
       bench counts exactly 8 ingress credits, no credit or ``egr_valid``
       from the fifth cycle of the reset on, and every later result against
       the model. The engine run resets the engine alone for 16 cycles with
       blocks in flight and checks that it returns no credit and no result
       in reset and every later result.
   * - Access in the first cycle after the reset ends
     - ``+test=reset``, section "Reset alone with accesses in the first
       cycle after it"
     - An ingress beat (``ing_valid`` with a block's sideband) and an
       egress credit in the first cycle after ``rst_n`` rises, while the
       registered reset still holds the tile's logic, which must take
       neither. The bench then counts exactly 8 ingress credits, holds the
       egress credits, sends 12 blocks and finds exactly 8 beats in the
       stop, and checks every result.
   * - Minimum reset length
     - ``+test=reset``, ``+test=burst`` and ``make reset-xcheck``
     - The specification's minimum of 16 cycles at the pin. The reset run
       starts with it and uses it for most of its resets, the burst run
       resets for 16 cycles in mid-run, and the four-state check holds
       ``rst_n`` low for exactly 16 edges.
   * - Random start state
     - ``+test=reset`` with ``+verilator+rand+reset+2``, ``make
       reset-xcheck``, and sign-off's gatesim
     - The reset run starts every register and memory at a random value and
       applies the 16-cycle reset first. The four-state check starts every
       register unknown and requires every control output known after the
       reset. Gatesim repeats every bench run on the netlists from three
       random starts and from all ones.

The runs below are the record of these tests.

.. list-table:: Reset runs
   :header-rows: 1
   :widths: 45 12 43

   * - Command
     - Commit
     - Result
   * - ``signoff run signoff/crypto_tile.toml --only bench --out
       build/so-bench-top``
     - 09ca458
     - 12 of 12 runs print BENCH PASS. ``test=reset,seed=11`` applies 8
       resets (16, 16, 16, 17, 23, 40, 16 and 16 cycles), sees the first
       ingress credit 17 cycles after each reset ends and checks 327 results
       with no error. ``test=burst,seed=10`` passes with its 16-cycle reset.
   * - ``build/so-bench-top/bench/obj/bench +verilator+seed+N +test=reset
       +seed=11 +verilator+rand+reset+2 +period_ns=1.25`` for N = 1 to 10,
       the bench that the run above built
     - 09ca458
     - 10 of 10 random start states print BENCH PASS, 327 results checked
       in each with no error.
   * - ``make reset-xcheck``
     - 09ca458
     - XCHECK PASS: no unknown control output in 200 cycles after a reset
       of 16 cycles from an unknown state, and 8 ingress credits.
   * - ``python3 tests/engine/run_engine.py`` (also in ``make test``)
     - 09ca458
     - PASS: 1,011 beats, 161 responses, 1 reset with blocks in flight, no
       error.
   * - gatesim of sign-off runs engine-full-5, dispatch-full-8 and
       top-full-6 (run signoff-make-1)
     - 983da5b
     - 24 of 24 items passed at each level: every bench run on the
       synthesized and on the final netlist. The bench runs
       ``modes_tdes`` and ``pairs`` changed after this commit and have not
       run on the netlists since.

Result timing
-------------

The bench checks in which cycle the result of a timed block leaves the tile.
The count runs from the cycle in which the ingress port register takes the
block's ``DATA`` beat to the cycle in which the bench sees its result at the
egress pins, and it must match exactly. The program gives the expected count
(operation 13), the checker ``tb/result_timing.sv`` compares it, and
``tb/result_times.py`` computes it for ``tb/gen_vectors.py`` from the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part of the count
     - Cycles
     - Source
   * - Ingress pins to the engine's input register
     - 6 to engines 0 and 1, 7 to engines 2 and 3
     - specification, Latency budget
   * - Input register to the block's first issue
     - 1, and 1 more when the block has an operand beat
     - the design
   * - Second key beat in the input register to the key program's start
     - 3
     - the design
   * - Key expansion, and the first issue to the response, on one or both
       threads
     - as the ISS runs them
     - instruction-set simulator
   * - Output register to the egress pins
     - 3
     - specification, Latency budget

The specification leaves the engine's input stage open, so the two rows
marked "the design" are the release 1.0 RTL's figures. For blocks sent back
to back to one engine, a lookup starts at most every other cycle and the
beats of a block reach the engine one a cycle. ``tb/result_times.py`` runs
the ISS with the input stage's start rules: no block starts in a cycle in
which a thread issues, two starts are at least two cycles apart, and the next block starts
only after the operand beat of the last one has been taken, which waits
until the previous DONE of its thread has reached write-back (see Threads
and issue in the engine document).

.. list-table:: Timed sequences
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Sequence
     - Expected count
   * - ``+test=modes_aes``, ``+test=modes_sm4_camellia``, ``+test=modes_tdes``
     - The first block of a new session of every cipher, mode and direction,
       alone on the idle tile, which gives it engine 0 and loads its key
       first. Then one resident block of each, alone, after four new
       sessions sent back to back have spread over engines 0 to 3.
     - budget and ISS
   * - ``+test=modes_tdes``
     - Two AES-128 ECB blocks of one session, then after 80 or 83 idle
       cycles two triple-DES CTR blocks of another, on the two threads of
       engine 0.
     - budget, ISS and start rules
   * - ``+test=modes_aes``
     - Two AES-128 CBC encryption blocks of one session back to back on
       engine 0, and 44 cycles later 12 CTR blocks of a session on engine 1,
       whose lookups meet the first result's chaining value on its way back.
     - budget and ISS for the first block, 133 cycles for the second
   * - ``+test=pairs``
     - A resident block on slot 0 of engine 2 after a key write has cleared
       slot 7 and a new session has taken it, then single-slot sessions on
       the oldest pairs of engines 1 to 3 and the pair sessions that they
       evicted.
     - budget and ISS
   * - ``+test=burst``
     - The eight results held in the tile after the stop's credits return.
     - eight consecutive cycles, since the done queue holds a credit for
       each

The specification gives no cycle for a chaining value's way back through
the done queue, so the 133 cycles of the second CBC block are the release
1.0 RTL's figure. The check was seen to fail on the mutants that it was
written for, in the runs named under Mutant survivors. In
``build/so-mut-engine-timing/mutants/runs/29.log``, for example, it reports
``error: cycle 8489: session 250 block 3: result 129 cycles after its beat,
expected 127``. The twelve bench runs take 17.0 s of simulation together in
``signoff run signoff/crypto_tile.toml --only bench -j 4 --out
build/so-bench-top-timing`` (commit 047f098), which passes 15 of 15 items.

32-bit counter (release 1.1)
----------------------------

Release 1.1 adds the ``ctr32`` bit of the mode word (see "32-bit counter
(release 1.1)" in the specification). Release 1.1 carried its RTL, model and
test changes as patches applied to a copy of the sources. From release 1.2 they
are part of ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and the forwarding
run's vectors are generated from the model with the counter. ``make test``
runs the model tests and the dispatch cases below with the rest.

The bench keeps twelve runs, because the 32-bit counter sections are appended
to ``+test=forwarding``. The bench reads its vectors from the folder that
``+vectors`` names (default ``tb/vectors``) and fails when the stimulus file is
missing. Sign-off plants each deliberate fault of ``signoff/faults`` as a patch
of ``rtl/`` and requires the bench to fail (check ``faults`` of the
``session_dispatch`` configuration).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it checks
   * - ``tests/test_model.py``, tests named ``ctr32`` and
       ``increment``
     - The model steps bits [31:0] alone with ``ctr32`` for every cipher
       in both directions. Without it the step carries into bit 32, on into
       bit 64 for a 128-bit cipher, and wraps at 2^64 for triple DES. A
       ``MODE`` write keeps the counter when it sets ``ctr32`` after a carry
       and when it clears it after a wrap. Bit [9] changes nothing in ECB,
       CBC, CFB and OFB. IPsec's AES-CTR counter block gives the known
       answer of RFC 3686, test vector 2.
   * - Dispatch case ``ctr32_wrap``
     - Four AES-128 and four triple-DES sessions, with and without
       ``ctr32``, step through the wrap of bits [31:0] one block at a time,
       then in runs of six back-to-back blocks, of which at least 32 lookups
       must take the forwarding register. Half of the counters have bits
       [63:32] all ones, so a carry that ``ctr32`` lets through reaches
       bit 64. Every result and each session's counter in the context store
       are checked.
   * - Dispatch case ``ctr32_forward_wrap``
     - Three blocks of one CTR session cross the wrap while eight held
       chain results return in eight consecutive cycles, so the counters
       pass through the forwarding register while done writes take the
       context port (design review row 1). Sessions with and without
       ``ctr32`` then alternate at distances one to three.
   * - Dispatch case ``ctr32_mode_change``
     - A ``MODE`` write sets ``ctr32`` right after a block that carried
       into bit 32, and another clears it right after a wrap, each sent
       behind the session's blocks with no wait. Then ``ctr32`` changes
       before every block at the wrap, and ECB, CBC, CFB and OFB sessions
       with bit [9] set must give their 1.0 results and chaining values.
   * - ``+test=forwarding``, sections from "Open CTR sessions of every
       cipher with and without ctr32" on
     - The cases above at the top with the real ciphers: 24 CTR sessions of
       all six ciphers, with and without ``ctr32`` and in both directions,
       stepped one block at a time and back to back across the wrap, pairs
       with and without ``ctr32`` alternating, ``MODE`` writes that change
       ``ctr32`` behind blocks of AES-128, triple DES and Camellia-128, a
       triple-DES session with ``ctr32`` switched to AES-128, which shows
       bits [127:64] of its counter, and bit [9] set in the other modes.

The runs below were made for release 1.1, with the testbench built by the
simulator with the sign-off build's options, outside the sign-off command, on
the patches of commit eec4405 and the RTL patch of commit 73c2861, in the
patched copy of the sources that release 1.1's build made
(``build/eco/ctr32/src``). The vector folder and the check of a missing
stimulus file have since moved into the bench of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``bash tests/dispatch/run.sh`` on the release 1.0 RTL with the
       model and test patches
     - ``ctr32_wrap``, ``ctr32_forward_wrap`` and ``ctr32_mode_change``
       fail with 28, 13 and 16 errors. The 17 cases of release 1.0 pass.
   * - Bench runs of ``designs/crypto_tile.json`` on the same sources, with
       the generated vectors
     - ``+test=forwarding`` fails with 93 of its 754 results wrong, all
       in sessions with ``ctr32``. The other 11 runs pass.
   * - ``bash tests/dispatch/run.sh`` in ``build/eco/ctr32/src``
     - 20 of 20 cases pass. The new cases forward 48, 66 and 60 lookups.
   * - The twelve bench runs in ``build/eco/ctr32/src``
     - 12 of 12 print BENCH PASS. ``+test=forwarding`` checks 754
       results in 27,775 cycles (2.7 s), and the twelve runs take 21 s
       together. ``block_interval_cycles`` stays at 9.979.
   * - ``python3 -m pytest -q tests``, ``python3 tb/gen_vectors.py
       --check``, ``python3 ucode/build.py --check``, ``bash
       tests/top/run_top_tests.sh``, ``tests/engine/run_lint.py`` and
       ``tests/engine/run_engine.py`` in ``build/eco/ctr32/src``
     - All pass. The model tests need ``doc/spec.rst`` beside the copy
       and pass 224 of 224 with it.
   * - Each deliberate fault of the counter planted in the copy
     - ``ctr32_carry_into_bit_32`` fails the three new cases (28, 13 and
       16 errors) and ``+test=forwarding`` (93 errors).
       ``ctr32_carry_into_bit_64`` fails them with 7, 4 and 7 errors and
       ``+test=forwarding`` with 10. ``ctr32_from_decrypt_bit`` fails them
       with 28, 13 and 14 errors and ``+test=forwarding`` with 93.
   * - The bench with ``+test=missing``
     - BENCH FAIL for the missing stimulus file. The bench of commit
       58141bf printed BENCH PASS with 0 results checked for the same run.

Spare cells
-----------

Release 1.4 places clusters of spare cells at every level for later
metal-only changes (see Spare cells in the specification). Two of the
project's checks hold them to the specification.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it checks
   * - ``make check-engine``, ``make check-dispatch`` and ``make
       check-top`` (``scripts/check_floorplan.py``), on the placed design
     - Every spare cell lies clear of the macro halos and partitions, the
       blockages, obstructions and fences, and the floorplan's pin
       channels. At the top every spare cell lies in the north region
       above dispatch, within dispatch's x span and from the partition
       channel above its top edge to the top of the core.
       ``flow/check_place.tcl`` finds the blockages, obstructions and
       fences in the database and writes them to
       ``build/<level>/keep_outs.txt``. The macros come from the placed DEF
       and the channels from the floorplan record.
   * - ``make check-spares`` (``scripts/check_spares.py``), on each
       level's final DEF with ``signoff/spares_used.txt``, and ``make
       check-spares-layout`` on one DEF with its own list of used spares
     - Every spare that the list names is in the layout and its output
       drives a load. Every other spare is free: its output is on no net
       with another pin, and every input is on its cluster's own tie net.
       A cluster with no used spare holds each slot of
       ``flow/spare_cluster.txt`` with its master. In every cluster the
       tie cell's output is on the tie net, which reaches no pin outside
       the cluster, and no input of a used spare is left on it. Every
       logic cell (spares, buffers, inverters, hold cells, ties and
       physical cells aside) lies within the level's
       ``level_spare_reach`` of a cluster with at least one free spare,
       measured as the Manhattan distance between the cell's centre and
       the cluster's. The distance from each logic cell to the nearest
       free spare of each kind is printed too, with the count and worst
       distance of the cells beyond the reach for each kind. That list
       does not fail the check.

A list that names a tie cell fails, because the tie cell holds the free
spares of its cluster low. A cluster with a used spare is not held to its
slots, since in a metal-only release sign-off's frozen base layers hold
every cell and its place. ``make check-spares-layout`` takes the level, the DEF and
the list as ``SPARES_LEVEL``, ``SPARES_DEF`` and ``SPARES_USED``, and fails
if one is missing:

.. code-block:: sh

   make check-spares-layout SPARES_LEVEL=session_dispatch \
     SPARES_DEF=build/metal/session_dispatch/final.def SPARES_USED=eco/metal_rehearsal.used

CI places only the engine and runs ``make check-engine``, so it checks the
engine's spares alone. Dispatch's and the top's are checked by ``make
check-dispatch`` and ``make check-top``, and the final layouts of all three
levels by ``make check-spares``, under ``make signoff``.

On the release layouts of run signoff-make-8 (commit a30c49f), both checks
pass at every level, and ``make check-spares`` prints the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of logic cells
     - Farthest logic cell
     - 99th percentile
     - Reach
   * - ``cipher_engine``
     - 39
     - 546
     - 2.81% of 19,417
     - 36.42 um
     - 28.11 um
     - 45 um
   * - ``session_dispatch``
     - 28
     - 392
     - 2.30% of 17,024
     - 38.45 um
     - 32.43 um
     - 45 um
   * - ``crypto_tile``
     - 16
     - 224
     - 3.44% of 6,508
     - 282.47 um
     - 273.56 um
     - 350 um

Both checks were seen to fail on doctored copies of spare-trial-1's layouts,
each with exit status 1. For ``make check-spares`` the copies were made from
the engine's final DEF and checked alone:

.. code-block:: sh

   sed '/^ *- spare_012_05_nor2 /d' build/cipher_engine/final.def > slot.def
   sed 's/^\( *- _00001_ \)/\1( spare_012_00_inverter Y ) /' build/cipher_engine/final.def > load.def
   sed -e 's/( spare_012_04_nand2 B ) //' -e 's/^\( *- _00002_ \)/\1( spare_012_04_nand2 B ) /' \
     build/cipher_engine/final.def > tie.def
   sed -E '/^ *- spare_0(0[0-9]|1[0-9])_/d' build/cipher_engine/final.def > reach.def
   python3 scripts/check_spares.py cipher_engine slot.def signoff/spares_used.txt

For the floorplan check, a scratch folder held the level's floorplan record,
keep-out report and placed DEF, one of them doctored, and
``scripts/check_floorplan.py LEVEL FOLDER`` was run on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Doctored copy
     - Lines printed
   * - ``slot.def``: slot 05 of cluster 012 removed
     - ``FAIL: spare_012: slot 05 (nor2) is missing`` and ``FAIL: 38 of
       39 free clusters complete, unloaded and tied off``
   * - ``load.def``: the output of ``spare_012_00_inverter`` added to a
       net of the logic
     - ``FAIL: spare_012: spare_012_00_inverter/Y drives _00001_, which
       has 3 more pins``
   * - ``tie.def``: input B of ``spare_012_04_nand2`` moved to a net of
       the logic
     - ``FAIL: spare_012: spare_012_04_nand2/B is on _00002_, not
       spare_012_low``
   * - ``reach.def``: clusters 000 to 019 removed
     - ``info: farthest logic cell _32449_ at 117.10 um`` and ``FAIL:
       every logic cell within 45 um of a free complete cluster (5056
       farther)``
   * - ``load.def`` with a list of used spares that names
       ``spare_012_00_inverter``
     - Passed with release 1.4's check: ``ok: 38 of 38 free clusters
       complete, unloaded and tied off``. The check of release 1.5 fails
       it, because the inverter's input is still on the tie net:
       ``FAIL: spare_012: spare_012_00_inverter/A is used, but still on
       spare_012_low``
   * - Engine's placed DEF with ``spare_000_00_inverter`` moved to
       (40.014, 20.250), in a pin channel
     - ``FAIL: every spare cell clear of macro halos, blockages,
       obstructions, fences and pin channels (1 inside:
       spare_000_00_inverter in a pin channel)``
   * - Dispatch's keep-out report with the line ``fence doctored 48.000
       10.000 50.000 12.000`` added
     - ``FAIL: every spare cell clear of ... (6 inside:
       spare_000_00_inverter in fence doctored)``
   * - Top's placed DEF with ``spare_000_00_inverter`` moved to (160.002,
       100.440), between engine 0 and dispatch
     - ``FAIL: every spare cell in the north region above dispatch, x
       167.09 to 272.93 and y 173.85 to 291.87 (1 outside:
       spare_000_00_inverter)``

The reworked check of release 1.5 prints the same figures on the layouts of
signoff-make-8 with the empty list, and passes at every level. The
farthest logic cell from a free spare of one kind lies between 34.61 um
(inverter) and 38.04 um (``AO32x1``) in the engine, between 36.29 um
(inverter) and 39.85 um (``AO22x1``) in dispatch, and between 280.31 um
(inverter) and 284.34 um (``AO32x1``) at the top, so no logic cell lies
beyond the reach of any kind.

After a metal change
~~~~~~~~~~~~~~~~~~~~

On the metal-only rehearsal of the released layouts (run
metal-rehearsal-2), the check passes at dispatch and the top with
``eco/metal_rehearsal.used``, which names the used spare buffer of each
(``spare_022_02_buffer`` and ``spare_005_02_buffer``). It prints
``info: spare_022: 1 used, 12 free`` and ``ok: 1 of 1 clusters with used
cells serve their free cells``, and the figures of the release layouts
above, because the nearest free buffer of every logic cell near cluster
022 lies in a neighbouring cluster within the reach. No logic cell lies
beyond the reach of any kind. With the release's empty list it fails at
both levels with exit status 1, on the buffer's load and on its input off
the tie net:

.. code-block:: text

   FAIL: spare_022: spare_022_02_buffer/Y drives eco_metal_rehearsal, which has 1 more pins, and the list does not name it
   FAIL: spare_022: spare_022_02_buffer/A is on _15228_, not spare_022_low
   FAIL: 27 of 28 free clusters complete, unloaded and tied off

The rules for a changed layout were each seen to fail on a doctored copy of
the rehearsal's dispatch DEF, or with a doctored list, each with exit
status 1. The copies were made as below and checked with
``eco/metal_rehearsal.used`` unless the table names another list.

.. code-block:: sh

   def=build/metal/session_dispatch/final.def
   sed -e 's/( spare_022_02_buffer A ) //' \
     -e 's/^\( *- spare_022_low \)/\1( spare_022_02_buffer A ) /' $def > used_tied.def
   sed -e 's/ ( spare_022_02_buffer Y )//' $def > unloaded.def
   sed -e 's/( spare_022_04_nand2 B ) //' -e 's/^\( *- _15228_ \)/\1( spare_022_04_nand2 B ) /' $def > free_untied.def
   sed -e 's/( _26941_ A3 ) //' -e 's/^\( *- spare_022_low \)/\1( _26941_ A3 ) /' $def > tie_load.def
   { cat eco/metal_rehearsal.used; echo session_dispatch spare_040_02_buffer; } > absent.list
   { cat eco/metal_rehearsal.used; echo session_dispatch spare_022_13_tie; } > tie.list
   # every gate of cluster 000 used: its inputs and outputs on one net, all thirteen listed
   inputs=$(grep -o '( spare_000_[01][0-9]_[a-z0-9]* [A-Z][0-9]* )' $def | grep -v _tie | tr '\n' ' ')
   outputs=$(grep -o '^ *- spare_000_[01][0-9]_[a-z0-9]* ' $def | grep -v _tie | sed 's/ *- \(.*\) /( \1 Y ) /' | tr -d '\n')
   sed -E -e '/^ *- spare_000_low /,/;/ s/\( spare_000_(0[0-9]|1[0-2])_[a-z0-9]+ [A-Z0-9]+ \) ?//g' \
     -e "/^NETS /a\\    - doctored_ring $inputs$outputs;" $def > used_up.def
   { cat eco/metal_rehearsal.used
     grep -o '^ *- spare_000_[01][0-9]_[a-z0-9]*' $def | grep -v _tie | sed 's/ *- /session_dispatch /'; } > used_up.list
   # both inverters of cluster 000 used
   sed -E -e '/^ *- spare_000_low /,/;/ s/\( spare_000_0[01]_inverter A \) ?//g' \
     -e '/^NETS /a\    - doctored_ring ( spare_000_00_inverter Y ) ( spare_000_01_inverter A ) ;' \
     -e '/^NETS /a\    - doctored_back ( spare_000_01_inverter Y ) ( spare_000_00_inverter A ) ;' $def > inverters.def
   { cat eco/metal_rehearsal.used; printf 'session_dispatch spare_000_0%s_inverter\n' 0 1; } > inverters.list
   python3 scripts/check_spares.py session_dispatch used_tied.def eco/metal_rehearsal.used

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Doctored copy
     - Lines printed
   * - ``used_tied.def``: the input of the used buffer put back on its
       tie net
     - ``FAIL: spare_022: spare_022_02_buffer/A is used, but still on
       spare_022_low`` and ``FAIL: 0 of 1 clusters with used cells serve
       their free cells``
   * - ``unloaded.def``: the used buffer's output taken off its net
     - ``FAIL: spare_022: spare_022_02_buffer is listed as used, but its
       output has no load``
   * - Release layout of signoff-make-8 with ``eco/metal_rehearsal.used``,
       which names a spare that no change has used there
     - ``FAIL: spare_022: spare_022_02_buffer is listed as used, but its
       output has no load`` and ``FAIL: spare_022: spare_022_02_buffer/A
       is used, but still on spare_022_low``
   * - ``free_untied.def``: input B of the free ``spare_022_04_nand2`` in
       the used cluster moved to a net of the logic
     - ``FAIL: spare_022: spare_022_04_nand2/B is on _15228_, not
       spare_022_low`` and ``info: spare_022: 1 used, 11 free``
   * - ``tie_load.def``: a load of the logic moved onto the used
       cluster's tie net
     - ``FAIL: spare_022: spare_022_low also reaches _26941_/A3``
   * - ``absent.list``: a spare of cluster 040, which dispatch does not
       have, added to the list
     - ``FAIL: every listed spare in the layout (2 listed, missing
       spare_040_02_buffer)``
   * - ``tie.list``: the tie cell of the used cluster added to the list
     - ``FAIL: spare_022: spare_022_13_tie is listed as used, but it ties
       off the cluster's free cells``
   * - ``used_up.def`` with ``used_up.list``: every gate of cluster 000
       used
     - ``info: spare_000: 13 used, 0 free``, ``info: farthest logic cell
       u_issue_stage.key_low[11]$_DFFE_PP_ at 50.00 um`` and ``FAIL:
       every logic cell within 45 um of a cluster with a free cell (35
       farther)``. Beyond the reach by kind, 20 logic cells for the
       inverter (worst 47.84 um) up to 62 for ``AO32x1`` (worst
       51.87 um).
   * - ``inverters.def`` with ``inverters.list``: both inverters of
       cluster 000 used
     - Passes (exit status 0), and lists the cells that the change leaves
       beyond the reach: ``info: logic cells beyond 45 um of a free cell
       by kind: inverter 20 (worst 47.84 um,
       u_issue_stage.key_low[11]$_DFFE_PP_)``

The rules that release 1.4's check already had failed again on copies of
signoff-make-8's engine DEF made as above (``slot.def``, ``load.def``,
``tie.def`` and ``reach.def``), with the lines of the table above and the
wording of release 1.5. ``slot.def`` also prints ``FAIL: spare_012:
spare_012_low also reaches spare_012_05_nor2/A, spare_012_05_nor2/B``,
since the removed gate's inputs stay on the net.

Residency rule (release 1.5)
----------------------------

Release 1.5 keeps a session's key resident through a ``CHAIN`` write (see
Residency rule (release 1.5) in the specification). This section records
release 1.5's tests as they ran at commit c322202. From release 1.6 the RTL,
the model tests and the dispatch cases carry the rule in the tree, and the
three residency faults of sign-off name the dispatch cases that catch them.
The sign-off bench in ``tb/`` carries the packet monitor and the ``pairs``
and ``rekey`` sections below, with vectors written from the model in the
tree; every level's design description lists ``tb/packet_monitor.sv``, and
the tile's sign-off configuration holds ``bench_packet_block_interval_cycles``
at 45.75 and its 12-session figure at 72.5. At commit c322202 these tests
were patches under
``eco/residency`` that ``make residency-sources`` applied in name order to
the copy in ``build/release_1_5/src``, next to the RTL change. The copy's
vectors were written from its own model, and its design lists
(``build/release_1_5/session_dispatch.json`` and ``crypto_tile.json``) named
its bench, with the packet monitor that ``eco/residency/bench.json`` adds.
``make test-residency``, which ``make test`` ran there, built the copy and
ran its residency model tests and every dispatch case in it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Contents
   * - ``bench.patch``
     - ``tb/packet_monitor.sv`` and bench operation 14, which arms it for a
       session's next packet. The monitor prints the packet figures of the
       specification's Packet workload (release 1.5) at the end of the run.
   * - ``model.patch``
     - ``model/residency.py``, the residency table and engine choice as the
       specification gives them, and ``tests/test_residency.py``. The model
       counts a block on its slot and engine until the bench drains the
       tile, so it holds for bursts that dispatch accepts before the first
       result returns and for blocks sent to a drained tile.
   * - ``rtl.patch``
     - The RTL change.
   * - ``tests.patch``
     - New sections of ``+test=pairs`` and ``+test=rekey``, six dispatch
       cases, the pair-choice check of the dispatch testbench, and the new
       key count of the dispatch case ``context_write``.

Every timed block takes its engine, slot and key load from the residency
model and its result cycle from ``tb/result_times.py`` (see Result timing),
so no expected cycle is copied from a run. After a configuration load the
bench waits 20 cycles before a timed block, because the engines take the
last pattern beats up to 13 cycles after the bench has sent them: with 0, 4,
8 and 12 idle cycles the block after the load left 10, 9, 5 and 1 cycles
late.

.. list-table:: Dispatch cases of release 1.5
   :header-rows: 1
   :widths: 24 76

   * - Case
     - What it checks
   * - ``chain_keeps_residency``
     - An AES-128 CTR, a triple-DES CTR and an AES-128 CBC session each
       load their key, then take a ``CHAIN`` write (two in a row for CBC)
       with blocks right behind it. No block after the write has
       ``key_follows``, no key beat is sent, and each block reaches its
       request port in the cycle that the pipeline gives: 4 cycles after its
       ``in_`` beat when uncontended (C1 to C5), with a lookup at most every
       other cycle and none while the issue register holds more than two
       beats. The second and third CTR blocks of a burst take 5 and 6
       cycles.
   * - ``key_then_chain``
     - ``KEY_LO`` then ``CHAIN``, and ``KEY_HI`` then ``CHAIN``, on a
       resident AES-256 session. The next block has ``key_follows`` and two
       key beats, the block behind it waits for them (7 cycles), and the
       results show the new key.
   * - ``mode_then_block``
     - A ``MODE`` write from AES-128 CTR to CBC decryption makes the next
       block load its key. A ``MODE`` write from AES-128 to triple DES with
       no key write makes the next block take pair 0 of engine 0, because
       the cleared slot 0 is the oldest, and its key beats carry the key
       store's values. The idle session in slot 1 is evicted and loads its
       key again into slot 2.
   * - ``config_then_chain``
     - A microcode beat, then a ``CHAIN`` write: the next block loads its
       key.
   * - ``pair_beside_idle_key``
     - Engine 0 holds an idle single-slot key in slot 0, with slots 1 to 7
       free. The pair session takes pair 0, because slot 1 is the least
       recently used qualifying slot (release 1.4's rule, which release 1.5
       keeps), and evicts the idle key although pair 1 is wholly free. The
       evicted session loads its key again into slot 2.
   * - ``every_slot_busy``
     - All 32 slots hold a session with a held result. A ``CHAIN`` write of
       the session of slot 3 of engine 1 waits at the input stage, and
       neither its session's next block nor a new session's block behind it
       reaches an engine. Once the results are released, the session keeps
       its slot with no key load, and the new session takes a slot.
   * - ``use_order_per_engine``
     - All 32 slots hold an idle session. On each engine in turn, with one
       held block on each lower engine so that the load rule picks it, a key
       write clears slot 0 while slot 5 holds the least recently used key,
       and a new session must take slot 0. After blocks to every slot but 1
       and 2, the next new session must take slot 1. A key write then
       clears slot 6, a new session must take it, and the session of slot 7
       must keep its key.
   * - ``reset_between_fills``
     - All 32 slots are filled, engine 3 is held until beats queue behind
       its six credits, and the queue drains. After a reset of 16 cycles,
       the specification's minimum, the slots are filled again, beats are
       queued for engine 3 again, and every session then sends one more
       block with no key load.
   * - ``set_aside_every_slot``
     - All slots hold a CBC session. Each sends two blocks back to back, so
       the second is set aside, one slot after the other in slot order. New
       sessions, steered to each engine in turn, must then take a free slot
       first and the others in the order in which they were used, so every
       slot is idle again after its set-aside block.

The dispatch testbench also checks, at every falling edge, that both slots
of the pair registered for C4 qualified in the cycle before (free, or with
no block queued, set aside or in flight) whenever some engine has a
qualifying pair, and prints how many cycles it checked and how many pair
choices a new pair session took. It checks every case, for example 30,785
cycles of ``random_mix``. With the pair search's candidate set made every
pair, in a copy of the sources changed by hand, it failed ``two_slot_key``
with 130 errors, ``set_aside_holds_pairs`` with 328 and ``random_mix`` with
107.

.. list-table:: Sections of the tile bench
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Sections, each timed block by block
   * - ``+test=pairs``
     - After a reset, a ``CHAIN`` write on a resident AES-128 CTR session
       with three blocks right behind it, two ``CHAIN`` writes in a row,
       ``KEY_LO`` then ``CHAIN``, ``KEY_HI`` then ``CHAIN``, a ``MODE``
       write to CBC decryption, a ``MODE`` write to triple DES with no key
       write (pair 0 of engine 0), and a configuration load then ``CHAIN``.
       After another reset, a pair session beside an idle single-slot key
       as in ``pair_beside_idle_key``. After a third, a ``CHAIN`` write
       while every slot is busy, with the egress credits withheld, which
       has no timed block and checks the results only.
   * - ``+test=rekey``
     - The packet workload of the specification: AES-128 CTR sessions take
       turns to send one ``CHAIN`` write and four blocks to an idle tile, 8
       sessions for four rounds and, after a reset, 12 sessions for three.
       The figures count from the second round, 24 packets each.

.. list-table:: Packet figures
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Figure
     - Derived, 1.4
     - Derived, 1.5
     - Measured, 1.5 copy
     - Measured, 1.4 RTL
   * - ``packet_block_interval_cycles`` (8 sessions)
     - 72.5
     - 45.75
     - 45.750
     - 72.500
   * - ``packet_key_loads`` (8 sessions)
     - 24
     - 0
     - 0
     - 24
   * - ``packet_block_interval_cycles_12_sessions``
     - 72.5
     - 72.5
     - 72.500
     - 72.500
   * - ``packet_key_loads_12_sessions``
     - 24
     - 24
     - 24
     - 24

``signoff run signoff/session_dispatch_1_5.toml --only lock,design,bench -j 4
--out build/so-bench`` (commit 9ee0189) passed 15 of 15 bench items, with
these figures, ``block_interval_cycles`` at 9.979 and 13.0 s of simulation
for the twelve runs (release 1.4's bench took 14.1 s in the same kind of
run). The new sections lengthen ``+test=pairs`` from 24,427 to 30,903
cycles and ``+test=rekey`` from 24,743 to 42,945.

Tests whose expectations change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - Change and reason
   * - Dispatch case ``context_write``
     - Expects 2 key loads of session 150 instead of 3. The ``CHAIN`` write
       between its blocks no longer clears the residency, so only the first
       block and the block after the ``KEY_LO`` and ``MODE`` writes load the
       key. It failed on the release 1.5 RTL with release 1.4's count.
   * - ``+test=pairs``
     - Gains the sections above. Its release 1.4 sections write every
       context field before their timed blocks, so their times stand.
   * - ``+test=rekey``
     - Gains the packet workload. Its release 1.4 sections check results
       only, and take 24,743 cycles instead of 25,685 on the release 1.5
       RTL, because the blocks after its ``CHAIN`` writes no longer load
       their keys.
   * - ``+test=forwarding``, ``+test=chained`` and the other runs
     - Unchanged. They check results, or time blocks after writes of every
       context field, so all twelve runs of release 1.4 passed on the
       release 1.5 RTL. ``+test=forwarding`` takes 25,876 cycles instead of
       27,775, since the blocks after the ``CHAIN`` writes of its 32-bit
       counter sections stay resident. ``+test=chained`` has no ``CHAIN``
       write alone and takes 28,146 cycles on both.

No test was removed, and no check was dropped or widened.

Seen to fail on release 1.4's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched tests ran on a copy made with every patch but ``rtl.patch``, so
that the copy holds release 1.4's RTL and release 1.5's tests.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make residency-sources R15=build/release_1_5_on_1_4
       R15_PATCHES="eco/residency/bench.patch eco/residency/model.patch
       eco/residency/tests.patch"``, then ``bash
       build/release_1_5_on_1_4/src/tests/dispatch/run.sh``
     - 23 of 26 cases pass. ``chain_keeps_residency`` fails with 12 errors:
       the first block after each ``CHAIN`` write has ``key_follows``, two
       key beats follow it, and the CTR blocks behind it reach their engine
       2 cycles late. ``every_slot_busy`` fails because the session loses
       its key through the ``CHAIN`` write, and ``context_write`` because
       session 150 loads its key 3 times.
   * - ``make residency-sources R15_PATCHES="eco/residency/bench.patch
       eco/residency/model.patch eco/residency/tests.patch"``, then
       ``signoff run signoff/crypto_tile_1_5.toml --only bench -j 4 --out
       build/so-bench-1-4-rtl`` (commit 9ee0189), then ``make
       residency-sources`` again
     - 13 of 15 bench items pass. ``+test=pairs`` fails with 5 errors, the
       blocks right after the ``CHAIN`` writes (``session 230 block 1:
       result 172 cycles after its beat, expected 65``), and ``+test=rekey``
       with 96, every block of the 24 measured packets at 8 sessions. The
       packet figures are 72.500 at 8 and at 12 sessions, with 24 key loads
       each, as derived for release 1.4.

Deliberate faults
~~~~~~~~~~~~~~~~~

Each fault under ``eco/residency/faults`` adds a further patch,
``eco/residency/zz_fault.patch``, which ``make residency-sources`` applies
to the copy after the others, because the build folder can be a link that
``patch`` does not follow. The counter faults are those of
``signoff/faults`` planted in the copy. Each was applied by hand in the
work tree with ``patch -p1``, followed by ``make residency-sources``, the
twelve bench runs of ``build/release_1_5/crypto_tile.json`` built as
sign-off builds them and, for the residency faults, ``bash
build/release_1_5/src/tests/dispatch/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Bench runs that fail
     - Dispatch cases that fail
   * - ``residency_chain_clears``
     - ``+test=pairs`` (5 errors), ``+test=rekey`` (96: every block of the
       24 measured packets at 8 sessions, with
       ``packet_block_interval_cycles`` at 72.500)
     - ``context_write``, ``chain_keeps_residency``, ``every_slot_busy``
   * - ``residency_key_hi_keeps``
     - ``+test=pairs`` (2), ``+test=rekey`` (4, results of AES-256 blocks
       under the old key)
     - ``key_then_chain``
   * - ``residency_mode_keeps``
     - ``+test=modes_tdes`` (28), ``+test=forwarding`` (4), ``+test=pairs``
       (6)
     - ``mode_then_block``, ``set_aside_holds_pairs``
   * - ``ctr32_carry_into_bit_32``
     - ``+test=forwarding`` (93)
     - not run
   * - ``ctr32_carry_into_bit_64``
     - ``+test=forwarding`` (10)
     - not run
   * - ``ctr32_from_decrypt_bit``
     - ``+test=forwarding`` (93)
     - not run

Sign-off's own check of the six, ``signoff run
signoff/session_dispatch_1_5.toml --only faults -j 4 --out build/so-faults``
(commit 66a5b74), passed 6 of 6 items in 249 s.

Protocol models (release 1.5)
-----------------------------

The Murphi models of the dispatch ordering rules run outside CI, and the
protocol document ("Session dispatch ordering models") describes them. For
release 1.5 the residency rule is a constant of both models, so each
release's rule can be checked. A configuration of the message model with
one engine of four slots (two aligned pairs) gives the rule a choice. An
idle one-slot session (CBC encryption, 2 blocks) and a two-slot session (CTR,
1 block) share the engine, and two context writes of different kinds (key,
``CHAIN`` or ``MODE``) go between the one-slot session's blocks. A ``MODE``
write there changes the cipher between a one-slot and a two-slot key. The
keys property holds under both rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make model``, four-slot configuration with release 1.5's rule
     - Pass, 191,751 states in 7 s. Every case is reached: a two-slot key
       arriving beside a free pair and a half-free pair (1,056 times) and
       taking each, a block after a key write and then a ``CHAIN`` write that
       loads the new key (888), a block after a ``CHAIN`` write that hits its
       slot with no key load (480), and a ``MODE`` write that changes the key
       size (4,440).
   * - ``make model``, four-slot configuration with release 1.4's rule
     - Pass, 203,307 states in 7 s, with the same cases except the hit after
       a ``CHAIN`` write, which this rule never reaches.
   * - ``make model``, the pipeline's first configuration with release
       1.5's rule
     - Pass, 761,411 states in 73 s, with the hit after a ``CHAIN`` write
       reached 4,510 times.
   * - ``make model``, the other eight configurations, with release 1.4's
       rule
     - Pass, with the state counts of the protocol document, equal to those
       before the change.
   * - ``make model-findings``, a key write that keeps the residency
     - Keys fail at 21,142 states: the block after the key write goes to its
       slot with no key beats and runs on the old key.
   * - ``make model-findings``, a ``MODE`` write that keeps the residency
     - Slot ownership fails at 5,395 states: a session that became two-slot
       holds one slot.
   * - ``make model-findings``, release 1.4's rule in the four-slot
       configuration
     - The hit after a ``CHAIN`` write is not reached (203,307 states).
   * - ``make model-findings``, a ``CHAIN`` write that leaves a stale
       forwarding entry, with release 1.5's rule
     - Chaining data fails at 32,813 states, as with release 1.4's rule.
   * - ``bash model/murphi/run_model.sh messages pass`` by hand, in
       configurations that lack each case: two slots, one context write, no
       ``MODE`` writes
     - Fails with the case not reached: the three pair cases with two
       slots, the key-then-``CHAIN`` case with one context write, the
       ``MODE`` case without ``MODE`` writes.
   * - ``time make model`` and ``time make model-findings``
     - 218 s for 11 runs and 95 s for 15 runs, four single-threaded
       verifiers at once. At commit a1a52e4, ``make model`` ran its nine
       runs one after another in 588 s.

The runs were made on commit 1403d8f.

Egress credits and OFB rate
---------------------------

Two faults of release 1.5's RTL have tests of their own. The egress merge
counted the stop's credits modulo 32, so a stop of 32 or 64 entries got no
result after a reset. An OFB block reserves two response beats, and with
merge buffers of 4 entries two OFB blocks in flight held all of them, so an
engine ran below the rate of 40 cycles a block. Commit b48c389 mends both.
``make test-engine`` runs the engine test and ``make test-top`` the tile
tests, and each takes ``--case NAME`` to run one case.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - What it drives
     - What it checks
   * - ``tests/engine/run_mode_rate.py``
     - One engine, with a merge buffer model of 6 entries that returns each
       credit one cycle after its beat (``--merge-entries 4`` selects 4).
       After the microcode and patterns, two AES-128 keys are loaded into
       slots 0 and 1, and 48 blocks of the two slots follow in turn, each
       beat sent as soon as a request credit allows. The cases set the
       request flags of OFB (``has_operand`` and ``chain_extra``, with the
       ``OPERAND`` beat), ECB in both directions, CBC encryption
       (``chain_out``), CBC decryption, CFB encryption and CTR.
     - Every response beat against the cipher model, and at most 40.0
       cycles a block from the 10th to the 40th result of each case.
   * - ``tests/engine/run_mode_rate.py``, cases ``aes256``, ``sm4``,
       ``camellia128``, ``camellia256`` and ``tdes``
     - The same engine and merge buffer model. Each case loads two keys of
       its cipher once, into slots 0 and 1, or for Camellia-256 and triple
       DES into the aligned pairs at slots 0 and 2. It then streams 48
       blocks of the two slots in turn twice, once with the ECB flags and
       once with the OFB flags.
     - Every response beat against the cipher model, and no more cycles a
       block with the OFB flags than with the ECB flags, from the 24th to
       the 44th result.
   * - ``tests/top/run_stream_tests.py``, cases ``egress_credits_32``,
       ``egress_credits_33``, ``egress_credits_64`` and
       ``egress_credits_1023``
     - The whole tile in ``tests/top/crypto_tile_stream_tb.sv``, with a
       NoC stop model of 32, 33, 64 or 1,023 entries. ``rst_n`` and the
       stop's reset are low for 16 cycles, the stop's reset ends 3 cycles
       after ``rst_n`` rises, and from the next cycle the stop returns one
       credit a cycle for each entry and then frees none. The microcode,
       the patterns and an AES-128 ECB context of session 9 are loaded,
       and 4 more ``DATA`` beats of session 9 than the stop has entries
       follow.
     - Exactly one egress beat for each credit once the egress stream has
       been quiet for 600 cycles, exactly one more after one further
       credit, and then every result against the reference model. No beat
       may leave without a credit or overflow the stop.
   * - ``tests/top/run_stream_tests.py``, cases ``ofb_encrypt_rate`` and
       ``ofb_decrypt_rate``
     - The whole tile, with a stop of 31 entries that frees each entry one
       cycle after its beat. After the microcode and patterns, 32 sessions
       are written as AES-128 OFB encryption (or decryption), one block of
       each loads its key, and the tile is drained. Then 1,600 ``DATA``
       beats over the 32 sessions in turn follow, one a cycle as the
       ingress credits allow.
     - Every result against the reference model, and at most 10.0 cycles a
       block from the 400th to the 1,200th result of the 1,600.

The figures below were measured with the tests of commit 3831803, on its
own RTL (that of commit b48c389) and on a checkout of commit e588fda, whose
RTL is that before the mend, with the tests copied into it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - RTL of commit e588fda
     - RTL of commit b48c389
   * - Engine, OFB flags, cycles a block with the 6-entry model
     - 41.00, fails
     - 40.00, passes
   * - Engine, OFB flags, cycles a block with the 4-entry model
     - 42.00, fails
     - 42.00, fails
   * - Engine, flags of ECB, CBC, CFB encryption and CTR, cycles a block
     - 40.00 in each case
     - 40.00 in each case
   * - Tile, egress beats for stops of 32, 33, 64 and 1,023 entries
     - 0, 1, 0 and 31, fail
     - 32, 33, 64 and 1,023, pass
   * - Tile, AES-128 OFB encryption and decryption, cycles a block
     - 10.500 each, fail
     - 10.000 each, pass
   * - Engine, AES-256, cycles a block with the OFB and ECB flags
     - 57.00 and 56.00, fails
     - 56.00 and 56.00, passes
   * - Engine, SM4, cycles a block with the OFB and ECB flags
     - 69.00 and 67.00, fails
     - 67.00 and 67.00, passes
   * - Engine, Camellia-128, cycles a block with the OFB and ECB flags
     - 104.00 and 104.00, passes
     - 104.00 and 104.00, passes
   * - Engine, Camellia-256, cycles a block with the OFB and ECB flags
     - 136.00 and 136.00, passes
     - 136.00 and 136.00, passes
   * - Engine, triple DES, cycles a block with the OFB and ECB flags
     - 54.50 and 52.00, fails
     - 52.00 and 52.00, passes

The other ciphers have no block rate of their own in the specification, so
their cases hold OFB to the ECB rate of the same cipher. Their figures were
measured with the test of commit d5d18f5 on the same two RTLs. Before the
mend, OFB is slower than ECB for AES-256, SM4 and triple DES, while
Camellia-128 and Camellia-256 already ran OFB at their ECB rate, so those two
cases are kept as coverage. The window starts at the 24th result because two
triple-DES threads take about 20 results to settle into a steady
alternation. The five cases add about 0.7 s to the engine test.

The 4-entry model no longer matches the tile's merge buffers, so its figure
on commit b48c389 only shows that the engine's rate needs both parts of the
mend. On the RTL of commit e588fda, the tile with a stop of 64 or 1,023
entries stops returning ingress credits once its queues fill, so the bench
skips the remaining beats and still checks the counts. From an empty build
folder the engine test takes about 26 s, nearly all of it to build the
engine. The tile tests take about 57 s, of which 51 s build the tile and the
six cases run in 0.2 to 2.9 s each.

Sign-off's fault check plants three deliberate faults of the mend and runs
one case for each: the engine's response space at 4 entries
(``run_mode_rate.py --case ofb``), the egress credit count at 5 bits
(``egress_credits_32``) and merge buffers that return 4 initial credits
(``ofb_encrypt_rate``). Each was seen to fail its case on a patched copy,
at 41.00 cycles a block, with no egress beat, and at 10.5 cycles a block.

Mutant survivors
----------------

Sign-off's mutant check left the survivors below. Each one was reproduced
from its draw number with the bench that sign-off builds
(``+signoff_mutant=N``) and traced to the RTL. A survivor is killed by a
bench run, proved equal to the design at the level's ports, or stays listed
here with the reason. ``python3 tools/mutant_equivalence.py NAME`` writes
the mutated RTL from ``tests/cases/mutant_edits.json`` and runs the proof
(see the tool notes). Its case ``engine_swap_never_toggles``, a mutant that
breaks every AES block, ends NOT equivalent as expected, which shows that
the proof can fail. The first three cases for survivors, run on the RTL of
commit 09ca458 with 3 threads, gave no proof, as the rows below say. Draw
numbers below 90 belong to the draw over all modules, and those from 90 on
to the draw in control logic.

The draw depends on the RTL's text alone, which did not change from release
1.0 to release 1.1, so the runs below draw the same mutants as the earlier
ones.
``signoff run signoff/<level>.toml --only mutants -j 4 --out
build/so-mut-<name>-base`` with the bench before the result-timing check
reproduced the earlier figures and survivors at every level. With the bench
of commit 047f098, ``--out build/so-mut-<name>-timing`` gives the later
figures, where ``<name>`` is ``engine``, ``dispatch`` or ``top``.

Release 1.2 takes the 32-bit counter into ``rtl/dispatch/dispatch_beat_former.sv``,
so the draw was made again on its RTL, in sign-off's mutant check of run
signoff-make-6 (commit 4a888a9). It drew the same mutants at every level and
left the same survivors as release 1.1 (signoff-make-5, where the patched
dispatch configuration drew the same as release 1.0's): engine 27 of 30 and
19 of 20, dispatch 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20, with the
survivors below. The sign-off bench is release 1.1's locked bench for this
release, so no test was added.

Release 1.3 changes no RTL, so the draw made again in the mutant check of run
signoff-make-7 (commit 7e773de) drew the same mutants and left the same
survivors at every level, with the same figures. Top draw 18, caught in
signoff-make-6, now hangs the bench, which counts as caught. The bench stays
locked, so no test was added.

Release 1.4 changes no RTL either, and adds spare cells, which drive no net.
The mutant check of its release run signoff-make-8 (commit a30c49f) drew the
mutants again on the new netlists and left the same figures and survivors
at every level as release 1.3: engine 27 of 30 and 19 of 20, dispatch 28 of 30
and 17 of 20, top 29 of 30 and 18 of 20. The bench stays locked, so no test
was added.

Release 1.5 changes one line of dispatch's RTL (the residency clear of a
context write) in the patched copy. ``signoff run
signoff/session_dispatch_1_5.toml --only mutants,coverage -j 4 --out
build/so-mut`` (commit 9ee0189), with release 1.5's bench, caught 28 of 30
mutants of the draw over all modules (93.3%) and 17 of 20 in control logic
(85.0%), and reached 525 of 525 lines and 191 of 191 branches. It drew no
mutant in the changed line, and its survivors are those of release 1.4 (draws
17, 26, 98, 108 and 109 below). The draws of ``--seed 2`` and ``--seed 3``
(``build/so-mut-seed2`` and ``build/so-mut-seed3``), which are not
sign-off's, drew no mutant in the changed line either. The first caught 27 of
30 and 18 of 20. The second caught 25 of 30 (83.3%, under the bar) and 14 of
20, and its 11 survivors lie in logic that release 1.5 does not change (the
residency table's use order, slot pairs and counts, the forwarding register
and the issue queue). The faults ``residency_chain_clears``,
``residency_key_hi_keeps`` and ``residency_mode_keeps`` (see Residency rule
(release 1.5)) stand in for mutants of the changed line.

Sign-off's mutant check runs the tile bench alone, because the dispatch
testbench reads dispatch's internal signals. The dispatch cases
``use_order_per_engine``, ``reset_between_fills`` and
``set_aside_every_slot`` were written for the survivors of ``--seed 3``.
Each survivor's change was made by hand in a copy of the patched sources and
the case run on it, so sign-off's figures for that draw stay as they were.
At commit 6f25d60, ``signoff run signoff/session_dispatch_1_5.toml --only
mutants -j 4 --seed 3 --out build/so-mut-seed3-after`` again caught 25 of
30 and 14 of 20 with the same 11 survivors, and the default draw (``--only
mutants,coverage -j 4 --out build/so-mut-default-after``) again caught 28 of
30 and 17 of 20 with the survivors 17, 26, 98, 108 and 109.

.. list-table:: Survivors of the ``--seed 3`` draw
   :header-rows: 1
   :widths: 10 40 50

   * - Draw
     - Mutation
     - Outcome
   * - 16
     - Slot 0 of engine 3 not made older than slot 5 when slot 0 alone is
       cleared.
     - Fails ``use_order_per_engine``: the new session takes slot 5 of
       engine 3 instead of the cleared slot 0.
   * - 97
     - The same change on engine 0.
     - Fails ``use_order_per_engine``: the new session takes slot 5 of
       engine 0.
   * - 30
     - Slot 2 of engine 3 always found older than slot 1 in the search.
     - Fails ``use_order_per_engine``: the new session takes slot 2 of
       engine 3 instead of the least recently used slot 1.
   * - 109
     - Slot 23 (engine 2, slot 7) also assigned when a single-slot session
       takes slot 22.
     - Fails ``use_order_per_engine``: the session of slot 7 of engine 2
       loses its key.
   * - 95
     - A set-aside block of slot 29 (engine 3, slot 5) not counted.
     - Fails ``set_aside_every_slot``: the count wraps when the set-aside
       block returns, the slot stays busy, and the new session takes slot 6.
   * - 110
     - The read pointer of engine 3's issue queue not reset.
     - Fails ``reset_between_fills``: after the reset, engine 3 takes stale
       beats of session 0, and results are missing.
   * - 19
     - Slot 3 of engine 0 always found older than slot 5 in the search.
     - Listed, as equal at the ports. The use order is a strict total
       order, because a touch makes its slots the newest and a clear its
       slots the oldest, each keeping their order among themselves. The
       mutant lets slot 3 pass as the oldest only when slot 5 is the true
       oldest and slot 3 the next, and the search keeps the higher passing
       slot, so slot 5 is chosen as before.
   * - 31
     - After a reset, slot 7 of engine 1 older than slot 0.
     - Listed, as equal at the ports. No slot of engine 1 is then the
       oldest, so the search returns its default, slot 0, which is also the
       right choice. The first slot that engine 1 takes after a reset is
       therefore slot 0 (alone, or in pair 0), which rewrites the bit. Until
       then nothing else writes it, because a clear needs a resident slot,
       and a configuration load clears both slots together.
   * - 108
     - The pair bit of slot 18 (engine 2, slot 2) kept when the slot is
       cleared.
     - Listed, as equal at the ports. The stale bit of a free slot is read
       only when a single-slot session takes slot 19 alone, and slot 18 is
       then free and older than slot 19, because the pair was touched and
       cleared together. A new session therefore takes slot 18 first, which
       writes the bit.
   * - 26
     - The pair bit of slot 17 (engine 2, slot 1) cleared in every cycle in
       which the slot is not assigned.
     - Listed, with no test yet. A pair session counts its blocks on slot
       16, so with the mutant slot 17 seems idle while the pair's block is
       in flight, and a single-slot session could take it and clear slot 16
       under that block. A case needs a pair on engine 2 with a block in
       flight while slot 17 is that engine's only qualifying slot.
   * - 99
     - The pending bit of the forwarding register's newer entry set by a
       reset.
     - Listed, with no test and no analysis yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw over all modules, earlier and now
     - Draw in control logic, earlier and now
   * - ``cipher_engine``
     - 26 of 30 (2654c51), 27 of 30
     - 18 of 20 (2654c51), 19 of 20
   * - ``session_dispatch``
     - 27 of 30 (09ca458), 28 of 30
     - 15 of 20 (09ca458), 17 of 20
   * - ``crypto_tile``
     - 29 of 30 (2654c51), 29 of 30
     - 17 of 20 (2654c51), 18 of 20

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw
     - Mutation
     - Outcome
   * - ``crypto_tile`` 7
     - The clock of the gate of register-file entry 5 of file 6 in
       ``u_engine_1`` inverted.
     - Listed. The entry then takes its write at the falling edge of the
       write cycle instead of the next rising edge. An operand read of the
       entry in that cycle takes the write-back bypass (``or_s_bypass``,
       ``or_b_bypass``, ``or_c_bypass``) and not the entry, so no port
       changes in a zero-delay simulation. What remains is a timing
       difference, and no proof was run for an inverted clock.
   * - ``crypto_tile`` 97
     - ``!key_running`` left out of ``config_apply`` in ``u_engine_2``.
     - Listed. While a key program runs, thread 0 is active until its
       DONE is decoded, and that DONE stays in the pipeline until the cycle
       in which ``key_running`` clears, so ``active``, ``d_valid`` and
       ``pipeline_busy`` already hold every configuration write back. The
       proof ``engine_config_apply_without_key_running`` found no input
       sequence that tells the designs apart, but no invariant that proves
       them equal either, and ended with no answer after 1,406 s, and after
       1,112 s in a run that did not let the registers without a reset
       power up freely (see the tool notes).
   * - ``crypto_tile`` 101
     - ``key_cipher`` in ``u_engine_3`` loaded in every cycle instead of
       with a key's first beat.
     - Listed. ``key_cipher`` then differs only when a key program ends
       while the head of the key queue holds a key of the other slot width,
       and after a single-slot key the ready bit of its partner slot is set
       too. A block of the partner slot could start early only in a cycle
       in which its own first key beat has arrived and its second has not,
       with no other key waiting or running, and dispatch sends the two
       beats back to back. No bench run reached that case, and no proof was
       attempted, because the engine's ports alone allow the second beat to
       be held back.
   * - ``crypto_tile`` 104
     - ``older_pending`` of the forwarding register set on every push.
     - Killed by ``+test=modes_aes``. The extra pending entry takes the
       write cycles while the CTR lookups run, so the done beat of the first
       CBC block waits until they end, and the second block leaves after 138
       cycles instead of 133 (``build/so-mut-top-timing``).
   * - ``cipher_engine`` 18
     - ``ucode_ce`` stuck at 1.
     - Listed. The microcode store then also reads in cycles without a
       fetch. The sequencer masks the gap and sequence fields with
       ``d_valid`` and takes the other fields only in decode, and every
       datapath stage acts only with its valid bit, so no port changes. The
       equivalence check compares the store at its pins, where ``ce``
       differs, so a proof at the ports would need the store's model inside
       the proof, which was not run.
   * - ``cipher_engine`` 24
     - The triple-DES compare for ``narrow`` blind to bit 1 of the cipher.
     - Listed. ``narrow`` is then also set for cipher value 7, which the
       specification reserves. A block of a reserved cipher returns
       undefined data, and ``narrow`` changes only that data.
   * - ``cipher_engine`` 28
     - The swap bit of thread 0 set instead of cleared when thread 0
       starts.
     - Listed. Every register-file address of thread 0 then has file bit
       2 inverted, for reads, writes and forwarding alike, and no thread
       reads the other thread's half of the files, so every program on
       thread 0 computes the same values in the other four files. The proof
       ``engine_swap_set_at_thread_0_start`` pairs the register files by
       name, not crosswise, and ended with no answer after 1,110 s.
   * - ``cipher_engine`` 29
     - ``done_in_flight`` counts a DONE in X1 of either thread.
     - Killed by ``+test=modes_tdes``. The first triple-DES CTR block starts
       on thread 0 as thread 1's DONE passes X1, so its operand beat is taken
       one cycle late and the second CTR block starts one cycle late. It
       leaves after 129 cycles instead of 127.
   * - ``cipher_engine`` 102
     - The write of output word 3 (bits [31:0]) of thread 0 never enabled.
     - Killed by ``+test=config``. Every shipped block program writes that
       word in its DONE word, whose response takes it directly. The run now
       loads AES programs that write it one word before a DONE word of its
       own, so the response reads the register, and the results of thread 0
       are wrong.
   * - ``cipher_engine`` 108
     - The entry number of the block queue written in every cycle, not only
       with a block or operand beat.
     - Listed. A beat's entry number is still written before the count
       covers it, and a pop moves the stray numbers only within the entries
       past the count, which the head reads only while the queue is empty.
       No output of the engine changes, except the microcode store's address
       pins while the store is not enabled, because an empty queue's head
       entry feeds the start address. The case
       ``engine_block_queue_written_every_cycle``, run with 4 threads, ends
       NOT equivalent for that reason, at ``addr_in[3]`` of ``u_ucode`` in
       frame 14, with the engine's own ports left undecided.
       Sign-off sets such a mutant aside only when its analysis finishes.
   * - ``session_dispatch`` 15
     - ``older_from_done`` takes the inverse of ``newer_from_done`` on a
       push.
     - Killed by ``+test=modes_aes``. The done push of the first CBC block
       meets a CTR lookup while the CTR block's update waits, and the mutant
       signals ``done_written`` for that update, so the second CBC block is
       released early and leaves after 131 cycles instead of 133.
   * - ``session_dispatch`` 17
     - ``newer_match`` ignores ``newer_valid``.
     - Listed. ``newer_valid`` is low only from a reset to the first push.
       The newer entry then holds the last update before the reset, which
       is in the context store already unless the reset cut its write, a
       case that the specification leaves open. At power-up only a session
       whose chaining value was never written can match, and its result is
       undefined.
   * - ``session_dispatch`` 26
     - ``slot_pair`` of slot 28 (engine 3, slot 4) never set.
     - Listed. The bit is read only while slot 29 counts blocks or is
       taken alone. While a pair session holds slots 28 and 29, its blocks
       count on slot 28, and slot 28 stays the older of the two, so a
       single-slot session takes slot 28 and clears the pair through slot
       29's bit. The proof ``dispatch_slot_pair_28_never_set`` found a
       difference at ``req3_ctrl[13]`` after 488 cycles (221 s). At
       dispatch's ports the engines' done beats are free, and the context
       store is a black box whose read data are free too, so the proof does
       not show whether the tile's own engines and context store can
       produce that sequence. The last section of ``+test=pairs`` tries it
       from the tile's ports. It brings a single-slot session to the oldest
       pair of engines 1 to 3, which is slots 28 and 29 on engine 3. The
       session takes slot 28, since a pair's two slots are always touched
       together and the even one stays the older, and the pair is cleared
       through slot 29's bit with and without the mutant. The run passes
       with the mutant. Slot 29 becomes the older only when a block of the
       pair's session is taken as a single-slot block, which needs a cipher
       that changes while the session stays resident. A ``MODE`` write
       clears the residency first, so only the free read data at
       dispatch's ports can do it.
   * - ``session_dispatch`` 30
     - The pair choice of engine 1 ignores whether slot 0 is older than
       slot 6.
     - Killed by ``+test=pairs``. The run evicts the least recently used
       pair of engine 1 and requires the pair that the rule
       keeps to answer within 140 cycles. With the mutant that pair's
       session must load its key again and answers after 173 cycles.
       ``signoff run signoff/session_dispatch.toml --only mutants --out
       build/so-mutants-session_dispatch`` at commit 09ca458 reports draw 30
       caught by ``test=pairs,seed=8``, 27 of 30 mutants of the draw over
       all modules (90%) and 15 of 20 in control logic (75%).
   * - ``session_dispatch`` 94
     - The done queue's count of initial credits loses bit 1, so it returns
       4 credits after a reset instead of 8.
     - Killed by ``+test=burst``. With four done credits the eight results
       held in the tile no longer leave in consecutive cycles once the stop
       returns its credits. The fifth leaves one cycle late.
   * - ``session_dispatch`` 98
     - The count of slot 29 takes a block accepted in a cycle of reset.
     - Listed. C4 accepts a block only from ``lookup_q`` and
       ``set_aside_q``, which the first cycle of a reset clears, so the
       count is cleared again in the second cycle. The mutant differs only
       after a reset of one cycle, and the specification's minimum is 16.
       Signoff's proof lets the reset pulse at any time, so it could not
       show the two equal.
   * - ``session_dispatch`` 108
     - ``partner_clear`` of slot 14 (engine 1, slot 6) never set.
     - Listed, for the reason of draw 26. Slot 14 is cleared this way only
       when a single-slot session takes slot 15 alone while slots 14 and 15
       hold a pair, and slot 15 is then never the older of the two. The
       section of ``+test=pairs`` for draw 26 evicts pair 3 of engine 1
       through slot 14, and the run passes with the mutant.
   * - ``session_dispatch`` 109
     - ``slot_pair`` of slot 22 (engine 2, slot 6) cleared in every cycle
       in which the slot is not assigned.
     - Listed, for the reason of draw 26. The bit of an even slot is read
       only when its odd partner counts blocks or is taken alone, and
       neither happens while the pair holds both slots. The same section
       evicts pair 3 of engine 2, and the run passes with the mutant.
   * - ``session_dispatch`` 110
     - The use order of slots 0 and 7 of engine 2 not updated when slot 7
       alone is cleared.
     - Killed by ``+test=pairs``. After a key write clears slot 7, a new
       session takes slot 0 instead of the free slot 7, so the session of
       slot 0 loads its key again and leaves after 171 cycles instead of 65.
