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
check after reset and the latency monitor.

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

Mutant survivors
----------------

Sign-off's mutant check left the survivors below in its last runs
(engine-full-5, dispatch-full-8 and top-full-6 of run signoff-make-1). Each
one was reproduced from its draw number with the bench that sign-off builds
(``+signoff_mutant=N``) and traced to the RTL. A survivor is killed by a
bench run, proved equal to the design at the level's ports, or stays listed
here with the reason. ``python3 tools/mutant_equivalence.py NAME`` writes
the mutated RTL from ``tests/cases/mutant_edits.json`` and runs the proof
(see the tool notes). Its case ``engine_swap_never_toggles``, a mutant that
breaks every AES block, ends NOT equivalent as expected, which shows that
the proof can fail. The three cases for survivors, run on the RTL of commit
09ca458 with 3 threads, gave no proof, as the rows below say. Draw numbers
below 90 belong to the draw over all modules, and those from 90 on to the
draw in control logic.

With the bench of commit 09ca458, ``signoff run signoff/<level>.toml --only
mutants --out build/so-mutants-<level>`` gives the figures below. The
survivors are those of the table, except dispatch draw 30, which is caught.
The survivors of the control draws that are not in the table (engine 102
and 108, dispatch 94, 98, 108, 109 and 110) lie within the bars and are not
traced here.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Draw over all modules
     - Draw in control logic
   * - ``cipher_engine``
     - 2654c51
     - 26 of 30
     - 18 of 20
   * - ``session_dispatch``
     - 09ca458
     - 27 of 30
     - 15 of 20
   * - ``crypto_tile``
     - 2654c51
     - 29 of 30
     - 17 of 20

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
     - Listed. The extra pending entry holds the newest value of its
       session, which is written again, in order, before the newer entry.
       Its ``done_written`` can only release a done head whose value is
       still in the forwarding register, which every lookup compares. Only
       the timing of done pushes and context writes changes, which no bench
       check measures.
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
     - Listed. It holds the operand beat of a starting block one cycle
       longer when the other thread's DONE is in X1. Only the start of a
       later block can move, by one cycle, and only the timing of results
       changes. With sign-off's mutant bench of commit 983da5b, all eleven runs
       other than ``pairs`` end in the same cycle with and without the
       mutant.
   * - ``session_dispatch`` 15
     - ``older_from_done`` takes the inverse of ``newer_from_done`` on a
       push.
     - Listed. The older entry becomes pending only when a done push meets
       a lookup while a C4 update waits. The mutant then signals
       ``done_written`` for the C4 update rather than for the done update,
       so the done head is released one or two cycles before its chaining
       value is written. The value is still in the forwarding register,
       which every lookup compares, so only the timing of later lookups
       changes.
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
       produce that sequence.
   * - ``session_dispatch`` 30
     - The pair choice of engine 1 ignores whether slot 0 is older than
       slot 6.
     - Killed by ``+test=pairs``. The run now ends by evicting the least
       recently used pair of engine 1 and requires the pair that the rule
       keeps to answer within 140 cycles. With the mutant that pair's
       session must load its key again and answers after 173 cycles.
       ``signoff run signoff/session_dispatch.toml --only mutants --out
       build/so-mutants-session_dispatch`` at commit 09ca458 reports draw 30
       caught by ``test=pairs,seed=8``, 27 of 30 mutants of the draw over
       all modules (90%) and 15 of 20 in control logic (75%).
