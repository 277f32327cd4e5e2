Emmerich-CE crypto tile specification
=====================================

The Emmerich-CE crypto tile is a four-engine reconfigurable block-cipher
processor that sits at one NoC stop. Blocks from up to 256 interleaved
sessions enter on a 128-bit credit-based ingress stream, are chained and
queued by the session dispatch partition, run through one of four identical
cipher engines and leave on a matching egress stream. Typed configuration
beats on the same stream load the engines' microcode and permutation
patterns and the sessions' contexts. The ciphers are AES-128, AES-256, SM4,
Camellia-128, Camellia-256 and triple DES, each in ECB, CBC, CFB, OFB and CTR
mode in both directions.

The tile is built in ASAP7 as three levels. Release 1.3 is the 900 MHz
grade (a 1.111 ns period). Releases 1.0 to 1.2 were built at 800 MHz, and
release 1.2 can still be built from its commit (4a888a9). The specification's
limits allow a period of up to 1.25 ns, so a level that passes at 1.111 ns
also meets the 800 MHz grade. Both partitions are hardened once and placed as
macros, and the four engines share one netlist and one layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (plan)
     - Macros
     - Routing layers
   * - ``crypto_tile``
     - ``crypto_tile``
     - top
     - 10,000
     - none of its own
     - M1 to M7, power on M8 and M9
   * - ``session_dispatch``
     - ``session_dispatch``
     - ``u_dispatch``
     - 21,000
     - 6
     - M1 to M6
   * - ``cipher_engine``
     - ``cipher_engine``
     - ``u_engine_0`` to ``u_engine_3``
     - 23,000
     - 6 each
     - M1 to M5

The ports, beat formats and control fields are given in the interface
document (doc/interface.rst). The engine's instruction set and microcode are
given in the engine document (doc/engine.rst), and the model-checked ordering
rules of dispatch in the protocol document (doc/protocol.rst).

Synthesized sizes
-----------------

The first syntheses set the engine's ``LRF_DEPTH`` to 8, because 8 entries
give 23,362 engine cells against the planned 23,000 and 16 entries give
26,823. The microcode uses four entries of each file and thread, so both
threads fit in 8 entries and no cycle figure moves. The top's own logic came
out smaller than planned, so its planned size is now 8,000 cells. The
specification's limits keep the cells bars of the locked files.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesized (cells)
   * - ``cipher_engine``
     - 23,000
     - 23,734 (``LRF_DEPTH`` 8, registered configuration writes)
   * - ``session_dispatch``
     - 21,000
     - 20,050 (with clock gates inferred in synthesis)
   * - ``crypto_tile`` own
     - 8,000 (was 10,000)
     - 7,723 (9,377 from release 1.6, with merge buffers of 6 entries)
   * - tile with four engines
     - about 121,000
     - 122,709

Clock and modes
---------------

There is one clock, ``clk``, with no asynchronous input and no crossing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
     - Purpose
   * - ``func``
     - 1.111 ns (1.25 ns up to release 1.2)
     - ``scan_en`` = 0, ``scan_in`` = 0
     - mission mode
   * - ``shift``
     - 10 ns
     - none
     - scan load, capture and unload

``scan_en`` is left free in ``shift``, so that shift and capture paths and
the ``scan_en`` tree are timed at 10 ns and the clock gates pass edges in the
timer. The scan inputs reach only scan data pins, which ``scan_en``
deselects in ``func``, so they are held low there at every level and timed
in ``shift`` alone. Setup uncertainty is 35 ps and hold uncertainty 10 ps in
both modes. Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip
variation, and hold at FF too.

Reset
-----

``rst_n`` is active low and synchronous. The top registers it in two flops
next to its pin and sends the registered reset to each partition, which
registers it again at its port. While a level's registered reset is asserted:

- every valid bit, counter, credit counter, state register, residency entry,
  in-flight bit and slot ready bit of that level is cleared;
- no port of the level accepts a transfer, and the level returns no credit;
- ``egr_valid`` is low;
- every ``clock_gate`` wrapper of the level is open, so registers behind
  clock gates see the reset.

``egr_valid`` and ``ing_credit`` are low from the third cycle after ``rst_n``
falls. The stop, reset with the tile, ignores them before.

Data registers without a valid bit and the SRAM contents are not reset. The
context, microcode and pattern macros keep their contents through a reset,
and their contents after power-up are undefined, so you must load the
microcode, the patterns and each session's context before its first block.
A block of a session whose context was never written still returns exactly
one egress beat, with undefined data. A block or context write that was
accepted and not yet answered when the reset came is lost, with its egress
beat. Its session's chaining value or counter and its mode word are then
undefined, so you must write the session's context again before its next
block.

The minimum reset length is 16 cycles of ``clk`` at the pin. It covers the
two reset flops of the top, the port register of each partition and the
longest pipeline that must drain its valid bits (the engine's six stages),
with margin. A shorter reset is not supported.

After the registered reset of a receiver ends, the receiver returns one
credit for each entry of its buffer, one pulse a cycle. Every sender's credit
counter starts at zero. At the tile's ingress the first of the eight initial
credits comes 17 cycles after ``rst_n`` rises at the pin (the cycle in which it
is first high is cycle 0). The NoC stop's port must be reset together with the
tile: ``rst_n`` and the stop's port reset are asserted together, and the stop's
reset must end no later than 8 cycles after ``rst_n`` rises, so that it sees
every initial credit. The stop must return no egress credit in the cycle in
which ``rst_n`` rises or the next. The tile does not accept an ingress beat
before it has returned a credit for it, and it sends no egress beat before
the stop has returned an egress credit. A reset of the tile alone, with the
stop still holding credits, is not supported, because the stop's credit count
would then exceed the tile's buffer.

Streams and credits
-------------------

The tile's ingress buffer has 8 entries. It covers a credit loop of up to 8
cycles at one beat a cycle: the credit register at the pin, the stop's
response and the port register. The stop may send a beat in the cycle in
which the credit pulse for it is on ``ing_credit``. Inside the tile every
interface between levels also uses credits, with the depths below, and each
receiver returns its initial credits after its reset as above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Receiver buffer
     - Entries
   * - ingress pins to the top
     - ingress buffer
     - 8
   * - top to dispatch (``in_``)
     - dispatch input buffer
     - 4
   * - dispatch to engine K (``reqK_``)
     - engine input buffer
     - 6
   * - engine K to the egress merge (``rsp_``)
     - merge buffer K
     - 6
   * - egress merge to dispatch (``done_``)
     - done queue
     - 8
   * - top to the NoC stop (egress)
     - the stop's buffer
     - set by the stop, 1 to 1,023

Ordering
--------

Results of one session leave in the order of its blocks. Results of
different sessions may leave in any order. Wherever requests meet on one
resource, the outcome is given below.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two blocks of one session
     - They are processed in arrival order on the session's engine. A later
       block of a chained mode (CBC and CFB encryption, OFB) waits in the
       set-aside queue until the earlier block's result has updated the
       chaining value. Blocks of ECB, CTR, CBC and CFB decryption read and
       update the chaining value or counter in arrival order at the lookup,
       through the forwarding register when they are back to back.
   * - A context write and a block of its session
     - The write waits until the session has no block in the lookup
       pipeline, queued, set aside or in flight, so every earlier block uses
       the old context and every later block the new one. A ``KEY_LO``,
       ``KEY_HI`` or ``MODE`` write clears the session's residency, so the
       next block loads the new key. Release 1.4 clears it on a ``CHAIN``
       write too; from release 1.5 a ``CHAIN`` write keeps it (see Residency
       rule (release 1.5)).
   * - A microcode or pattern load and any block
     - The load waits until no block is in the lookup pipeline, queued, set
       aside or in flight in any engine. Every earlier block uses the old
       program and every later block the new one. The load is applied in all
       four engines. It also clears the residency of every key slot, so every
       later block carries ``key_follows`` and its key is expanded again by
       the new key program.
   * - Two sessions and one key slot
     - A slot is given to a new session only when it has no block queued, set
       aside or in flight. A block whose key must be loaded carries
       ``key_follows``, which clears the slot's ready bit on arrival at the
       engine, and the block starts only after the key has been expanded.
   * - A two-slot key (Camellia-256, triple DES) and a busy slot
     - The key takes an aligned pair 2k, 2k+1 only when both slots qualify.
       Evicting either slot of a pair clears both.
   * - Chaining updates and lookups on the single-port context store
     - Lookups start at most every other cycle and writes use the cycles
       between. Updates wait in the done queue, which returns a credit only
       when its update has been written, and a chained session's in-flight
       bit clears only after its write.
   * - Eight results released at once
     - The merge sends a result only with a done credit, so no update is
       lost however the egress credits arrive.
   * - Several engines and the egress merge
     - The merge serves the four merge buffers round-robin. The order
       between engines is free.
   * - Credits
     - A credit pulse and a transfer in the same cycle are both counted.

Triple DES
~~~~~~~~~~

A triple-DES block is one 64-bit block in bits [63:0] of a beat, with bits
[127:64] zero. Results, chaining values and the CTR counter (64 bits, or 32
with ``ctr32``) use the same bits. A beat never carries two 64-bit blocks. A triple-DES result does
not depend on bits [127:64] of its data beat and has them zero.

A triple-DES block reads bits [63:0] of the session's 128-bit chaining
value. Bits [127:64] after the block are given in the table below. They are
seen only when a ``MODE`` write alone switches the session to a 128-bit
cipher, whose next block then uses all 128 bits.

.. list-table:: Chaining value bits [127:64] after a triple-DES block
   :header-rows: 1

   * - Mode
     - Bits [127:64]
   * - ECB
     - unchanged
   * - CBC encryption, CFB encryption
     - zero
   * - CBC decryption, CFB decryption
     - bits [127:64] of the block's ``DATA`` beat
   * - OFB
     - zero
   * - CTR
     - unchanged

32-bit counter (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds bit [9] of the mode word, ``ctr32``. It acts in CTR mode
only. Every ingress sender writes reserved bits as 0, so a session that does
not ask for the 32-bit counter behaves exactly as in release 1.0.

.. list-table:: Counter block after a CTR block
   :header-rows: 1

   * - Cipher
     - ``ctr32`` = 0
     - ``ctr32`` = 1
   * - AES, SM4, Camellia
     - counter + 1 modulo 2^128
     - bits [31:0] + 1 modulo 2^32, bits [127:32] unchanged
   * - triple DES
     - bits [63:0] + 1 modulo 2^64, bits [127:64] unchanged
     - bits [31:0] + 1 modulo 2^32, bits [127:32] unchanged

A block steps the counter by the ``ctr32`` bit of the mode word that its own
lookup reads, and the next block of the session starts from the stepped
value, also when it takes that value from the forwarding register. A
``MODE`` write between two blocks of a session follows the context-write rule
under Ordering: every earlier block steps the counter by the old bit and
every later block by the new one. The write does not change the counter, so
a session that sets ``ctr32`` after a block whose step carried into bit [32]
keeps that carry. A ``CHAIN`` write sets a new counter block as before.
The 32-bit counter wraps without notice, so you must write a new counter
block or a new key before a session runs 2^32 blocks with ``ctr32``, or
counter blocks repeat.

Cipher engine
-------------

The engine follows the stream-processor organization of "Research of
High-Efficient Block Cipher Processor Based on Stream Architecture"
(sections 2.2 and 2.3). A VLIW sequencer fetches one 128-bit word a cycle
from the microcode store and drives four byte lanes. Each lane has 8 local
register files of ``LRF_DEPTH`` entries by 8 bits, a logic unit, a rotate
unit, a GF(2^8) multiplier and a fused XOR and S-box unit. Lanes fuse into 16
and 32-bit operations. AES, SM4 and Camellia share one GF(2^8) inversion core
in each lane through input and output affine maps. The eight DES S-boxes,
with the E expansion and the P permutation, form the DES round-function
unit beside it. A 128-bit Benes network of 13 stages of 64 switches is set
from one word read across the four pattern macros. The round-key store holds
the keys of 8 resident sessions, filled by key expansion in microcode.

The pipeline is fetch, decode, operand read with forwarding, two execute
stages (X1 and X2) and write-back. A word issued in cycle t may use the
result of any word issued in cycle t-2 or earlier. The X2 result reaches the
X1 input of the word issued two cycles later through the forwarding
multiplexer, so the critical loop of the engine is one XOR, one S-box and one
MixColumns in two cycles. Two block threads share the sequencer, so the
rounds of two blocks interleave and every cycle issues a diagonal.

Each key slot has a ready bit. A ``BLOCK`` beat with ``key_follows`` clears
it (both bits of a pair) when the beat is written into the engine's input
buffer, and the key program sets it when it ends. A block starts only when
its slot is ready and no beat ahead of it in the engine's block queue waits.

Cipher values 6 and 7 are reserved. A block of a session whose mode word
holds one gives one egress beat with undefined data and changes no other
session, as a block of a session whose context was never written does. Its
key and block programs start at unused jump-table words, which end the
program at once, and the engine takes round-key store writes from the key
thread only.

AES-128 schedule
~~~~~~~~~~~~~~~~

AES-128 needs 160 byte substitutions and the four lanes do four a cycle, so
40 cycles a block is the S-box bound. A round issues its four diagonals in
four cycles, and the next round can issue two cycles after the last one,
because the MixColumns result of the last diagonal reaches the next round's
first diagonal through the X1 forwarding path.

.. list-table:: One block alone
   :header-rows: 1

   * - Cycles after the thread starts
     - Issue
   * - 0 to 3
     - round 1, diagonals 0 to 3, reading the input block with K0
   * - 5r to 5r+3 (r = 1 to 8)
     - round r+1, diagonals 0 to 3
   * - 45 to 48
     - round 10, diagonals 0 to 3, into the output register with K10
   * - 49 to 52
     - pipeline drain and the result beat

The engine figure that the latency monitor reports counts from the engine's
input register to its output register and must not exceed 64 cycles. With
two blocks in flight, thread 0 issues four diagonals and leaves its one empty
cycle, which thread 1 fills, and every cycle issues a diagonal, so each block
takes about 80 cycles and the engine averages 40 cycles a block. Starting and
finishing a block use no S-box cycle, because the first round reads the
input block directly and the last round writes the output register directly.
The measured figures are in the engine document.

A block reserves room for its response beats in its merge buffer when it
starts, one entry, or two with ``chain_extra``, so that its DONE never waits
for a credit. A thread starts its next block when its previous block's DONE
issues, before that block's beats have left, so three blocks hold
reservations at once while the two threads' DONEs lie far apart, as they do
in a stream of one cipher. The merge buffer's 6 entries hold three blocks of
two beats, so such a stream keeps its rate in OFB, and AES-128 keeps 40
cycles a block in every mode. Across 32 interleaved AES-128 sessions, in
every mode and direction, the tile therefore sustains one block every 10
cycles. When the two threads' DONEs come within a few cycles of each other,
as blocks of two different ciphers can, a start may wait up to about 3
cycles for the credits of the earlier blocks' beats.

Session dispatch
----------------

Dispatch follows the two-level scheduling of "Stochastic job stream
scheduling method for cipher chip with multi-cryptography" (section 3), with
its association table (the residency table), association queue (the issue
queues) and intermediate-state store (the context store and the set-aside
queue).

.. list-table:: Dispatch pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - C2
     - input register, with a 4-entry input buffer bypassed when empty
   * - C3
     - the context macros capture the session address, residency search
   * - C4
     - context data, forwarding compare, engine and slot choice, the
       engine's input beat formed
   * - C5
     - request output register of the chosen engine, with its issue queue
       bypassed when empty

.. list-table:: Engine input by mode
   :header-rows: 1

   * - Mode
     - Input beat
     - Operand beat
     - Chaining value after the block
   * - ECB
     - block
     - none
     - unchanged
   * - CBC encryption
     - block XOR chain
     - none
     - the result (``chain_out``)
   * - CBC decryption
     - block
     - chain
     - the block
   * - CFB encryption
     - chain
     - block
     - the result (``chain_out``)
   * - CFB decryption
     - chain
     - block
     - the block
   * - OFB
     - chain
     - block
     - the raw cipher output (``chain_extra``)
   * - CTR
     - chain
     - block
     - the counter stepped as under 32-bit counter (release 1.1)

A session that is not resident is given the engine with the fewest blocks
queued and in flight among those with an eligible slot: a free slot, else
the least recently used slot with no block queued, set aside or in flight.
Free slots rank as less recently used than every resident slot, and which
free slot is taken is free. Its block beat is sent first with ``key_follows``, then its operand beat,
then two key beats formed from the same context read. A block for which no
slot qualifies stays at the input stage and is looked up again, and ready
set-aside blocks pass it, so a slot that only set-aside blocks keep busy is
always released whatever the depth of the set-aside queue.

A context write clears the residency of its session's slots (both slots of a
pair), so that the session's next block is looked up as a new session, is
given a slot by the rule above and loads its key. From release 1.5 this holds
for the key and mode writes only.

Residency rule (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the residency rule of dispatch in the metal layers alone,
on release 1.4's routed dispatch, with release 1.4's spare cells (see Spare
cells). Every other rule of dispatch, the engine choice by load, the one-slot
choice, the pair rules and every cycle latency stay as in release 1.4.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4
     - Release 1.5
   * - ``KEY_LO``, ``KEY_HI`` or ``MODE`` write
     - clears the session's residency
     - clears the session's residency (unchanged)
   * - ``CHAIN`` write
     - clears the session's residency
     - keeps it: the round keys do not depend on the chaining value
   * - The session's next block after a ``CHAIN`` write, when it was resident
     - not resident: a slot is chosen, the block carries ``key_follows`` and
       two key beats follow its operand beat
     - resident: it goes to its slot with no ``key_follows`` and no key
       beats, and takes the latency of a resident block
   * - A configuration load (microcode or pattern)
     - clears every slot
     - clears every slot (unchanged), so a ``CHAIN`` write after it finds
       the session not resident, and the next block loads its key
   * - A two-slot key (Camellia-256, triple DES) that needs a pair
     - the pair that holds the least recently used qualifying slot (free
       slots rank as less recently used than every resident slot, and which
       free slot is taken is free)
     - unchanged (free pair first waits for a base-layer release, below)
   * - Every ``engine_load`` at 0
     - engine 0 wins every choice while it has an eligible slot
     - unchanged (below)

A ``CHAIN`` write still waits, as every context write does, until its session
has no block in the lookup pipeline, queued, set aside or in flight, and it
still goes through the forwarding register, so the next block reads the new
chaining value. Only the clear of the residency changes. A ``KEY_LO`` write
followed by a ``CHAIN`` write leaves the session not resident, since the key
write cleared it, and the next block loads the new key. A ``MODE`` write that
changes the cipher, such as AES-128 to triple DES with no key write, clears
the residency, so the next block is looked up as a new session of the new
cipher: a two-slot cipher takes an aligned pair, and its key beats carry
what the key store holds for the session.

A software driver that sends one ``CHAIN`` write and a few blocks per packet
(a new IV or initial counter block for each packet) therefore loads a
session's key once while the session stays resident, where release 1.4
loaded it for the first block of every packet. A release 1.4 tile gives the
same results, only later.

**Free pair first.** A rule by which a two-slot key takes a wholly free
aligned pair in the engine that the load rule chose, before any pair that
holds a resident key, would keep more one-slot sessions resident. Written in
RTL it needs, in each of the four engines, a free term for each of the four
pairs, a term for "no pair is free" and four candidate gates, 44 gates ahead
of the pair register of C3. On release 1.4's routed dispatch it needs about
120 spare gates, because synthesis shares the first gates of the pair search
with the one-slot search, and those must be copied. The eight clusters within
the reach of the pair search hold 72 gates of two and three inputs. Release
1.5 therefore does not carry the rule, and it waits for a base-layer release.
The count, reach and slack are in the release 1.5 record (section "Free pair
first on the routed dispatch"). Any such rule must keep the invariant that the
pair search holds today: its candidate set is exactly the set of qualifying
pairs, so it is never empty while a pair qualifies, and the chosen pair's two
slots both qualify. Otherwise the search falls back to pair 0, which may be
busy. The dispatch testbench asserts at every pair choice that both slots of
the chosen pair qualify.

**Equal load.** Between packets every ``engine_load`` is 0, and the tie rule
puts the lower engine first, so engine 0 wins every choice while it has an
eligible slot. Past 8 sessions that each send a packet in turn, a new session
then evicts an idle key of engine 0 while engines 1 to 3 hold free slots, and
every packet loads its key again. The comparators of the load order are too
large for spare cells, so release 1.5 keeps the rule. A tie rule that prefers
free slots waits for a base-layer release. The packet workload measures both
sides of the limit, at 8 sessions and at more than 8.

Packet workload (release 1.5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The packet workload shows what the rule gains for a driver that writes a new
initial counter block for every packet. Sessions of AES-128 in CTR mode take
turns to send a packet, which is one ``CHAIN`` write followed by four blocks
back to back, and the tile is idle whenever a packet starts, so every
``engine_load`` is 0 at its first lookup. The figure
``packet_block_interval_cycles`` is the cycles from the cycle in which each
packet's first block is on the ingress pins to its last result at the egress
pins, summed over the packets and divided by their blocks. It counts from the
second round, once every session has sent a packet.

A packet whose key is resident takes 183 cycles. Its first block reaches the
input register of engine 0 after 6 cycles (see Latency budget), starts 2
cycles later, one after its operand beat, runs the 54 cycles of the AES-128
block program (engine document, Instruction-set simulator) and leaves the
egress pins 3 cycles after the engine's output register, 65 cycles in all.
The three other blocks take a lookup every other cycle and interleave on the
engine's two threads, so the instruction-set simulator with the engine's
start rules puts their results 38, 41 and 39 cycles apart.

A packet whose first block loads its key takes 107 cycles longer, 290 in all,
because every block of the packet waits for the key program. The two key
beats follow the operand beat by 2 cycles, the key program starts 3 cycles
after the second of them, and the block starts in the last of the 104 cycles
of the AES-128 key expansion (same section), where a resident block would
have started 1 cycle after its operand beat: 2 + 3 + 103 - 1 = 107 cycles.
With P blocks a packet, the figure is therefore 183 / P for packets that find
their key and (183 + 107) / P for packets that load it, which is 45.75 and
72.5 cycles for P = 4.

Every session's first packet finds an idle tile, so it goes to engine 0 (see
Equal load). At 8 sessions engine 0 holds all of them. In release 1.4 each
``CHAIN`` write clears its session's slot, which becomes the oldest, so each
packet's first block takes the same slot again and loads its key. In release
1.5 the key stays resident. Past 8 sessions each first block of a session
that is not resident evicts the least recently used key of engine 0, and with
the sessions taking turns that is always the key of the next session to send,
so every packet loads its key under both rules.

.. list-table:: Expected ``packet_block_interval_cycles``, four blocks a packet
   :header-rows: 1

   * - Sessions
     - Release 1.4
     - Release 1.5
   * - 8
     - 72.5, every packet loads its key
     - 45.75, every key stays resident
   * - 12
     - 72.5, every packet loads its key
     - 72.5, every packet loads its key

The bench prints the figure at 8 sessions as ``packet_block_interval_cycles``
and at 12 as ``packet_block_interval_cycles_12_sessions``, with the number of
packets whose first result came later than a resident block's
(``packet_key_loads`` and ``packet_key_loads_12_sessions``). It also checks
the cycle of every block's result against these derivations.

Latency budget
--------------

Cycle counts are for a block with no contention, from the ingress pins to the
far engine's input register, and from an engine's output register to the
egress pins. The limits are the specification's 9 and 5 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Ingress register
     - Level
   * - 1
     - ingress port register
     - top
   * - 2
     - dispatch input register (buffer bypassed when empty)
     - dispatch
   * - 3
     - context macros capture the session address
     - dispatch
   * - 4
     - context data used, engine chosen, input beat formed
     - dispatch
   * - 5
     - dispatch output register (queue bypassed when empty)
     - dispatch
   * - 6
     - station register for the far pair
     - top
   * - 7
     - engine input register
     - engine

.. list-table::
   :header-rows: 1

   * - Cycle
     - Egress register
     - Level
   * - 0
     - engine output register
     - engine
   * - 1
     - merge buffer register
     - top
   * - 2
     - egress station beside the merge, in the top north region
     - top
   * - 3
     - egress port register
     - top

Two ingress cycles are spare for a lookup that waits one cycle for the
context port and for timing fixes, and two egress cycles for timing fixes.

Port budgets
------------

Every partition port is registered inside the partition, so no combinational
path crosses a partition edge. A partition keeps at most 30% of the period
between a port and its register, which is 333 ps of 1,111 ps (375 ps of
1,250 ps up to release 1.2). The partition's SDC therefore sets an input
delay and an output delay of 778 ps on every signal port, counted from the
mean clock arrival at its registers. The top owns the remaining 778 ps of
each crossing, minus the partition's clock insertion difference, which the
top's clock tree balances. The top's clock tree balances the partitions'
registers against the top's own at the fast corner, where hold is timed, to
within about 20 ps, so at the slow corner they arrive 50 to 80 ps after the
top's own, which the setup budgets of the buses cover. The top's own stream
budgets are given in ps and did not change with the period.

.. list-table::
   :header-rows: 1

   * - Level and ports
     - Input delay, max (ps)
     - Output delay, max (ps)
     - Minimum delays (ps)
   * - ``crypto_tile`` ``ing_*``
     - 500
     - 625
     - 0
   * - ``crypto_tile`` ``egr_*``
     - 625
     - 550
     - 0
   * - ``crypto_tile`` ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
       (``func``, where ``scan_en`` and ``scan_in`` are held at 0)
     - 625
     - 625
     - 0
   * - ``crypto_tile`` every port (``shift``)
     - 5,000
     - 5,000
     - 0
   * - partitions, every signal port (``func``)
     - 778
     - 778
     - by group, below
   * - partitions, every signal port (``shift``)
     - 7,000
     - 7,000
     - by group, below

The minimum delays of the partitions come from the top as built. An input
group's minimum is the earliest that the top brings new data to any of its
pins, counted from the partition's mean clock arrival, less allowances for
the next layout of the top. An output group's minimum is minus the time after
the partition's mean clock arrival until which the top's capture registers
need the data held, less 5 ps for the next layout. Both are found at FF and at
SS in both modes, each corner counted from the partition's own mean arrival
there. The least figure over both corners and over the layouts of the top
that the derivation reads is rounded down to a multiple of 5 ps. A minimum
may be below 0 ps:

- A negative input minimum lets the top bring new data before the
  partition's mean clock arrival, and the partition repairs hold for it.
- A negative output minimum makes the partition hold its outputs that long
  past its mean clock arrival, because the top's capture registers need it.

Up to release 1.2 the derivation stopped at 0 ps. A 0 ps output minimum
promises the top nothing past the partition's clock edge, and a 0 ps input
minimum at the scan inputs asked the top for more than it brings.

An input group's figure is the sum of these terms, taken at the pin where the
sum is least:

.. list-table::
   :header-rows: 1

   * - Term
     - How it is counted
   * - Launch clock
     - early clock arrival of the launching register, or of the top's
       reference register for a tile input, against the partition's mean
       early register arrival, and never later than -20 ps, the balance that
       the top's tree aims for (a layout that launches earlier counts as
       measured)
   * - Clock to output
     - the launching register's clock-to-output delay, early, with the 5%
       derate
   * - Route
     - from the register output or tile input to the partition pin, early,
       with the 5% derate
   * - Derate
     - minus the late arrival less the early arrival at the partition's clock
       pin, which is the top's 5% derate on its own tree, without the credit
       for the path that it shares with the launching register
   * - Later layout
     - minus a fifth of the route, and at least 5 ps
   * - Rounding
     - down to a multiple of 5 ps

A partition's own timing counts its input delay from the early arrival at its
reference register, so the sum above is what that register's early arrival
can assume. The fifth of the route comes from the rebuild that first used
these minimums (run budget-1), in which the top's new layout shortened the
engine's ``scan_en`` route by 16% and dispatch's ``rst_n`` route by 11%. The
reset minimums are set to 0 ps in both partitions (design review row 43),
because the reset nets are buffer trees that each layout of the top builds
anew, and no reset figure has held from one layout to the next.

``scan_en`` and the scan inputs are held at 0 in ``func`` at every level, so
each takes its figure from ``shift``. The constraints give ``scan_en`` the
same minimum in both modes, and the scan inputs their minimum in ``shift``
only (0 ps in ``func``, where nothing times them). The scan inputs had a
negative minimum in ``func`` too at first, and the partitions then padded
the scan-in paths for hold, which broke their functional setup (design
review row 51). The partition views are written from the functional
constraints, so they have no arc at ``scan_en`` or at the scan inputs. The
top's sign-off on the views and the top's own hold repair never see those
pins, and only flat timing in ``shift`` at FF and SS (``make flat-timing``)
and the budget check below time them against what the top delivers.

Release 1.3's minimums were derived again at 1.111 ns, in both modes at FF
and SS, because the baseline top at 1.111 ns, laid out with release 1.2's
minimums (run grade-base-1), did not give them. It brought dispatch's
ingress 24.7 ps after dispatch's mean clock arrival against a 25 ps minimum,
its request credits 3.2 ps against 5 ps and its ``scan_en`` 212.5 ps against
235 ps, all at FF. It brought the scan inputs 33 ps (FF) to 75 ps (SS) before
the mean arrival, under their 0 ps minimum, and needed every partition output
held 9 to 49 ps past it, where a 0 ps output minimum promises nothing. The
three input minimums are therefore lowered, the outputs have negative
minimums, and the scan inputs are budgeted in ``shift`` (design review row
50). The next top (run grade-budget-3) brought the engine's ``rsp_credit``
22.6 ps at FF, and the scan inputs 83.6 ps (engine) and 89.3 ps (dispatch)
before the mean arrival at SS, once the top's own hold repair no longer padded
the scan routes against the partitions' functional views. Those three
minimums were lowered once more, to 20, -85 and -90 ps, and the top after
that (run grade-budget-4) brought four other groups under theirs, with
dispatch's ``scan_en`` 124 ps sooner than in grade-budget-3.

The top's own layout therefore moves each figure by more than the later-layout
term allows. Each minimum is now the least figure over the three tops of runs
grade-base-1, grade-budget-3 and grade-budget-4 at FF and SS, less the
group's spread between them and at least 10 ps, rounded down to 5 ps
(``scripts/port_budgets.py`` with several flat timing folders). The engine's
reset and dispatch's scan outputs keep 0 ps, below their figures of 10 and
5 ps, because release 1.2 gave them 0 ps and a lower minimum is always met.

Release 1.4's minimums come from the same derivation over the tops of runs
grade-base-1 and grade-budget-4 and the first top with spare cells (run
spare-trial-1), whose pin reports are kept. Grade-budget-3's pin reports were
not kept, so its figures enter through release 1.3's minimums, and no
minimum is raised. The top with spares met every release 1.3 minimum, but it
widened the spread of five groups, and those go lower: the engine's scan
outputs to -5 ps, dispatch's requests to -55 ps, its request credits to
-25 ps, its ``done_credit`` to -40 ps and its reset to -25 ps.

The tops laid out after that on the new minimums are held to them by ``make
check-budgets`` and are not added to the derivation wholesale. Each new top
widens some group's spread, so a derivation that took in every later top
would lower the minimums with each layout and never settle. The top of run
spare-trial-2 met every minimum, and taken in whole it would have moved
dispatch's reset to -80 ps and its ``done`` inputs to -30 ps. The top of run
spare-trial-3 brought two groups short, dispatch's ingress at SS (4.2 ps
against 10 ps, its ingress buffer clocked 84 ps before dispatch's mean
arrival) and the engine's ``scan_en`` at FF (53.9 ps against 60 ps, the top's
``scan_en`` route to ``u_engine_2`` half as long as before). Those two
groups alone were derived again with that top added, as the rule below
says, and went to -25 ps and -35 ps.

.. list-table:: Minimum delays of the partitions, release 1.4, in ps
   :header-rows: 1

   * - Partition and group
     - Ports
     - Dir
     - ``func``
     - ``shift``
     - Release 1.3
   * - engine request
     - ``req_valid``, ``req_data``, ``req_ctrl``
     - in
     - -10
     - -10
     - -10
   * - engine request credit
     - ``req_credit``
     - out
     - -50
     - -50
     - -50
   * - engine response
     - ``rsp_valid``, ``rsp_data``, ``rsp_ctrl``
     - out
     - -65
     - -65
     - -65
   * - engine response credit
     - ``rsp_credit``
     - in
     - 10
     - 10
     - 10
   * - engine reset
     - ``rst_n``
     - in
     - 0
     - 0
     - 0
   * - engine scan enable
     - ``scan_en``
     - in
     - -35 (held at 0)
     - -35
     - 60
   * - engine scan input
     - ``scan_in``
     - in
     - 0 (held at 0)
     - -115
     - -115
   * - engine scan output
     - ``scan_out``
     - out
     - -5
     - -5
     - 0
   * - dispatch ingress
     - ``in_valid``, ``in_data``, ``in_sb``, ``in_kind``
     - in
     - -25
     - -25
     - 10
   * - dispatch ingress credit
     - ``in_credit``
     - out
     - -50
     - -50
     - -50
   * - dispatch requests
     - ``reqK_valid``, ``reqK_data``, ``reqK_ctrl``
     - out
     - -55
     - -55
     - -50
   * - dispatch request credits
     - ``reqK_credit``
     - in
     - -25
     - -25
     - -20
   * - dispatch done
     - ``done_valid``, ``done_data``, ``done_ctrl``
     - in
     - -10
     - -10
     - -10
   * - dispatch done credit
     - ``done_credit``
     - out
     - -40
     - -40
     - -25
   * - dispatch reset
     - ``rst_n``
     - in
     - -25
     - -25
     - -10
   * - dispatch scan enable
     - ``scan_en``
     - in
     - 45 (held at 0)
     - 45
     - 45
   * - dispatch scan input
     - ``scan_in``
     - in
     - 0 (held at 0)
     - -130
     - -130
   * - dispatch scan output
     - ``scan_out``
     - out
     - 0
     - 0
     - 0

Both partitions' constraints and sign-off configurations carry these
figures. Where one partition drives the other (dispatch's requests to
engines 0 and 1, and their credits back), the input figure counts the
driving register's clock-to-output delay as measured (28 to 30 ps at FF in
release 1.1). The driving partition's negative output minimum now promises
at least that much, which its 0 ps minimum in release 1.2 did not.

The balance of -20 ps is what the top's tree aims for at FF, and no check
holds it, since the top's sign-off counts the skew of its own registers only.
The layouts of runs budget-2 and budget-3 launched some ``done_data`` bits
and ``req3_credit`` up to 22.8 ps before dispatch's mean arrival, and the sum
then takes the measured figure.

``scripts/port_budgets.py`` derives the minimums from the top's flat timing.
``make flat-timing`` writes, beside its summary, a file
``MODE-CORNER.pins.txt`` with each partition instance's mean early and late
register arrival, the early and late arrival at its clock pin, and for every
partition pin the earliest arrival, the path that brings it, the hold
requirement behind each output pin and the pin's hold slack. The script
fails on a missing report, a line it can't read, or a port group without a
timed pin. With ``--check`` (``make check-budgets``, which ``make signoff``
runs after flat timing) it holds the top as built to the committed
minimums. It reads each group's minimum from the partitions' constraints in
both modes, fails where a sign-off configuration gives a group another
minimum, and fails where the top brings any group of either partition sooner
than its minimum, in either mode at FF or SS, counted as the derivation
counts it before rounding. Every group is judged, those at 0 ps and below
too. The check failed on release 1.2's top (run check-budgets-1) and on the
baseline top at 1.111 ns with release 1.2's minimums (run grade-base-1).

A minimum derived from earlier layouts of the top is an aim for the next
one, not a figure that every layout gives. If a new layout of the top
brings a group sooner than its minimum, ``make check-budgets`` fails, and
you either repair the top or derive the minimum again and rebuild the
partition.

Release 1.2's derivation
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 derived its minimums at 1.25 ns from the top's flat timing at FF
alone, on release 1.1's top and that of run budget-2, and no minimum went
below 0 ps (run budget-derive, ``runs/port_budgets.rst``):

.. code-block:: sh

   # link build/release-1.1/{cipher_engine,session_dispatch} to release 1.1's
   # partition folders, and build/release-1.1/crypto_tile/{final.def,views} to its top
   make flat-timing-func-fast flat-timing-shift-fast BUILD=build/release-1.1 NUM_THREADS=4
   # build/budget-2/flat holds build/crypto_tile/flat of run budget-2
   python3 scripts/port_budgets.py build/release-1.1/crypto_tile/flat build/budget-2/flat

The table gives the terms at the binding pin of release 1.1's top, the sums
of both layouts and the minimum that release 1.2 committed. The shift mode
gives the same figures.

.. list-table:: Release 1.2's minimum input delays at FF, at 1.25 ns (run budget-derive), in ps
   :header-rows: 1

   * - Partition and group
     - Binding pin in release 1.1, launched from
     - Launch clock (measured)
     - Clock to output
     - Route
     - Derate
     - Later layout
     - Sum, release 1.1
     - Sum, budget-2
     - Minimum
   * - engine request
     - ``u_engine_0/req_data[126]``, dispatch's request port
     - -20.0 (+0.2)
     - 27.9
     - 20.5
     - -19.9
     - -5.0
     - 3.5
     - 4.2
     - 0
   * - engine response credit
     - ``u_engine_0/rsp_credit``, the merge buffer
     - -20.0 (-10.9)
     - 40.7
     - 32.4
     - -19.9
     - -6.5
     - 26.7
     - 25.4
     - 25
   * - engine reset
     - ``u_engine_1/rst_n``, the reset register
     - -20.0 (-9.3)
     - 34.4
     - 142.0
     - -19.9
     - -28.4
     - 108.1
     - 74.8
     - 0 (row 43)
   * - engine scan enable
     - ``u_engine_3/scan_en``, the tile pin
     - -20.0 (-8.0)
     - 0
     - 213.2
     - -19.4
     - -42.6
     - 131.2
     - 91.0
     - 90
   * - engine scan input
     - ``u_engine_0/scan_in[8]``, the tile pin
     - -20.0 (-14.4)
     - 0
     - 16.0
     - -19.9
     - -5.0
     - -28.9
     - -29.3
     - 0
   * - dispatch ingress
     - ``u_dispatch/in_sb[7]``, the ingress buffer
     - -20.0 (-6.6)
     - 40.0
     - 33.3
     - -18.2
     - -6.7
     - 28.4
     - 25.5
     - 25
   * - dispatch request credits
     - ``u_dispatch/req0_credit``, engine 0's input buffer
     - -20.0 (+0.3)
     - 30.1
     - 20.3
     - -18.2
     - -5.0
     - 7.1
     - 5.8
     - 5
   * - dispatch done
     - ``u_dispatch/done_data[42]``, the egress merge
     - -20.0 (-15.9)
     - 43.9
     - 13.6
     - -18.2
     - -5.0
     - 14.3
     - 11.7
     - 5 (row 46)
   * - dispatch reset
     - ``u_dispatch/rst_n``, the reset register
     - -20.0 (-10.7)
     - 34.4
     - 252.9
     - -18.2
     - -50.6
     - 198.4
     - 43.4
     - 0 (row 43)
   * - dispatch scan enable
     - ``u_dispatch/scan_en``, the tile pin
     - -20.0 (-14.1)
     - 0
     - 359.5
     - -18.2
     - -71.9
     - 249.3
     - 335.9
     - 235 (row 44)
   * - dispatch scan input
     - ``u_dispatch/scan_in[10]``, the tile pin
     - -20.0 (-14.1)
     - 0
     - 14.1
     - -18.2
     - -5.0
     - -29.2
     - -16.0
     - 0

The engine's request group got no budget, because the near pair takes its
request straight from dispatch's output registers across the 12 um channel,
and the scan inputs got none, because their sums were below 0 ps. Dispatch's
request credits got 5 ps from the clock-to-output delay of the engine's port
register (28 to 30 ps at FF), which the engine's 0 ps output minimum did not
promise.

The reset minimums were the least certain, and release 1.2 set them to 0 ps
(design review row 43). In the layouts built with the derived minimums (run
budget-4) the top brought every group's data at least as late as its minimum,
except the engine's ``rst_n``, which came 4.7 ps sooner. The least route to
an engine's ``rst_n`` fell from 142.0 ps in release 1.1 to 64.3 ps in
budget-4, far more than the fifth that the later-layout term allows, and the
next rebuild after release 1.1 (run budget-2) brought ``rst_n`` to dispatch
through 61 ps of route instead of 253 ps. Two more minimums followed the
review. Dispatch's ``scan_en`` took 235 ps, under the least sum over the five
layouts of the top built by then (236.1 ps in budget-3, row 44), and
dispatch's ``done`` group took 5 ps, because hold at SS bound it there
(5.4 ps in budget-2, row 46). The last column of the table gives the
minimums that release 1.2 committed. The derivation's own rounding gave 70,
40, 245 and 10 ps for these four groups.

Release 1.2's derivation read FF alone, though hold is also timed at SS.
There the partitions' registers are clocked 40 to 70 ps after the top's
launching registers, while the launching register's clock-to-output and the
route mostly grow more than that. Every group with a minimum above 0 ps had a
larger sum at SS than at FF in the four layouts whose slow corner was
reported (budget-1 to budget-4), except dispatch's ingress in budget-1
(25.5 ps at SS) and dispatch's ``done`` in budget-1 and budget-2 (6.1 and
5.4 ps at SS). The scan inputs, whose minimum was 0 ps, fell to -81.2 ps at
SS.

Release 1.2 kept every output minimum at 0 ps, and the top's repair at its
capture registers covered what the top needed past the partitions' mean
clock arrival. In release 1.1 the top needed the outputs held until 20 to
26 ps after it, and ``done_credit`` until 3 ps before it. In run budget-4
``in_credit`` needed 37.7 ps after it, while the engine's ``scan_out`` and
dispatch's ``done_credit`` needed 1.5 ps and 27.0 ps before it. The top's
sign-off on the views checked this, because each view's output arc carries
the partition's own clock-to-output.

The top of release 1.2's run signoff-make-6 brought three groups sooner than
their minimums: the engine's ``rsp_credit`` at 22.1 ps against 25 ps,
dispatch's ingress at 24.4 ps against 25 ps, and dispatch's ``scan_en`` at
166.4 ps against 235 ps. Each was still met at the partition pins, with
24.4 ps, 45.4 ps (41.2 ps flat) and 263.8 ps of hold slack, because the
partitions' own paths kept more than their minimums asked, and the views and
flat timing checked every one of them (design review row 49).

Budgets by interface
~~~~~~~~~~~~~~~~~~~~

The table gives each interface's share of the period inside its level, the
delays that the level's constraints set outside it, and what sits at the other
end of the wire with the top's share of that hop. The hops and their lengths
are given in the bus plan (doc/bus_plan.rst). The slack columns are the worst
port slack that sign-off measured in the functional mode, setup at SS and hold
at FF, as ``scripts/port_slack.py build/signoff/LEVEL`` reads it from the
sign-off run. The last column is the top's worst hold slack at FF at the
partition pins of each interface, on the views as ``scripts/port_slack.py
--partition-pins`` reads it from the top's sign-off run, and flat as
``scripts/port_budgets.py`` prints it from ``build/crypto_tile/flat``. The
top's sign-off report keeps only the worst path of each endpoint, so an output
interface whose paths are nowhere the worst has no figure on the views.

The slack figures are those of run signoff-make-7 (commit 7e773de), from the
sign-off runs of ``make signoff`` at every level and its ``make flat-timing``.
The scan inputs are held in the functional mode, so their rows give the
``shift`` figures, and the views have no arc at them. Every port met its
budget at every level. The tightest were dispatch's ``done`` hold (0.7 ps),
its request credit hold (4.0 ps) and its request output hold (5.2 ps) at FF,
where the negative minimums have the partition pad its ports, dispatch's
``done`` setup (15.7 ps) and the engine's response setup (25.1 ps) at SS,
and the top's ingress hold (6.2 ps) at FF.

.. list-table:: Budgets by interface at 1.111 ns, with the slacks of run signoff-make-7
   :header-rows: 1

   * - Level
     - Interface (ports)
     - Dir
     - Inside (ps)
     - Outside delay, max (ps)
     - Outside delay, min (ps)
     - Other end, top's share of the hop (ps)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
     - Top's hold slack at the pins, FF, views and flat (ps)
   * - ``cipher_engine``
     - request (``req_valid``, ``req_data``, ``req_ctrl``)
     - in
     - 333
     - 778
     - -10
     - dispatch output register, 445 (engines 0 and 1); far-pair station,
       778 (engines 2 and 3)
     - 44.9
     - 15.4
     - 73.8 and 73.8
   * - ``cipher_engine``
     - request credit (``req_credit``)
     - out
     - 333
     - 778
     - -50
     - dispatch credit register, 445; far-pair station, 778
     - 95.8
     - 25.4
     - 67.3 and 66.8
   * - ``cipher_engine``
     - response (``rsp_valid``, ``rsp_data``, ``rsp_ctrl``)
     - out
     - 333
     - 778
     - -65
     - merge buffer, 778
     - 25.1
     - 21.0
     - 62.3 and 62.8
   * - ``cipher_engine``
     - response credit (``rsp_credit``)
     - in
     - 333
     - 778
     - 10
     - merge buffer, 778
     - 101.8
     - 21.1
     - 61.3 and 61.3
   * - ``cipher_engine``
     - reset (``rst_n``)
     - in
     - 333
     - 778
     - 0
     - top reset register, 778
     - 98.1
     - 16.5
     - 182.5 and 182.5
   * - ``cipher_engine``
     - scan (``scan_en``, ``scan_in``)
     - in
     - 333
     - 778
     - 60 (``scan_en``), -115 (``scan_in``, ``shift`` only)
     - tile pins
     - 1,341.1 (``shift``)
     - 21.4 (``shift``)
     - none; 186.4 (``scan_en``) and 129.6 (``scan_in``) flat in ``shift``
   * - ``cipher_engine``
     - scan (``scan_out``)
     - out
     - 333
     - 778
     - 0
     - tile pins
     - 135.2
     - 39.9
     - 63.1 and 63.5
   * - ``session_dispatch``
     - ingress (``in_valid``, ``in_data``, ``in_sb``, ``in_kind``)
     - in
     - 333
     - 778
     - 10
     - ingress buffer behind the ingress port register, 778
     - 33.5
     - 11.2
     - 64.9 and 58.3
   * - ``session_dispatch``
     - ingress credit (``in_credit``)
     - out
     - 333
     - 778
     - -50
     - ingress buffer, 778
     - 108.7
     - 27.2
     - none and 73.9
   * - ``session_dispatch``
     - requests (``reqK_valid``, ``reqK_data``, ``reqK_ctrl``)
     - out
     - 333
     - 778
     - -50
     - engine input register, 445 (K = 0, 1); far-pair station, 778
       (K = 2, 3)
     - 74.4
     - 5.2
     - 47.7 and 47.6
   * - ``session_dispatch``
     - request credits (``reqK_credit``)
     - in
     - 333
     - 778
     - -20
     - engine, 445; far-pair station, 778
     - 27.5
     - 4.0
     - 79.2 and 79.2
   * - ``session_dispatch``
     - done (``done_valid``, ``done_data``, ``done_ctrl``)
     - in
     - 333
     - 778
     - -10
     - egress merge, 778
     - 15.7
     - 0.7
     - 48.8 and 48.8
   * - ``session_dispatch``
     - done credit (``done_credit``)
     - out
     - 333
     - 778
     - -25
     - egress merge, 778
     - 157.7
     - 31.2
     - 64.1 and 63.9
   * - ``session_dispatch``
     - reset (``rst_n``)
     - in
     - 333
     - 778
     - -10
     - top reset register, 778
     - 60.0
     - 22.2
     - 256.6 and 256.6
   * - ``session_dispatch``
     - scan (``scan_en``, ``scan_in``)
     - in
     - 333
     - 778
     - 45 (``scan_en``), -130 (``scan_in``, ``shift`` only)
     - tile pins
     - 1,374.9 (``shift``)
     - 16.4 (``shift``)
     - none; 384.6 (``scan_en``) and 125.1 (``scan_in``) flat in ``shift``
   * - ``session_dispatch``
     - scan (``scan_out``)
     - out
     - 333
     - 778
     - 0
     - tile pins
     - 92.2
     - 45.0
     - 76.4 and 76.9
   * - ``crypto_tile``
     - ingress (``ing_valid``, ``ing_data``, ``ing_sb``)
     - in
     - 611
     - 500
     - 0
     - NoC stop
     - 208.0
     - 6.2
     - none
   * - ``crypto_tile``
     - ingress credit (``ing_credit``)
     - out
     - 486
     - 625
     - 0
     - NoC stop
     - 253.0
     - 80.0
     - none
   * - ``crypto_tile``
     - egress (``egr_valid``, ``egr_data``, ``egr_sb``)
     - out
     - 561
     - 550
     - 0
     - NoC stop
     - 236.4
     - 63.9
     - none
   * - ``crypto_tile``
     - egress credit (``egr_credit``)
     - in
     - 486
     - 625
     - 0
     - NoC stop
     - 150.5
     - 26.6
     - none
   * - ``crypto_tile``
     - reset (``rst_n``)
     - in
     - 486
     - 625
     - 0
     - chip reset
     - 108.2
     - 32.6
     - none
   * - ``crypto_tile``
     - scan (``scan_en``, ``scan_in``)
     - in
     - 486
     - 625
     - 0
     - chip scan controller
     - 3,330.1 (``shift``)
     - 12.5 (``shift``)
     - none
   * - ``crypto_tile``
     - scan (``scan_out``)
     - out
     - 486
     - 625
     - 0
     - chip scan controller
     - 131.6
     - 63.1
     - none

A partition-to-partition hop (the near pair's requests and their credits)
has no register of the top, so the top's share is what the two 333 ps shares
leave of the period, 445 ps. Every other hop ends at a register of the top and
gives the top 778 ps. The setup uncertainty of 35 ps and the capturing flop's
setup time come out of the top's share. In the ``shift`` mode the same 30%
rule leaves each partition 3 ns of the 10 ns period, so the functional figures
bind.

Floorplan
---------

The top is a rectangle of 440.0 um by 291.9 um (1.51:1) with the long side
south. Every stream pin sits on the south edge in the order of the interface
document. Each partition's scan pins sit on the die edge nearest that
partition's own scan pins and beside them, so the chains of ``u_engine_0``,
``u_engine_1`` and ``u_dispatch`` join the south row and those of
``u_engine_2`` and ``u_engine_3`` sit on the north edge. ``scan_en`` and the
top's own chains are in the middle of the north edge.

.. code-block:: text

     y=292 +--------------+ +----------+ +--------------+
           |  u_engine_2  | | far      | |  u_engine_3  |
           |     R0       | | stations | |     MY       |
           |              | | merge    | |              |
     y=162 |              | +----------+ |              |
     y=157 +--------------+ |          | +--------------+
     y=145 +--------------+ |u_dispatch| +--------------+
           |  u_engine_0  | |          | |  u_engine_1  |
           |     R0       | |          | |     MY       |
     y=12  +--------------+ +----------+ +--------------+
           | ingress ports, buffer, config decode |      egress ports      |
     y=0   +---------------------------------------------------------------+
           x=0          155  167      273  285           440

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - engine
     - 155.1 x 132.8
     - 8,330 um2 of macros, 2,010 um2 of halos, 1,120 um2 of pin channel,
       4,060 um2 of cells at 48%
   * - dispatch
     - 105.8 x 149.9
     - 5,030 um2 of macros, 1,800 um2 of halos, 4,150 um2 of cells at 54%
   * - top north region
     - 105.8 x 130.0
     - far-pair request stations, egress merge and its buffers, egress station
   * - south strip
     - 440.0 x 12
     - port registers, ingress buffer, configuration decode

Utilization here means the synthesized standard-cell area, scan flops
included, over the core area left after the macros, their 2 um halos and the
pattern macros' pin channels. The sign-off figure ``utilisation_pct`` counts
macros too and reads higher. The channels between partitions are 12 um wide.
The far pair lies at the north end. Every engine pin sits on the engine's
east edge between 88.8 um and 127.8 um above its lower edge, so
``u_engine_0`` faces dispatch and ``u_engine_2`` faces the top north region,
and the mirrored copies face them from the east. The engine's request pins
and dispatch's near-pair request pins share one height (96 um), so the
near-pair buses cross the channels straight.

Engine floorplan
~~~~~~~~~~~~~~~~

The engine's SRAMs are placed so that no net must pass round a macro's closed
end. The macros block M1 to M4 over their whole area, so a net between cells
on either side of a store that stands against the die's edge has to run round
the store's other end.

.. code-block:: text

     y=133 +----------------------------------------------------+
           |  end channel, 6 um                    engine pins  |
           | +-------+ ch +-------+                 response    |
           | |pattern|  | |pattern|   sequencer,    request     |
           | |   2   |  | |   3   |   lanes         control     |
           | +-------+    +-------+                             |
           |  band, 25 um: Benes network to the lanes  +------+ |
           | +-------+    +-------+ +-----+            |micro-| |
           | |pattern|  | |pattern| |round|   lanes,   |code  | |
           | |   0   |  | |   1   | | key |   register |store | |
           | +-------+ ch +-------+ +-----+   files    |      | |
           |  end channel, 6 um                        +------+ |
     y=0   +----------------------------------------------------+
           x=0       36  48       84 87  106            137  155

The pattern macros are 33.25 x 46.8 um, the microcode store 16.72 x 84.0 um
and the round-key store 16.72 x 42.0 um, each with its signal pins along one
long side. The pattern macros stand in two facing pairs on the west side, with the
Benes network in the 12 um pin channel of each pair, so that it reaches all
four read ports. Each row keeps a 6 um end channel from the die's edge, so
both ends of each pin channel are open. The band between the rows, 25 um
high, carries the network's wires east to the lanes. The round-key store
stands against the east side of the south pair with its pins facing the
lanes, and no cells lie behind it. The microcode store stands in the
south-east corner against the south and east edges, which no net crosses,
with its pins facing the sequencer. The engine's pins lie above it. Soft
blockages keep cells out of the four channel mouths, so that the router
keeps room there for the pins at the ends of the pattern macros' pin edges.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

Each partition's outline follows from its synthesized standard-cell area
and its starting utilization, with the macros, their halos and the pin
channels added at their own size. The height is fixed by the top's
arrangement (two engines and a channel beside dispatch), so the width is the
needed area over the core height. The core keeps a margin of 1.08 um (four
rows) on every side. Rows are 0.27 um high and sites 0.054 um wide, so the
core height is rounded down to whole rows and the width up to a multiple of
eight sites (0.432 um).
The areas below are those of the floorplan stage on the frozen RTL, which
``make engine-floorplan`` and ``make dispatch-floorplan`` print and record in
``floorplan.json`` in the level's build folder.

.. list-table::
   :header-rows: 1

   * - Term
     - ``cipher_engine``
     - ``session_dispatch``
   * - synthesized cell area (um2)
     - 4,060.5
     - 4,150.0
   * - starting utilization
     - 48%
     - 54%
   * - cell area over utilization (um2)
     - 8,459.3
     - 7,685.1
   * - macros (um2)
     - 8,331.1
     - 5,032.7
   * - halos of 2 um (um2)
     - 2,014.6
     - 1,797.0
   * - pin channels (um2)
     - 1,123.2
     - 784.0
   * - core area needed (um2)
     - 19,928.2
     - 15,298.8
   * - core height, from the planned height less the margins (um)
     - 130.68 (plan 133)
     - 147.69 (plan 150)
   * - core width (um)
     - 152.93
     - 103.68
   * - outline (um)
     - 155.088 x 132.840
     - 105.840 x 149.850
   * - outline area (um2), against the specification's goal
     - 20,602 (at most 21,000)
     - 15,860 (at most 16,200)

The engine's planned height of 133 um comes from the top. A 3:2 top with the
long side south and the engines two high beside dispatch has a width of two
engines, two 12 um channels and dispatch, and a height of the 12 um south
strip, two engines, the channel between them and a 2 um north margin. With
the engine's area fixed near 20,500 um2, the two meet at an engine of about
154 x 133 um.

The top's outline is set by its partitions. Its width is
2 x 155.088 + 2 x 12 + 105.84 = 440.016 um, rounded down to whole sites as
439.992 um. Its height is 12 + 2 x 132.84 + 12 + 2 = 291.68 um, rounded up to
whole rows as 291.870 um. That gives 128,420 um2 against the specification's
goal of at most 131,000 um2, and an aspect of 1.507 against its window of
1.425 to 1.575. The top's own cells (about 1,960 um2 synthesized) fit in the
strip, the channels and the north region.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - From, to
     - Length
     - Stations
     - Layers
     - Repeaters
   * - ingress
     - 147
     - south pins west, dispatch south edge
     - up to 220 um
     - none
     - M4, M5 in the strip
     - in the strip
   * - request, near pair
     - 2 x 165
     - dispatch west and east edges, engines 0 and 1
     - 12 um
     - none
     - M4, M6
     - none
   * - request, far pair
     - 2 x 165
     - dispatch north edge, engines 2 and 3
     - up to 161 um
     - one, top north region
     - M5 at the dispatch pins, M7 north, M4 and M6 into the engine pins
     - in the top north region
   * - result, near pair
     - 2 x 144
     - engines 0 and 1, merge
     - up to 192 um
     - none
     - M5 and M7 in the channels, M7 into the merge
     - in the channels and the north region
   * - result, far pair
     - 2 x 144
     - engines 2 and 3, merge
     - up to 192 um
     - none
     - M4, M6
     - in the north region
   * - done
     - 146
     - merge, dispatch north edge
     - up to 102 um
     - none
     - M5 at the pins, M7 between
     - in the north region
   * - egress
     - 145
     - merge, south pins east
     - up to 465 um
     - one, in the merge's fence in the top north region
     - M5 and M7 down the channel east of dispatch, M4 and M5 in the strip
     - in the strip

Each length is the Manhattan distance of the worst bit along the planned
route, from its source pins or register region to the far side of its sink
region. The merge is held in a region that spans dispatch's north pins
(185.6 um to 254.4 um) from 192.2 um to 218.7 um, at the mean height of the
four engines' result pins, so the near and the far result buses are equally
long. The far-pair stations are held over the dispatch pins of their bus,
where they split the wire from those pins to the engine's request pins into
two equal hops, from 230.0 um to 235.2 um, clear of the merge. For
example, the far request's worst bit leaves dispatch at x = 209.3 um, rises
73.6 um to the top of its station region and runs 54.2 um west and 33.5 um up
to the engine's highest request pin, 161 um in all. The routed length of every
bit may exceed its plan by 25% and 4 um for pin access and repeater offsets.

Every bus hop is a top-level path of one cycle. A partition keeps 333 ps of
the period between its port and its register, so each hop into or out of a
partition has the remaining 778 ps less the clock uncertainty for at most
192 um of repeated M6 and M7 wire. The egress station stands beside the
merge's output multiplexer, whose select, arbiter and AND-OR tree take most
of their cycle, and the hop from the station to the port registers, with no
logic, has a whole cycle for its wire (release 1.2; release 1.0 put the
station in the south strip, and the merge's cycle then carried about 255 um
of wire, which left 2.7 ps of setup slack at SS).

No bus passes through an engine, so the engines have no feedthroughs. Top
wires cross the engines only on M6 and M7, where the engines have no
routing, and cross dispatch only on M7. Pins on the north and south edges of
a partition use vertical layers (M3, M5) and pins on the east and west edges
horizontal ones (M4, M6 for dispatch).

The bus plan document (doc/bus_plan.rst) gives each bus's route, stations,
layers, repeaters and timing budget at each station, and the routed lengths
that ``make check-buses`` measures.

Power and IR drop
-----------------

The top's grid runs on M8 and M9 and drops to each partition's supply pins on
its top layer (M5 for the engine, M6 for dispatch). Static drop is within the
specification's 3% per rail, shared as 2% for the top and 1% for each
partition. For IR analysis each 256 x 128 and 64 x 256 macro draws 3 mW and
each smaller one 2 mW. The top is fed on its M9 straps across pad-sized areas
on a regular grid that stands for the chip's bump array, as the integration
notes describe.

Scan and clock gating
---------------------

Scan is full scan at every level. Each level declares ``scan_en``,
``scan_in`` and ``scan_out`` in its RTL with the outputs tied low, and the
flow swaps the flops for scan flops after the floorplan and stitches the
chains by location after a first global placement. No chain exceeds 500
flops. The top has 10 chains of its own, and it starts each of the engines'
64 chains with 20 of its flops, which the stitch takes near that chain's scan
input, so that its 5,594 flops fit the tile's 90 scan pin pairs. The top's
flops there launch into the engine's scan input, and the engines' scan outputs
drive the tile's scan outputs as before. Since the stitch rewires the engines'
scan inputs, the tile's sign-off comparisons and ``make equiv-top`` hold them
at 0 with ``scan_en``; each engine's own comparison proves its function with
``scan_en`` at 0 equal to its RTL for every value of them. The longest chain
sets the time of a scan load: dispatch's 452 flops, 4.5 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
   * - ``cipher_engine``
     - 16
     - 370 or 371, after 20 of the top's at the tile
   * - ``session_dispatch``
     - 16
     - 451 or 452
   * - ``crypto_tile`` own
     - 10
     - 431 or 432

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable tied to ``scan_en``. The wrapper opens its gate while the level's
registered reset is asserted.

In ``session_dispatch``, synthesis also turns register enables into ICG
cells, about 1,150 of them, and the layout flow ties their test enable to
``scan_en``. Each such gate's enable is built from its registers' next-state
logic, so a gate in front of registers with a synchronous reset is open while
that reset is asserted.

Spare cells
-----------

Every level carries spare cells, so that a late logic fix can be made in the
metal layers alone. The RTL does not hold them. The layout flow adds them
after global placement, like taps and fill, in clusters of the cells listed
in ``flow/spare_cluster.txt``, and keeps them from resizing, buffering,
removal and moving. Every spare is named with the prefix ``spare_``
(``spare_<cluster>_<slot>_<kind>``), and the tie net of each cluster is
``spare_<cluster>_low``.

A cluster holds 14 cells in a row 4.48 um long (1.21 um2). The kinds follow
the cells that synthesis uses in the three levels and the fixes that logic of
that kind is likely to need. The library has no two-input mux cell, so a mux
is built from the AO22 and an inverter.

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - 2 x ``INVx1``
     - Polarity fixes, and with ``AO22x1`` a 2:1 mux
   * - ``BUFx2``
     - Repeater for a long fix wire, or a split of a net's loads
   * - ``HB1xp67``
     - Hold padding of a path that a fix shortens
   * - ``NAND2x1``, ``NOR2x1``
     - Any two-input function with the inverters
   * - ``AND2x2``, ``OR2x2``
     - Gating a term or adding one without an inverter (760 and 666 in the
       engine, 656 and 469 in dispatch)
   * - ``XOR2x2``
     - The ciphers' datapath and key schedules (725 XOR and 388 XNOR cells in
       the engine)
   * - ``AO21x1``, ``OA21x2``
     - Adding a term to, or gating, a decode or next-state expression
   * - ``AO22x1``
     - 2:1 mux
   * - ``AO32x1``
     - Mux with an enable, the most used complex cell of both partitions
       (3,602 in the engine, 1,323 in dispatch)
   * - ``TIELOx1``
     - Holds every input of the cluster low

The cells are RVT, the flavour that synthesis gives to most cells. Every
input of a spare is tied to its cluster's own tie cell, never to a supply net.
The outputs are left without a net, so the clean-up of unloaded drivers at
scan stitching, which removes drivers of nets without loads, never meets
them. It also leaves the ``spare_`` prefix alone.

The clusters hold no flip-flop. Scan is full scan, so a spare flip-flop
would have to be a scan flop on a chain and a sink of the clock tree. The
tree builder stops on a flop that is kept from repair, and a free one would
be resized or removed by the flow's repair. Using such a flop later would
also mean moving it to another chain position and another clock leaf in
metal, which the flow cannot time without building the tree again. A fix
that needs a new register therefore takes a base-layer change.

Placement
~~~~~~~~~

The flow lays a grid over the area that may hold spares and puts one cluster
in each square, at the free row span nearest the square's centre. It finds
the keep-outs by query: macros with their halos, partitions, blockages (the
channel mouths), fences, obstructions, fixed cells and the floorplan's pin
channels. In the partitions the area is the whole core. At the top it is the
north region above dispatch, outside the bus plan's fences, because the south
strip is full once the clock tree is built (port registers, the ingress and
egress fences, the port buffers and the partitions' clock branches) and the
channels between partitions carry the buses and clock branches. The four
engine placements share one layout, so they carry the same spares.

A metal fix uses one to four cells (an inverter; a gate and an inverter; a
mux; a buffer), so one cluster serves two or three fixes in its square. The
pitch is 20 um in the partitions, so that a logic cell in an open square lies
within 20 um of its square's cluster. Cells in the pin channels and beside the
macros lie further, and the reach, the largest distance allowed from any logic
cell to the nearest free complete cluster, is 45 um. A fix wire of 45 um on M2
or M3 has about 1.5 kOhm and 8 fF at the kit's wire values, so it adds about
6 ps of wire delay and 8 fF of load to the cell that drives it. The top's
north region holds fewer logic cells (the merge and the far stations), so its
pitch is 30 um.

The top's south strip holds no spares. Its logic cells lie up to about 290 um
from the nearest cluster. The top's reach is 350 um, the distance from the
die's south-west corner to the nearest corner of the north region, so that
no placement of the strip's cells can exceed it. A wire of 300 um on M4
costs about 160 ps at SS each way, so a metal fix in the port registers, the
ingress buffer or the configuration decode is possible only on a path with
that much slack, and otherwise takes a base-layer change.

Distances are Manhattan, from the centre of the logic cell to the centre of
the cluster. Logic cells are the standard cells without buffers, inverters,
hold cells, tie cells, taps, fill and spares. The counts below are those of
the release run signoff-make-8.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch (um)
     - Reach (um)
     - Clusters
     - Spare cells
     - Share of logic cells
   * - ``cipher_engine``
     - 20
     - 45
     - 39
     - 546
     - 2.8%
   * - ``session_dispatch``
     - 20
     - 45
     - 28
     - 392
     - 2.3%
   * - ``crypto_tile``
     - 30
     - 350
     - 16
     - 224
     - 3.4%

The clusters take 1.0% of the engine's cell area and 0.7% of dispatch's
(run signoff-make-8), well inside the room that the starting utilization
(48% and 54%) leaves. ``make
check-spares`` reads each level's final layout and fails where a free cluster
is incomplete, a free spare has a load or has lost its tie-off, or a logic
cell lies beyond the reach. Spares that a metal change has used are listed in
``signoff/spares_used.txt``. Their cells and places are left to sign-off's
frozen base layers, so the check also passes in a metal-only release. The
floorplan check of ``make check-LEVEL`` holds the spares to their regions.

After a metal change (from release 1.5), the check holds the following on the
changed layout, with the list of used spares. It holds the same on a layout
that no change has touched, with an empty list, where it reduces to the rules
above.

- Every listed spare is in use: its output has a load, and it exists in the
  level. A spare with a load that the list does not name fails.
- Every spare that the list does not name is free: no load, and every input
  on its cluster's tie net.
- A cluster with used cells still serves its free cells. Its tie cell still
  drives every input of its free cells and nothing outside the cluster; the
  inputs of a used cell have left the tie net.
- A cluster with no used cell is complete, as above.
- Reach: each logic cell must lie within the reach of a cluster with at least
  one free cell, or the check fails. The distance from each logic cell to the
  nearest free cell of each kind is also measured, and the cells that a
  change leaves beyond the reach for a kind are listed by kind with their
  count and worst distance. That list does not fail the check, since spending
  spares near a change is their purpose; the release record carries it.

Margins for metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change reconnects spares and routes the touched nets again, and
the router moves neighbouring wires too. On the paths that such a change does
not touch, the metal-only rehearsal on dispatch (run metal-rehearsal-1)
left the worst 25 endpoints as they were, and moved the setup of 130 of
16,869 endpoints by at most 0.24 ps and the hold of 7 by at most 0.10 ps at
sign-off. Release 1.1's functional change of 110 cells and 222 rerouted nets
moved dispatch's worst setup and hold by at most 0.1 ps in the flow's timer.
On its own path the rehearsal's spare buffer cost 29.5 ps of setup at SS and
added 11.2 ps of hold at FF. The flow's timer reads within
1 ps of sign-off's on the final layouts (run spare-trial-1). The change's own
path gains a spare cell and up to twice the reach of wire, which that path's
own slack must cover, and a fix that shortens a path is padded with the
cluster's hold cell.

Every level therefore keeps at least 10 ps of setup at SS and 3 ps of hold in
both modes at sign-off, on every path and so at every port. That is more
than twice the moves and the timer's error together, and the setup margin
also leaves room for a spare's wire delay at the reach (about 6 ps) on a
neighbouring path. A fix that puts a spare gate on a path needs that path's
own slack: about 30 ps at SS for a gate beside it, and up to 55 ps for one at
the reach. A fix that takes a stage out of a path needs the path's hold
slack, or the cluster's hold cell. Both are sign-off goals of every level (``setup_slack_func_SS_ns`` and
``hold_slack_ns``).

The rehearsal on the released layouts (run metal-rehearsal-2), with one
spare buffer in dispatch and one at the top, stayed inside these margins:
it moved the untouched endpoints by at most 0.36 ps of setup and 0.13 ps of
hold, and its spare buffers cost 29.9 ps of setup at SS beside their net and
35.5 ps at 5 um from it. Release 1.5's change (three spares, nine nets; run
signoff-1.5-dispatch) moved untouched endpoints by at most 1.7 ps of setup
and 0.57 ps of hold, more than the rehearsals because its wires are longer
and cross the middle of dispatch, and took 30.3 ps of setup at SS from the
paths that it gates, against the 35.8 ps that its budget estimated.

The flow's repair after routing keeps 15 ps of setup and 4 ps of hold in
hand, because routing its own changes moves slack by a few ps. The hold
margin is added to the constraints' hold uncertainty while the repair runs,
since the repair pads endpoints well beyond a positive margin of its own for
coupling and variation that sign-off does not model. Ahead of that repair,
the stage takes out hold buffers that the earlier stages put on paths that
now fail setup, as long as the endpoint keeps its hold, because the tree
stage pads hold on estimated wires and clock arrivals. The request credit
paths of dispatch went from -27.4 ps to +15.5 ps of setup that way in a
trial. The earlier stages keep a hold margin just under zero, since a
positive one ahead of routing padded thousands of endpoints that meet hold
once the wires are in.
