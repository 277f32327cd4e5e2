Session dispatch ordering models
================================

The ordering rules of the session dispatch partition are checked in two
Murphi models under ``model/murphi/`` with the rumur model checker. The
message model (``messages.m``) follows every beat between the NoC user,
dispatch, the engines and the egress merge, with the engines' key slots and
ready bits, and treats every beat that a state does not expect as an error.
The pipeline model (``pipeline.m``) steps the dispatch pipeline cycle by
cycle from the input buffer (C2) through the lookup (C3), the forwarding
compare and slot choice (C4) to the request registers (C5), with every table
that the pipeline reads and writes.

Both models were written from the dispatch rules before the RTL. Six rules
as first stated fail in the models, and five of them fail at full size too.
Each finding below gives the counterexample and the rule that the RTL must
follow instead. The models carry the corrected rules. Each correction is a
boolean constant at the top of the models that found it, so you can set it
to ``false`` and see the counterexample again (``make model-findings`` does
this for all of them). The residency rule of release 1.5 is a constant of
both models too, so that each release's rule can be checked (see Residency
rule (release 1.5) below).

Findings
--------

.. list-table::
   :header-rows: 1

   * - Finding
     - Found by
     - Constant
     - Fails at full size
   * - A full issue queue has no stall
     - both models
     - ``QUEUE_FULL_STALL``
     - yes
   * - Done-beat writes can push a counter out of the forwarding register
     - pipeline model
     - ``UPDATES_FIRST``
     - yes
   * - A context write leaves a stale forwarding entry
     - pipeline model
     - ``CONTEXT_CLEARS_FORWARD``
     - yes
   * - A re-entering block is set aside behind its own session
     - both models
     - ``REENTRY_SKIPS_CHECK``
     - yes
   * - The odd slot of a busy pair is taken
     - both models
     - ``PAIR_SHARES_COUNT``
     - yes
   * - A block that waits for a slot holds the set-aside queue
     - both models
     - ``SLOT_WAIT_REGISTER``
     - no, see below

A full issue queue has no stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two CTR sessions arrive as new sessions on one engine. Each block forms four
beats (block, operand and two key beats). The engine's input buffer and
request register fill, and the second block's beats fill the queue. Nothing
in the rules stops C4, so it writes a further beat into the full queue. At
full size one resident CTR session does the same, since a 16-beat queue holds
8 blocks and lookups run at one block every two cycles while an engine
finishes one block in about 40.

Under the corrected rule, C4 writes a beat only when the engine's queue has a
free entry or the bypass is open. It holds the block, and with it the lookup
behind it, until every beat of the block is written.

Done-beat writes can push a counter out of the forwarding register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CTR session 0 sends blocks 0 and 1 back to back. Block 0 is the session's
first block, so it holds C4 for four cycles while its block, operand and key
beats go out. Its update (counter 1) enters the forwarding register and waits
for a write cycle. Chain beats of two other sessions arrive on ``done_`` in
consecutive cycles, take the next two write cycles and each load the
forwarding register, so counter 1 is no longer in it and is not yet in
``u_ctx_chain``. Block 1's lookup reads counter 0 from the macro, finds no
forwarding match and encrypts counter 0 a second time.

Under the corrected rule, an update from C4 is written in the first write
cycle after C4, ahead of done-beat and context writes, and a done beat's chain
value enters the forwarding register in the cycle in which it is written. An
update is then written within two cycles of C4, and two forwarding entries are
enough. Both are needed. With one entry (constant ``FORWARD_ENTRIES`` set to
1) the model fails again, because a done beat written in C4's own cycle pushes
the new update out before the next lookup compares. Chain beats use the write
cycles that updates leave. They are not starved, because lookups stop when the
issue queues are full.

A context write leaves a stale forwarding entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session 0 (CBC encryption) sends block 0, a ``CHAIN`` context write with a
new initialization vector, and block 1. Block 0's result writes its chaining
value into ``u_ctx_chain`` and loads the forwarding register. The context
write waits until the session is idle and writes the new vector. Block 1's
lookup reads the new vector, but the forwarding register still holds block
0's value for session 0, the compare matches, and block 1 is encrypted with
block 0's result. A CTR counter fails the same way.

Under the corrected rule, a context write clears the forwarding entries of its
session in the cycle in which it writes the macro.

A re-entering block is set aside behind its own session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session 0 (CBC encryption) has block 0 in flight and blocks 1 and 2 set
aside. Block 0's result clears the in-flight bit and block 1 re-enters the
lookup. At C4 the rule that a chained block whose session has a block in the
set-aside queue is set aside applies to block 1, because block 2 is still
there, so block 1 goes back behind block 2. Block 2 is now the oldest,
re-enters, and is set aside behind block 1. The two change places without end
and neither is issued.

Under the corrected rule, a block that re-enters from the set-aside queue
checks the in-flight bit only, since it is the oldest block of its session. A
block from the input stage checks both the in-flight bit and the set-aside
queue. A re-entering block was counted on its slot when it was set aside and
is not counted again.

The odd slot of a busy pair is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session 1 (triple DES) holds the pair (0, 1) with two blocks queued. Its
blocks are counted on slot 0, the slot that the request names, so slot 1's
count is 0. Session 0 arrives as a new session, slot 1 qualifies as a slot
with no block, and session 0 takes it. Evicting slot 1 clears the pair, and
session 0's key beats overwrite the second half of session 1's round keys
while session 1's blocks are queued.

Under the corrected rule, a slot of a pair qualifies only when the pair's
count, which is held on the even slot, is zero.

A block that waits for a slot holds the set-aside queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models deadlock at their size of one engine with two slots. Session 0
(CBC encryption) holds slot 1 with block 1 in flight and block 2 set aside,
so the slot's count is 2. A block of session 1 (triple DES, not resident)
needs the pair (0, 1) and waits at C4. Block 1 finishes, but the count stays
at 1 because of block 2, and block 2 can never re-enter the lookup because C4
is occupied.

At full size this cannot happen. While C4 waits, a slot stays busy only if
every block counted on it is set aside, and every other slot is released once
its queued and running blocks finish. The 8 set-aside entries belong to at
most 8 sessions, which hold at most 8 slots or pairs. That leaves at least 8
of the 16 pairs and 24 of the 32 slots free for the waiting block. The rule
is therefore correct for the tile as specified, but only because the
set-aside queue has fewer entries than there are slot pairs, and the
specification must state that condition. If the queue grows to 16 entries,
or fewer engines take requests, the rule must change to the one that the
models use. A block that finds no eligible slot moves into a one-entry wait
register, new input waits in C2, and set-aside blocks keep passing through
C4. The waiting block moves back to C4 in a cycle in which C4 is empty and a
slot qualifies. A set-aside block always belongs to a resident session and
the waiting block never does, so no order between them is lost.

The RTL keeps the rule of the specification, not the models' wait register.
A block that finds no eligible slot stays at the input stage and is looked up
again. Its chaining update enters the forwarding register only in the C4
cycle that accepts the block, so a block that is looked up again steps its
counter once.

Message model
-------------

The message model has one process for each party, and each step of a party
is one rule. Dispatch decides a block in one step from the lookup to the
issue queue, with no cycle timing, so this model checks the protocol between
the parties. The cycle timing is left to the pipeline model. The model has
two sessions, one engine (two in one configuration) with two key slots (four
in the four-slot configuration), an input buffer of 2 beats, a set-aside
queue of 2, an issue queue of 4 beats (one new CTR block with its key beats),
an engine input buffer of 2 beats, two blocks waiting in an engine, an engine
output buffer of 2 beats, a done queue of 2 and one egress credit.

.. list-table::
   :header-rows: 1

   * - Party
     - State
     - Messages sent and received
   * - NoC user
     - blocks sent per session, the sequential chaining value and key version
       of each session, ``in_credit`` count
     - ``DATA`` blocks, ``CHAIN``, key and ``MODE`` context writes,
       ``UCODE``, with one credit each
   * - Dispatch
     - input buffer, ``u_ctx_chain``, key version, in-flight bits, set-aside
       queue, residency with pairs, outstanding and load counts, C4 and the
       wait register, issue queues, request credits, done queue
     - request beats (block, operand, two key beats, microcode) with one
       credit each, done beats with a credit returned for each
   * - Engine
     - input buffer, expected next beat, ready bit, expansion and round-key
       owner of each slot, waiting blocks, output buffer
     - request credits, response beats (result, chain, final)
   * - Egress merge
     - egress credits
     - done beats (with a done credit) and egress results (with an egress
       credit)

An engine expects, after a block beat, its operand beat if the block has one
and then both key beats if ``key_follows`` is set. Any other beat in that
state is an error, and so is a microcode word while any block, key beat or
expansion is in the engine. Dispatch treats as errors a chain beat for a
session without its in-flight bit, a final beat for a slot with a zero count,
and a credit that would exceed the buffer behind it.

Pipeline model
--------------

The pipeline model has one clock rule that moves every dispatch stage once,
in the order of the hardware: the engines take beats, the request registers
move, one issue queue is read, C4 decides or writes one beat, the wait
register retries, a lookup starts, the write cycle goes to one writer, the
done queue retires its head, a configuration beat goes out, and the ports are
sampled. The NoC user, the engines' finishing and the egress merge are
separate rules between clock edges, each limited to one beat on a port in a
cycle. The engine is kept simple. It takes one beat a cycle, holds two
blocks, and finishes them in any order across slots, in order within a slot,
and only after their operand and key beats. The sizes are those of the
message model, with one engine.

.. list-table::
   :header-rows: 1

   * - Table
     - Model
   * - Context store
     - ``u_ctx_chain`` value for each session, written only in cycles
       without a lookup
   * - Forwarding register
     - two entries of session and value, newest first, compared in C4's first
       cycle
   * - Write buffer
     - two C4 updates waiting for a write cycle
   * - In-flight bits
     - one for each session
   * - Set-aside queue
     - two entries, with re-entry of the oldest block of a session whose bit
       is clear, ahead of new input
   * - Residency
     - valid, session and pair for each slot, searched in C3 and checked
       again in C4
   * - Outstanding and load counts
     - one count for each slot and one load for each engine
   * - Issue queue
     - four beats, one write and one read in a cycle, bypass to the request
       register when the queue is empty and a credit is held
   * - Done queue
     - two entries with ``done_credit``, in order, a chain beat retiring
       only in a write cycle

Chain beats of sessions outside the model (``OTHERS``) arrive on ``done_``
in any cycle. They take the done queue and a write cycle and load the
forwarding register, as the chain beats of the other 254 sessions would.

Residency rule (release 1.5)
----------------------------

Release 1.4 clears a session's residency on every context write. Release 1.5
keeps it on a ``CHAIN`` write, because the round keys do not depend on the
chaining value (see Residency rule (release 1.5) in the specification). The
rule is a set of constants, which default to release 1.4's rule.

.. list-table::
   :header-rows: 1

   * - Constant
     - Models
     - Release 1.4
     - Release 1.5
   * - ``CHAIN_CLEARS``
     - both
     - ``true``
     - ``false``
   * - ``KEY_CLEARS``
     - message
     - ``true``
     - ``true``
   * - ``MODE_CLEARS``
     - message
     - ``true``
     - ``true``

In a configuration of two slots and one context write the rule has nothing
to decide. A two-slot key has one pair to take, and a key write is never
followed by a ``CHAIN`` write. The four-slot configuration of the message
model (``MODEL_FOUR_SLOTS`` in ``model/murphi/model.mk``) gives it both
cases:

- one engine with four slots, which form two aligned pairs
  (``SLOTS=4``);
- session 0, CBC encryption with a one-slot key, which sends 2 blocks
  (``BLOCKS0=2``);
- session 1, CTR with a two-slot key, which sends 1 block (``BLOCKS1=1``);
- two context writes of different kinds, each a key, ``CHAIN`` or ``MODE``
  write, sent between session 0's blocks (``WRITES=2``,
  ``MODE_WRITES=true``);
- the other sizes of the message model.

A ``MODE`` write in the model changes the session's cipher between a
one-slot and a two-slot key, as from AES-128 to triple DES. Like a key
write, it gives the session a new key version, because the round keys
depend on the cipher. Session 0's blocks can therefore run with one slot
or with a pair.

The configuration must reach the cases below, under both rules unless the
table says otherwise. A two-slot key that arrives beside an idle one-slot
key may take either pair, since the models allow every qualifying pair, and
both choices are reached.

.. list-table::
   :header-rows: 1

   * - Case
     - Cover
   * - A two-slot key arrives at an engine that holds a wholly free pair and
       a pair of which one slot is free and the other holds an idle one-slot
       key
     - ``two-slot key arrives with a free pair and a half-free pair in its
       engine``
   * - The two-slot key takes the free pair, or it takes the other pair and
       evicts the idle key
     - ``two-slot key takes the free pair beside a half-free pair``,
       ``two-slot key takes the half-free pair and evicts the idle key beside
       a free pair``
   * - A key write and then a ``CHAIN`` write, after which the session's next
       block is looked up as a new session and loads the new key
     - ``block after a key-then-CHAIN sequence loads the new key``
   * - The first block after a ``CHAIN`` write finds its session resident and
       goes to its slot with no key beats (release 1.5 only)
     - ``block after a CHAIN write hits its slot with no key load``
   * - A ``MODE`` write changes the session's key size, and its next block
       looks for a slot or a pair of the new size
     - ``block after a MODE write looks for a slot with the other key size``

The pipeline model has only ``CHAIN`` writes. Under release 1.5's rule its
first configuration must reach the same case of a block after a ``CHAIN``
write that hits its slot.

``make model-findings`` also runs each model against a wrong residency rule,
and each run must fail as listed.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample
   * - A key write keeps the residency as a ``CHAIN`` write does
       (``KEY_CLEARS`` and ``CHAIN_CLEARS`` set to ``false``)
     - Session 0 sends a block, a key write and a second block. The key
       write keeps slot 0, the second block goes to the slot with no key
       beats, and the engine runs it on the old key's round keys (keys).
   * - A ``MODE`` write keeps the residency (``MODE_CLEARS`` set to
       ``false``, release 1.5's rule otherwise)
     - Session 0 (one slot) sends a block and a ``MODE`` write to a
       two-slot cipher. The write is made while the session holds slot 0, so
       a two-slot session holds one slot (slot ownership).
   * - Release 1.4's rule (``CHAIN_CLEARS`` set to ``true``)
     - The first block after a ``CHAIN`` write is never resident, so the case
       that only release 1.5 reaches is not hit.
   * - A context write leaves a stale forwarding entry
       (``CONTEXT_CLEARS_FORWARD`` set to ``false``), pipeline model with
       release 1.5's rule
     - As under release 1.4 (see A context write leaves a stale forwarding
       entry), with the difference that block 1 finds session 0 resident and
       takes block 0's value from the forwarding register (chaining data).
       Release 1.5 still needs the clear of the forwarding entries.

Properties
----------

The models check the properties below. Data is abstract. A chaining value
or counter is a version number, the next value is the previous one plus one,
and a ``CHAIN`` write sets the value to 8. A key write, and a ``MODE``
write that changes the cipher, gives the session a new key version.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Slot ownership
     - evicting a slot (or a pair) asserts that no block of its session is
       set aside, queued, in an engine or waiting for its final done beat,
       and in every state a session holds one slot, one aligned pair or
       nothing
   * - Pair rules
     - a pair takes both slots, evicting either slot clears both, and the
       ownership check covers both
   * - Chaining data
     - every block of a chained or CTR session uses the version that the
       sequential definition gives, counting from the last ``CHAIN`` write
   * - Keys
     - a block starts only on a ready slot whose round keys belong to its
       session, and dispatch sends the key version that the sequential
       definition gives (message model)
   * - Per-session order
     - every result leaves the merge in block order
   * - Configuration order
     - a microcode word goes out only when no earlier block is in the
       pipeline, set aside, queued or in an engine, and an engine that
       receives one holds no block
   * - Deadlock freedom
     - from every reachable state a state is reachable in which every block
       has left and every load has been taken (a rumur liveness property)
   * - Cases reached
     - each required case is a cover property, and a case not reached fails
       the run

.. list-table::
   :header-rows: 1

   * - Case
     - Where it is reached
   * - back-to-back CTR blocks of one session
     - pipeline model, both sessions CTR
   * - done beats in consecutive cycles while the context port is shared
     - pipeline model, the done queue full while an update waits
   * - microcode load while a chained block is set aside
     - both models
   * - context write between blocks of one session
     - both models (``CHAIN`` writes), and key writes in the message model
   * - two-slot key at an engine with busy slots
     - both models
   * - two-slot key with a free pair and a half-free pair, and each choice
     - message model, four slots
   * - key write, then ``CHAIN`` write, then a block of the session
     - message model, four slots
   * - block after a ``CHAIN`` write that finds its session resident
     - message model, four slots, and pipeline model, release 1.5's rule
   * - ``MODE`` write that changes the key size
     - message model, four slots

Runs
----

``make model`` runs every configuration below with the corrected rules, and
each must pass. ``make model-findings`` runs each finding against the rules
as first stated, and each wrong residency rule, and each must give its
counterexample. The runner (``model/murphi/run_model.sh``) fails on a missing
tool, a model that does not compile, a time-out after 300 s, a crash, a
summary that it cannot read, a different error than the one expected, or a
case not reached. Every verifier runs on one thread, and make runs four of
them at once (``MODEL_JOBS``). A run with several threads once reported no
error where the single-threaded run found the livelock, and one thread also
makes every state count repeatable.

Sessions 0 and 1 are one-slot sessions unless the configuration says that
session 1 uses a pair (triple DES). Session 0 sends 3 blocks and session 1
sends 2, except in the four-slot configuration. Every configuration checks
release 1.4's residency rule unless it names release 1.5's.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Time (s)
     - Result
   * - message
     - CBC encryption, CTR with a pair, one engine
     - 258,955
     - 9
     - pass
   * - message
     - CTR, CTR, one engine
     - 776,469
     - 32
     - pass
   * - message
     - OFB, CBC encryption, one engine
     - 788,061
     - 30
     - pass
   * - message
     - CBC encryption, CTR with a pair, two engines, session 1 sends 1 block
     - 778,156
     - 34
     - pass
   * - message
     - four slots, release 1.5's rule
     - 191,751
     - 7
     - pass
   * - message
     - four slots, release 1.4's rule
     - 203,307
     - 7
     - pass
   * - pipeline
     - CBC encryption, CTR with a pair, release 1.5's rule
     - 761,411
     - 73
     - pass
   * - pipeline
     - OFB, CBC encryption
     - 2,446,259
     - 152
     - pass
   * - pipeline
     - CTR, CTR, one other session's chain beat
     - 1,318,984
     - 95
     - pass
   * - pipeline
     - CTR, CTR, two other sessions' chain beats, no deadlock check
     - 3,163,763
     - 89
     - pass
   * - pipeline
     - CTR, CTR, done queue of 4, three other sessions' chain beats, no
       deadlock check
     - 6,432,687
     - 186
     - pass

The pipeline's first configuration with release 1.4's rule is left out of
``make model`` to keep it within 5 minutes. ``make model-pipeline-1.4`` runs
it alone (763,098 states, 72 s, pass).

The four-slot configuration reaches its cases as often as below. The
pipeline's first configuration reaches the hit after a ``CHAIN`` write 4,510
times under release 1.5's rule.

.. list-table::
   :header-rows: 1

   * - Case (four slots)
     - Release 1.5's rule
     - Release 1.4's rule
   * - two-slot key arrives with a free pair and a half-free pair
     - 1,056
     - 952
   * - it takes the free pair
     - 1,056
     - 952
   * - it takes the half-free pair and evicts the idle key
     - 1,056
     - 952
   * - block after a key write and then a ``CHAIN`` write loads the new key
     - 888
     - 888
   * - block after a ``CHAIN`` write hits its slot
     - 480
     - not reached
   * - block after a ``MODE`` write looks for the other key size
     - 4,440
     - 4,440

The counterexamples are found at once, except the two that break deadlock
freedom and the missed case of release 1.4's rule, which need the whole state
space.

.. list-table::
   :header-rows: 1

   * - Constant set
     - Model
     - Error reported
     - States
     - Time (s)
   * - ``QUEUE_FULL_STALL`` false
     - message, pipeline (CTR, CTR)
     - issue queue overflow
     - 277, 431,487
     - 0, 10
   * - ``UPDATES_FIRST`` false
     - pipeline (CTR, CTR)
     - chaining data
     - 8,348
     - 0
   * - ``CONTEXT_CLEARS_FORWARD`` false
     - pipeline, with release 1.4's and with release 1.5's rule
     - chaining data
     - 32,753, 32,813
     - 0, 0
   * - ``FORWARD_ENTRIES`` 1
     - pipeline (CTR, CTR)
     - chaining data
     - 16,487
     - 0
   * - ``REENTRY_SKIPS_CHECK`` false
     - message, pipeline
     - deadlock freedom (liveness)
     - 259,251, 758,556
     - 10, 77
   * - ``PAIR_SHARES_COUNT`` false
     - message, pipeline
     - slot ownership
     - 2,236, 2,864
     - 0, 0
   * - ``SLOT_WAIT_REGISTER`` false
     - message, pipeline
     - deadlock freedom (liveness)
     - 204,947, 692,281
     - 8, 66
   * - ``KEY_CLEARS`` and ``CHAIN_CLEARS`` false
     - message, four slots
     - keys (block runs with a key other than its session's)
     - 21,142
     - 0
   * - ``MODE_CLEARS`` and ``CHAIN_CLEARS`` false
     - message, four slots
     - slot ownership
     - 5,395
     - 0
   * - ``CHAIN_CLEARS`` true
     - message, four slots
     - the hit after a ``CHAIN`` write not reached
     - 203,307
     - 3

What the writer decided
-----------------------

The rules leave some choices open. The models make them as below, and the
RTL must make them the same way or show that its choice is equivalent.

.. list-table::
   :header-rows: 1

   * - Question
     - Choice in the models
   * - When may a lookup start?
     - Only in a cycle after a cycle without one, and only when C4 is empty
       at the end of the cycle, so C4 captures the macro's data at once and
       no block waits in C3 while a write changes the macro.
   * - How fast does C4 write beats?
     - One beat a cycle, to the request register by the bypass or into the
       queue. A new session's block holds C4 for three or four cycles.
   * - When is the chaining value chosen?
     - In C4's first cycle, from the forwarding register or the macro. A
       block that then waits for a slot or for queue room keeps that value,
       which no later update of its session can change.
   * - When does an update enter the forwarding register and the macro?
     - At acceptance in C4 it enters the forwarding register and the write
       buffer. It is written in the next write cycle, never in the cycle of
       C4 itself.
   * - How many loads can the forwarding register take in a cycle?
     - Two. A C4 update and a done-beat write can load it in the same cycle,
       and both stay in it.
   * - Is the residency search of C3 still valid at C4?
     - The models search in C3 and assert in C4 that the result still holds.
       It does, because a slot is taken in C4's first cycle and the block's
       key beats hold C4 for at least two more cycles.
   * - How are set-aside blocks counted?
     - Once, when they are set aside, on the session's slot. A session with
       a set-aside block is always resident (asserted).
   * - What does a done beat do, and when?
     - One done beat retires in a cycle, in order. A chain beat waits for a
       write cycle, writes the macro and the forwarding register, and in the
       same cycle releases the count and clears the in-flight bit if it is
       final. Other beats retire in any cycle.
   * - Which slot does a new session take?
     - A free slot if the engine has one, else any slot that qualifies. The
       models allow every such slot, which includes the least recently used
       one.
   * - Which pair does a two-slot key take?
     - Any aligned pair whose two slots qualify, free or idle. The models
       allow every such pair, which includes the one that holds the least
       recently used qualifying slot, and both a free pair and a pair beside
       an idle one-slot key are taken in the four-slot configuration.
   * - What does a ``MODE`` write change?
     - In the message model, the session's cipher between a one-slot and a
       two-slot key, with a new key version. The session's chaining mode
       stays.
   * - How do credits return after reset?
     - Freed entries and the initial credits share one counter, and one
       credit pulse leaves in each cycle while the counter is not zero.
   * - What does a context write clear?
     - Both residency entries of a pair, and the session's forwarding
       entries. It takes a write cycle, after any pending update. Under
       release 1.5's rule a ``CHAIN`` write clears the forwarding entries
       only.

What the models leave out
-------------------------

The models are small, so the following are not checked.

- Data values are version numbers. The 128-bit values, the engine input
  formed in C4, the triple-DES counter modulo 2^64 and the 32-bit counter of
  release 1.1 are not modelled. The 32-bit counter changes only the value
  that a CTR update carries, not when the update is made, so the version
  numbers stand for it as they do for the 128-bit counter.
- ECB, CBC decryption, CFB decryption and CFB encryption are not separate
  modes. The first three update their value in C4 as CTR does, and CFB
  encryption is chained as CBC encryption is.
- Two sessions, one engine (two in one message run) with two slots (four in
  the four-slot configuration), input buffer of 2, set-aside queue of 2, issue queue of 4 beats, engine input
  buffer of 2 and done queue of 2. The full-size condition on the set-aside
  queue above rests on the counting argument, not on a run. The 8-entry done
  queue receiving 8 beats in 8 cycles appears only as 4 beats in 4 cycles
  (one run without the deadlock check has a done queue of 4), and the
  directed test covers the full size.
- The least recently used order of slots (any qualifying slot is allowed).
- Reset in mid traffic. Only the return of the initial credits is modelled.
- ``PATTERN`` beats in two halves, ``KEY_HI`` writes (one key write stands
  for both key words), ``MODE`` writes in the pipeline model and in the
  message model's configurations of two slots, a ``MODE`` write that changes
  only the chaining mode, and reserved beat types.
- More than two context writes in a run. In the four-slot configuration only
  session 0 receives them, since session 1 sends one block.
- The residency clear of a configuration load. The models keep residency and
  round keys across a microcode word, so they check neither that clear nor a
  ``CHAIN`` write after a load, which must find the session not resident.
  The dispatch case ``config_reloads_keys`` checks that every session loads
  its key again after a load.
- Engine internals. Key expansion, microcode and round-key writes are single
  steps, and the engine holds at most two blocks.
- The egress credit in the pipeline model, where the merge may send in any
  cycle. The message model has it.
- The one queue read a cycle across four engines, which one engine cannot
  exercise.
- Engine and merge timing. Each hop takes at least one cycle and any number
  more.

Directed tests
--------------

Each counterexample is a directed test for the dispatch testbench, driven at
the ``session_dispatch`` ports. The expected outcome is the one that the
corrected rule gives.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected outcome
   * - ``issue_queue_full``
     - Withhold ``req0_credit``. Send 12 AES-128 CTR blocks of one session
       that is resident on engine 0, back to back.
     - Once the queue holds 16 beats, C4 holds and ``in_credit`` stops. No
       beat is lost, and all 12 results leave in order when the credits
       return.
   * - ``ctr_forward_under_done_traffic``
     - Issue one CBC-encryption block for each of 8 other sessions and hold
       their results. Send three back-to-back CTR blocks of session A, and
       return the 8 chain results on ``done_`` in 8 consecutive cycles
       starting with A's first lookup.
     - A's blocks use counters c, c + 1 and c + 2, and every chain value of
       the 8 sessions reaches ``u_ctx_chain``.
   * - ``chain_write_between_blocks``
     - With no other traffic, session A (CBC encryption) sends a block,
       waits for its result, then sends a ``CHAIN`` write and a second
       block. Repeat with CTR.
     - The second block uses the new vector or counter.
   * - ``reentry_with_two_set_aside``
     - Session A (CBC encryption) is resident. Send block 1 of A and hold its
       result (no ``done_`` beat), send blocks 2 and 3 of A, then return the
       result.
     - Blocks 2 and 3 are set aside and issued in order, each chained to the
       ciphertext of the block before it.
   * - ``pair_odd_slot_busy``
     - Only engine 0 has credits. A triple-DES session B holds the pair
       (0, 1) with blocks queued. Slots 2 to 7 hold sessions with blocks in
       flight, so slot 1 is the only slot with a zero count. Send a block of
       a new session A.
     - A waits, and takes no slot of B's pair while B has blocks queued, set
       aside or in flight.
   * - ``ucode_while_set_aside``
     - Session A (CBC encryption) has block 1 in flight (result held) and
       block 2 set aside. Send a ``UCODE`` beat and then block 3 of A.
     - The microcode word reaches the four engines only after block 2's
       final result, and block 3 runs after it with the new word.
   * - ``set_aside_holds_pairs``
     - Eight CBC-encryption sessions, each with one block in flight and one
       set aside, resident on one slot of each pair of engines 0 and 1. Send
       a block of a new triple-DES session.
     - The triple-DES block takes a pair on engine 2 or 3, and every result
       leaves.

The dispatch case ``context_write`` is the directed test for the wrong
residency rules. It sends a ``CHAIN`` write, then a ``KEY_LO`` and a ``MODE``
write, between blocks of one session and counts the session's key loads,
three under release 1.4's rule and two under release 1.5's, because the
``CHAIN`` write keeps the key. A ``MODE`` write that changes the key size with
no key write, as in the counterexample of ``MODE_CLEARS``, has no directed
case in release 1.4's tests.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. From the
repository root, ``make model`` takes about 4 minutes (218 s) and ``make
model-findings`` about 2 (95 s), with four verifiers at once. Each run prints
its configuration, its result, its state count and time, and how often each
case was reached. The verifiers and their
logs are written to ``build/murphi/``, where a failing run's log holds the
counterexample trace.

Run the models through ``model/murphi/run_model.sh`` (or make), not by
compiling a model file alone. The runner sets the configuration, removes the
cases that a configuration cannot reach, pins the thread count and reads the
verdict. A bare run of a model in its default configuration reports as not
hit the cases that only other configurations reach, such as back-to-back CTR
blocks in the pipeline model and the four-slot cases in the message model.
