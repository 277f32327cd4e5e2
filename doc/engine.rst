Cipher engine
=============

The cipher engine is a VLIW stream processor in the organization of
"Research of High-Efficient Block Cipher Processor Based on Stream
Architecture" (sections 2.2 and 2.3). A sequencer fetches one 128-bit word a
cycle from the 256-word microcode store (``u_ucode``) for one of two block
threads, or for the key thread. Each word drives four byte lanes. Every lane
has 8 register files (F0 to F7) of ``LRF_DEPTH`` entries by 8 bits, each
with one read and one write port. The first execute stage (X1) holds the
logic, rotate, DES round-function and fused XOR and S-box units and the
128-bit Benes network. The second execute stage (X2) holds MixColumns, the
SM4 and Camellia linear maps, a rotator and the GF(2^8) multipliers, followed
by one XOR. The round-key store (``u_round_key``, 256 words of 64 bits) holds
8 slots of 32 words, and the four pattern macros hold 64 Benes settings.

The instruction set below is the contract between the microcode
(``ucode/src``), the instruction-set simulator (``model/engine_iss.py``) and
the RTL (``rtl/engine``). ``model/engine_isa.py`` holds the same field table
as Python data.

Instruction set
---------------

Data organisation
~~~~~~~~~~~~~~~~~

A 32-bit word at file f and entry e is the four lanes' bytes at F[f][e],
lane 0 in bits [31:24]. A cipher's 32-bit word w is therefore {lane 0, lane
1, lane 2, lane 3}. A vector of set s (0 or 1) at entry e is the four words
of files 4s to 4s+3 at entry e, word j in bits [127-32j:96-32j], so word j
holds block bytes 4j to 4j+3. An AES column c of set s is the word in file
4s+c, and lane r holds row r.

Each thread owns half of every file. The hardware entry address is {thread,
entry}, and the microcode names entries 0 to ``LRF_DEPTH``/2-1 only. The
entry fields are 4 bits wide so that ``LRF_DEPTH`` = 32 is addressable. The
shipped microcode uses entries 0 to 3, so it runs with every ``LRF_DEPTH``
from 8 to 32. The key thread runs as thread 0.

Every register file address of a word (operand A, B and C, PERM sources and
WORD or VECTOR destinations) has the thread's file-set swap bit XORed into
file bit 2, so file f means file f xor 4 while the bit is set. The word
numbers of the input block and the output word number are not swapped.

Word layout
~~~~~~~~~~~

Every word has the same fields. Unused fields are written as zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:126]
     - ``gap``
     - cycles that the thread leaves empty before it issues its next word
   * - [125:124]
     - ``seq``
     - sequencer operation: 0 NEXT, 1 JUMP, 2 LOOP, 3 DONE
   * - [123:116]
     - ``target``
     - JUMP and LOOP target word
   * - [115:111]
     - ``loop_count``
     - loads the thread's loop counter when not zero
   * - [110:106]
     - ``rk_inc``
     - two's complement increment (-16 to 15) of the round-key base
   * - [105]
     - ``swap``
     - toggles the thread's file-set swap bit
   * - [104:101]
     - ``x1_op``
     - X1 operation, see below
   * - [100:99]
     - ``a_source``
     - operand A: 0 REG, 1 BLOCK, 2 KEYHI, 3 ZERO
   * - [98:96], [95:92]
     - ``a0_file``, ``a0_entry``
     - operand A of lane 0, or word 0 of a PERM source
   * - [91:89], [88:85]
     - ``a1_file``, ``a1_entry``
     - operand A of lane 1, or word 1 of a PERM source
   * - [84:82], [81:78]
     - ``a2_file``, ``a2_entry``
     - operand A of lane 2, or word 2 of a PERM source
   * - [77:75], [74:71]
     - ``a3_file``, ``a3_entry``
     - operand A of lane 3, or word 3 of a PERM source
   * - [70:69]
     - ``b_source``
     - operand B: 0 ZERO, 1 REG, 2 RK, 3 IMM
   * - [68:66], [65:62]
     - ``b_file``, ``b_entry``
     - operand B register, the same in every lane
   * - [61]
     - ``rk_half``
     - round-key half taken by B: 0 HI ([63:32]), 1 LO ([31:0])
   * - [60:55]
     - ``rk_index``
     - round-key word index, added to the round-key base
   * - [54:51]
     - ``x2_op``
     - X2 operation, see below
   * - [50:49]
     - ``c_source``
     - operand C: 0 ZERO, 1 REG, 2 RK, 3 IMM
   * - [48:46], [45:42]
     - ``c_file``, ``c_entry``
     - operand C register, the same in every lane
   * - [41:39]
     - ``dest``
     - destination: 0 NONE, 1 WORD, 2 VECTOR, 3 OUTWORD, 4 OUTALL, 5 RK_YC,
       6 RK_CY, 7 SIDE
   * - [38:36], [35:32]
     - ``d_file``, ``d_entry``
     - destination file and entry
   * - [31:0]
     - ``imm``
     - immediate, byte r to lane r (bits [31:24] to lane 0)

The immediate is also the GFMUL constant of each lane, the rotate amount
(``imm`` [4:0]) of ROTL in X1 or X2, and the pattern index (``imm`` [5:0])
of PERM and PERMI, so one word cannot use it for two different values.
Values 15 of ``x1_op`` and 11 to 15 of ``x2_op`` are reserved. A SIDE
word also takes its pattern index from ``imm`` [5:0] (see Side table).

Operands
~~~~~~~~

Operand A is 8 bits in each lane. With REG, lane r reads file ``ar_file``
at entry ``ar_entry``, so one word can read an AES diagonal (lane r from
file 4s+((c+r) mod 4)). With BLOCK, lane r takes byte 4j+r of the thread's
input block, where j is ``ar_file`` [1:0]. KEYHI does the same on key
[255:128]. In a key program BLOCK gives key [127:0] (the ``KEY`` beat of
index 0) and KEYHI key [255:128] (index 1). ZERO gives 0.

Operand B is REG (file ``b_file``, entry ``b_entry`` in every lane), RK (the
``rk_half`` half of the round-key word, byte r to lane r), IMM or ZERO.
Operand C is used in X2 and is REG, RK (the half of the same round-key word
that B does not take, so ``rk_half`` = HI gives C the LO half), IMM or ZERO.
A word reads at most one round-key word.

A word may read a file once in each lane. Two reads of one file in one lane
(A, B, C or the PERM words) must name the same entry, and then share the
read port.

Round-key address
~~~~~~~~~~~~~~~~~

The round-key word of a word is at address 32 x slot + ((``rk_base`` +
``rk_index``) mod 64), where slot is the block's key slot (the even slot of a
pair). Programs of one-slot ciphers keep the sum below 32, so the address
never leaves the slot. The same address is read in D for B, C and DESF, and
written at WB by the RK destinations. Only key programs write the store, and
a key program never reads it.

X1 operations
~~~~~~~~~~~~~

A and B below are the four-lane operands, Y the X1 result.

.. list-table::
   :header-rows: 1

   * - ``x1_op``
     - Name
     - Y
   * - 0
     - PASS
     - A
   * - 1
     - XOR
     - A xor B, each lane
   * - 2
     - AND
     - A and B, each lane
   * - 3
     - OR
     - A or B, each lane
   * - 4
     - ANDNOT
     - A and not B, each lane
   * - 5
     - ADD
     - A + B modulo 256, each lane
   * - 6
     - ROTL
     - the 32-bit A rotated left by ``imm`` [4:0]
   * - 7
     - DESF
     - DES f(R, K) with R = the 32-bit A and K = bits [47:0] of the
       round-key word
   * - 8
     - SBOX_AES
     - AES S-box of A xor B in every lane
   * - 9
     - SBOX_AESINV
     - AES inverse S-box of A xor B in every lane
   * - 10
     - SBOX_SM4
     - SM4 S-box of A xor B in every lane
   * - 11
     - SBOX_CAML
     - Camellia s1, s2, s3, s4 in lanes 0 to 3, of A xor B
   * - 12
     - SBOX_CAMR
     - Camellia s2, s3, s4, s1 in lanes 0 to 3, of A xor B
   * - 13
     - PERM
     - 128-bit Benes permutation of the source with pattern ``imm`` [5:0]
   * - 14
     - PERMI
     - as PERM with pattern (``imm`` [5:0] + ``rk_base``) mod 64

DESF takes K bit 47 as DES subkey bit 1 and R bit 31 as DES bit 1, and
returns f with DES bit 1 in bit 31. The E expansion, the S-boxes and P are
those of FIPS 46-3.

The PERM source is 128 bits. With REG, word j of the source is read from
file ``aj_file`` at entry ``aj_entry`` in all four lanes, so the four files
must differ. A vector of set s is the source with ``aj_file`` = 4s+j. With
BLOCK it is the input block (key [127:0] in a key program), with KEYHI key
[255:128], and with ZERO it is 0.

X2 operations
~~~~~~~~~~~~~

X2 computes Z = op(Y) xor C on 32-bit results, except XINVMIXCOL, which
applies C before its matrix so that AES decryption adds the round key before
InvMixColumns and needs no transformed round keys. A PERM result passes X2
unchanged and ``x2_op`` and C are not used.

.. list-table::
   :header-rows: 1

   * - ``x2_op``
     - Name
     - op(Y)
   * - 0
     - PASS
     - Y
   * - 1
     - MIXCOL
     - AES MixColumns of the column Y (lane 0 is row 0)
   * - 2
     - INVMIXCOL
     - AES InvMixColumns of the column Y
   * - 3
     - SM4_L
     - Y xor Y<<<2 xor Y<<<10 xor Y<<<18 xor Y<<<24
   * - 4
     - SM4_LKEY
     - Y xor Y<<<13 xor Y<<<23
   * - 5
     - ROTL
     - Y rotated left by ``imm`` [4:0]
   * - 6
     - GFMUL
     - each lane's byte times ``imm`` byte of that lane in GF(2^8) modulo
       x^8+x^4+x^3+x+1
   * - 7
     - CAM_LL
     - Camellia P, left output from the left input
   * - 8
     - CAM_LR
     - Camellia P, left output from the right input (also right from right)
   * - 9
     - CAM_RL
     - Camellia P, right output from the left input
   * - 10
     - XINVMIXCOL
     - AES InvMixColumns of (Y xor C), and C is not XORed again

With y1 to y4 in lanes 0 to 3 of Y, the Camellia matrices give these bytes
in lanes 0 to 3.

.. list-table::
   :header-rows: 1

   * - Operation
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - CAM_LL
     - y1^y3^y4
     - y1^y2^y4
     - y1^y2^y3
     - y2^y3^y4
   * - CAM_LR
     - y2^y3^y4
     - y1^y3^y4
     - y1^y2^y4
     - y1^y2^y3
   * - CAM_RL
     - y1^y2
     - y2^y3
     - y3^y4
     - y1^y4

The Camellia F output is then CAM_LL(S_L) xor CAM_LR(S_R) for the left word
and CAM_RL(S_L) xor CAM_LR(S_R) for the right word, where S_L and S_R are
the SBOX_CAML and SBOX_CAMR results of the two input words.

Destinations
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``dest``
     - Name
     - Write at WB
   * - 0
     - NONE
     - nothing
   * - 1
     - WORD
     - Z into file ``d_file``, entry ``d_entry`` of all four lanes
   * - 2
     - VECTOR
     - the PERM result into set ``d_file`` [2], entry ``d_entry``
   * - 3
     - OUTWORD
     - Z into word ``d_file`` [1:0] of the thread's output register
   * - 4
     - OUTALL
     - the PERM result into the whole output register
   * - 5
     - RK_YC
     - round-key word {op(Y), C}, or PERM result bits [127:64]
   * - 6
     - RK_CY
     - round-key word {C, op(Y)}, or PERM result bits [63:0]
   * - 7
     - SIDE
     - as WORD, or a PERM result half into the round-key store, as the
       side table of the word's pattern enables it (see Side table)

For the RK destinations of a 32-bit operation, C is not XORed into the
result but forms the other half of the 64-bit word. VECTOR and OUTALL take
PERM results only. The round-key write goes to the word's round-key address.

Sequencer
~~~~~~~~~

Sequencer fields act at fetch, in the cycle in which the word leaves the
microcode store, and form the thread's next address with no lost cycle.

.. list-table::
   :header-rows: 1

   * - ``seq``
     - Name
     - Next word of the thread
   * - 0
     - NEXT
     - the following word
   * - 1
     - JUMP
     - ``target``
   * - 2
     - LOOP
     - the loop counter is decremented, and the thread goes to ``target``
       while the new count is not zero, and to the following word when it
       is zero
   * - 3
     - DONE
     - none, the program ends

A ``loop_count`` of N (1 to 31) loads the counter, so a body that ends in a
LOOP and follows the load runs N times. A word that loads the counter is
not itself a LOOP. The jump table word of a program commonly loads the
counter and jumps.

``rk_inc`` is added to the thread's 6-bit round-key base and ``swap``
toggles its file-set swap bit, on every word except a LOOP that falls
through, so the back-edge of a round loop moves to the next round keys and
the other vector set. A word's own addresses use the base and swap bit from
before its own update. A thread starts with the base, the swap bit and the
counter at zero, at microcode word ``entry``.

Words 0 to 31 are the jump table. Word n is the first word of program n,
where n = {is_key, cipher [2:0], decrypt} and cipher is numbered as in the
mode word. The first word is a complete instruction that usually jumps into
words 32 to 255.

Threads and issue
~~~~~~~~~~~~~~~~~

After a thread issues a word with ``gap`` = g in cycle t, it may issue its
next word in cycle t+1+g at the earliest. Each cycle the sequencer issues one
word of a ready thread, and when both block threads are ready it takes the
one whose block started earlier. A thread is free from the cycle after its
DONE word issues, and a new block may issue its first word in that cycle.
The input block, operand beat and flags that a word uses are those of its
own block, also after its thread has started the next block, so the RTL
keeps the operand and flags of a block until its DONE word reaches WB.
The AES-128 figure of 40 cycles a block with two blocks in flight (see the
ISS figures below) also holds when the next block's first word issues one
cycle later (cycle t+2 after a DONE in cycle t), and drops to 41 cycles when
it issues in cycle t+3 or later.

A key program runs alone on thread 0. It starts only when no block thread
is active, and no block starts from then until the cycle after its DONE
word reaches WB.

DONE at WB
~~~~~~~~~~

The DONE word takes effect when it reaches WB, after its own write.

- In a block program the thread's output register, XORed with the block's
  operand beat when ``has_operand`` is set, becomes the response beat. With
  ``chain_extra`` the raw output register follows as a second,
  chaining-only beat. A triple-DES program leaves bits [127:64] of the output
  register zero. For triple DES, bits [127:64] of the response are zero.
- In a key program the ready bit of the key slot is set (both slots of the
  aligned pair for cipher 4 and 5). No SETREADY operation exists.

Pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

A word issued in cycle t passes these stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - F
     - microcode address
   * - t+1
     - D
     - word decoded, sequencer fields applied, round-key and pattern
       addresses out
   * - t+2
     - OR
     - register reads with the WB bypass, round-key word and pattern bits
       arrive
   * - t+3
     - X1
     - X2 forwarding into the X1 inputs, X1 operation or Benes network
   * - t+4
     - X2
     - X2 operation and C XOR
   * - t+5
     - WB
     - register, output register or round-key write

A word issued in cycle t may use, as A, B, C or a PERM source, the result of
any word issued in cycle t-2 or earlier. The X2 result register feeds the X1
inputs (distance 2), the WB register is bypassed in OR (distance 3), and the
files serve distance 4 and more. The comparison covers the whole register
address with the thread bit, and VECTOR results forward by word. A word
that reads a result of the word issued in cycle t-1 is a hazard: the
assembler rejects it within a thread, the ISS flags it, and the hardware
gives no guarantee. Words of the other thread always use other entries.

A PERM takes the same two cycles as any operation: the pattern macros are
read with the address from D and deliver the 832 control bits in OR, and the
network switches in X1.

Benes network
~~~~~~~~~~~~~

The network has 13 stages of 64 switches on 128 wires. Wire w carries bit w
of the 128-bit value (wire 0 is the least significant bit). Stage k
exchanges wires that differ in bit b(k) = abs(6-k) of their wire number, so the
stages work on bits 6, 5, 4, 3, 2, 1, 0, 1, 2, 3, 4, 5, 6. Switch j of stage
k joins wire l, formed by inserting a 0 at bit b(k) of j, and wire l +
2^b(k). A control bit of 1 exchanges the two wires and 0 passes them. Stage
0 acts first on the source and stage 12 last.

Control bit c(k, j) of stage k and switch j is bit 16k + (j mod 16) of
pattern macro j div 16 (``u_pattern_0`` to ``u_pattern_3``), so every macro
holds 16 switches of every stage in bits [207:0]. Bits [255:208] of macros
0 and 1 hold the side table of the pattern (see below), and bits [255:208]
of macros 2 and 3 are written as zero. A ``PATTERN`` beat with index
{pattern, macro, half} writes the word of that pattern in that macro.

``model/benes.py`` routes any permutation, and any selection of fewer
output bits, to these control bits with the looping algorithm.

Side table
~~~~~~~~~~

Destination 7 (SIDE) lets a table in the pattern store decide whether a
word writes and, for a PERM, which round-key word it writes. Camellia needs
it twice. Its block loop runs the FL layer only in some iterations, and
its key program writes subkeys whose source key (KL, KR, KA or KB) changes
in no regular order from one subkey word to the next.

The side word of pattern p has 96 bits. Bits [47:0] are bits [255:208] of
``u_pattern_0`` and bits [95:48] are bits [255:208] of ``u_pattern_1``.

.. list-table::
   :header-rows: 1

   * - Side bits
     - Field
     - Meaning
   * - [0]
     - enable
     - a SIDE word that is not a PERM writes its register
   * - [7k+7:7k+1], k = 0 to 7
     - entry k
     - {valid, round-key offset [5:0]} for a SIDE PERM with ``rk_index``
       [2:0] = k
   * - [95:57]
     -
     - written as zero

A SIDE word reads the side word of its pattern. The pattern index is
(``imm`` [5:0] + ``rk_base``) mod 64 for PERMI and for every word that is
not a PERM, and ``imm`` [5:0] for PERM, so a PERM or PERMI takes the side
word of its own Benes setting.

- A SIDE word that is not a PERM writes Z into file ``d_file``, entry
  ``d_entry`` as WORD does, but only when the enable bit is 1. Otherwise it
  writes nothing, and no later word sees a result from it through
  forwarding or the WB bypass.
- A SIDE PERM or PERMI uses entry ``rk_index`` [2:0]. When the entry is
  valid it writes PERM result bits [127:64] (``rk_half`` = HI) or [63:0]
  (``rk_half`` = LO) to the round-key word at 32 x slot + offset. When the
  entry is not valid it writes nothing. The word reads no round-key word.

The ISS flags a SIDE PERM of a block program whose entry is valid, and a
valid offset of 32 or more in a one-slot program. The side bits arrive from
the pattern macros in the same cycle as the Benes controls. The enable and
entry valid bits gate the write when the word leaves X1, ahead of the X2
forwarding compare.

Microcode programs
------------------

The programs are written in ``ucode/src`` and assembled by
``ucode/build.py`` into ``ucode/ucode.hex`` and ``ucode/patterns.hex``. Both
images are committed and begin with a comment line that names the
generator. ``ucode.hex`` has one 128-bit word a line, word 0 first.
``patterns.hex`` has 256 lines of 256 bits, where line 4p+m (counting from
0 after the comment line) is the word of pattern p in macro m, bit 255 first.
Patterns that no program uses are all zero, which is the identity setting.
Run ``python3 ucode/build.py`` after you change a program, and ``python3
ucode/build.py --check`` to confirm that the committed images are current.

.. list-table:: Programs and their size in words (jump-table words included)
   :header-rows: 1

   * - Program
     - Entries
     - Words
     - Notes
   * - AES encrypt block
     - 0, 2
     - 17
     - one body for both key sizes, the entry word loads the round count
   * - AES decrypt block
     - 1, 3
     - 13
     - one body for both key sizes
   * - AES-128 key expansion
     - 16, 17
     - 29
     - one loop and tail for both directions
   * - AES-256 key expansion
     - 18, 19
     - 34
     - one loop and tail for both directions
   * - SM4 encrypt block
     - 4
     - 11
     -
   * - SM4 decrypt block
     - 5
     - 11
     - reads the same round keys backwards
   * - SM4 key expansion
     - 20, 21
     - 23
     - one program for both directions
   * - triple-DES encrypt block
     - 10
     - 12
     -
   * - triple-DES decrypt block
     - 11
     - 12
     - reads the same round keys backwards
   * - triple-DES key expansion
     - 26, 27
     - 6
     - one program for both directions
   * - Camellia block
     - 6 to 9
     - 27
     - one body for both key sizes and both directions
   * - Camellia key expansion
     - 22 to 25
     - 50
     - one program for both key sizes, shared from the first round of KA
   * - unused jump-table words and their shared DONE
     - 10 to 15, 26 to 31
     - 1
     - each unused entry jumps to one shared DONE word with a gap of 3
   * - total
     -
     - 246
     - of 256 words

The encryption and decryption key programs of one cipher share their loop
and tail. They write the same round-key words except AES words 0 to 3, so
the SM4 and triple-DES layouts serve both directions. The programs use
register entries 0 to 3 only, so they also run with ``LRF_DEPTH`` = 8.

AES
~~~

A round issues one word for each column c. The word reads the diagonal of
the state that ShiftRows brings into column c (lane r from column c+r) and
computes MixColumns(S(A xor B)) xor C. The round key of the round is C,
in column order, so the state that a round leaves in the files is the
MixColumns output before its round key. The first round reads the input
block with K0 as B and K1 as C, and the last round writes the output
register with S(A) xor K(N). Decryption uses the inverse S-box and the
inverse diagonals (lane r from column c-r) and computes InvMixColumns(S(A)
xor K) with XINVMIXCOL, so both directions use the cipher's own round keys.
The rounds alternate between vector sets 0 and 1 with the swap bit.

.. list-table:: AES round-key layout of one slot (N = 10 or 14)
   :header-rows: 1

   * - Words
     - Encryption key program
     - Decryption key program
   * - 0 to 3
     - {K0 diagonal c, K1 column c} for c = 0 to 3
     - {K0 column 0, column 1}, {K0 column 2, column 3}, then the same for K1
   * - 2j, 2j+1 (j = 2 to N-2, and N)
     - {Kj column 0, column 1}, {Kj column 2, column 3}
     - the same
   * - 2N-2, 2N-1, 2N+2, 2N+3
     - {K(N) inverse diagonal c, K(N-1) column c} for c = 0 to 3
     - the same

Encryption takes round N-1 from the low halves of the last four words and
round N from words 2N and 2N+1. Decryption starts with the last four words
and then reads the column words downwards to K0. AES-128 uses words 0 to 23
of its slot and AES-256 all 32 words.

SM4
~~~

A round is two words. One word forms V = X(i+1) xor X(i+2) xor rk(i) a round
ahead, and the S-box word computes X(i+4) = L(tau(X(i+3) xor V)) xor X(i).
The four state words stay in files 0 to 3, so a loop body of four rounds
needs no moves. Round keys are in word m+1 as {rk(2m), rk(2m+1)} for m = 0
to 15, and decryption reads them backwards. The key program forms CK(i) with
a byte-wise ADD of 28.

Triple DES
~~~~~~~~~~

IP and FP are Benes patterns, and each DES round is one DESF word that
updates one half in place. The halves therefore change roles between the
three DES stages without a move. Word 16k+i of the slot pair holds round
key i of key k+1 in bits [47:0]. Because every DES round key is a fixed
selection of the 64 key bits, the key program is a loop of three PERMI words
that reads pattern ``DES_KEY0`` + i for round i, once for K1 from key
[255:128] and twice for K2 and K3 from key [127:0].

.. list-table:: Patterns
   :header-rows: 1

   * - Pattern
     - Name
     - Setting
   * - 0
     - ``IDENTITY``
     - every bit to itself
   * - 1
     - ``DES_IP``
     - IP on bits [63:0], L0 into word 2 and R0 into word 3
   * - 2
     - ``DES_FP``
     - FP on bits [63:0] of {R16, L16}
   * - 16 to 31
     - ``DES_KEY0`` to ``DES_KEY15``
     - PC2 of the rotated PC1 selection for round i, on both 64-bit halves
   * - 32 to 63
     - ``CAMELLIA256_ENCRYPT0`` to ``CAMELLIA128_DECRYPT7``
     - 128-bit rotations for the Camellia key programs (see Camellia)

The side enable bit is set in patterns 6 and 16 (Camellia-128) and 7, 17
and 27 (Camellia-256), whose Benes settings it does not change.

Camellia
~~~~~~~~

One block body serves Camellia-128 and Camellia-256 in both directions,
because the decryption key program writes the subkeys in decryption order
(kw3, kw4 first, then k and ke reversed, then kw1, kw2). The loop runs three
rounds an iteration, 6 iterations for Camellia-128 and 8 for Camellia-256,
with a base of 0 and 1. A round is four words: SBOX_CAML of the left F input
word with CAM_LL and with CAM_RL, each XORed with one word of the other
half, then SBOX_CAMR of the right word with CAM_LR added to each. D1 stays
in f0.0 and f1.0 and D2 in f4.0 and f5.0, and the swap bit lets one round
form serve both directions of the Feistel step. The four FL words follow the
third round of every iteration as SIDE words with pattern ``CAMELLIA_FL``
(1) + base, and only iterations 1, 3 and 5 have the enable bit set. Those
iterations run with the swap bit set, so the FL words name D1 as f4, f5 and
D2 as f0, f1. The pre-whitening reads the block directly and the last four
words write the output register with kw3 and kw4.

.. list-table:: Camellia round-key layout from the block's base b
   :header-rows: 1

   * - Words
     - Contents
   * - b+5i to b+5i+2
     - subkeys of rounds 3i+1 to 3i+3
   * - b+5i+3, b+5i+4 (i = 1, 3, 5)
     - FL key and FL inverse key after round 3i+3
   * - b+3, b+4
     - kw1 and kw2 (kw3 and kw4 for decryption)
   * - b+5(n-1)+3, b+5(n-1)+4
     - kw3 and kw4 (kw1 and kw2 for decryption), n iterations

Camellia-128 uses words 0 to 29 of its slot and Camellia-256 words 1 to 40
of its slot pair.

The key program copies KL to v1.1 and KR to v1.2 (zero for Camellia-128),
forms KA in v0.0 with four F rounds that take Sigma as immediates, and for
Camellia-256 forms KB in v0.1 with two more. The second round adds KL to D1
by taking KR as its C. The entry loads a count of 9 (Camellia-128) or 1
(Camellia-256), so the LOOP on the last KA word jumps to the subkey loop
with 8 iterations left, or falls through to KB. Every Camellia subkey is a
64-bit half of one of the four keys rotated by 0, 15, 30, 45, 60, 77, 94 or
111 bits. The subkey loop runs once for each rotation and issues eight
SIDE PERMI words, one for each half of each key. Each iteration's pattern
holds the rotation and, in its side table, the subkey word of each half or
no write. The four programs read patterns 48 (Camellia-128 encryption), 56
(decryption), 32 (Camellia-256 encryption) and 40 (decryption), which
their entry words select through the base.

Assembler
---------

``model/asm.py`` reads one instruction a line. A ``#`` starts a comment and
``label:`` names the next word. ``.entry block aes128 encrypt`` places the
next instruction in the jump table, and ``.equ NAME value`` defines a
constant. An instruction has the form ``op A, B / x2op ^ C -> dest ; clause
; clause``.

.. list-table::
   :header-rows: 1

   * - Part
     - Forms
   * - ``op``
     - an X1 operation in lower case, or ``nop``
   * - A
     - ``f3.0`` (a word), ``f(0,1,2,3).0`` or ``f(0.0,1.2,2.0,3.1)`` (per
       lane, or the four words of a PERM), ``v1.0`` (a vector), ``blk``,
       ``blk.2`` or ``blk(0,1,2,3)`` (input block words per lane), ``khi``
       forms alike, ``zero``
   * - B
     - ``f2.1``, ``rk5.hi``, ``rk5.lo``, ``rk5`` (DESF), a number (IMM) or
       ``0``
   * - C
     - ``f2.1``, ``rk5.hi``, ``rk5.lo``, a number (IMM) or ``0``
   * - dest
     - ``f1.0``, ``v0.0``, ``out2``, ``out``, ``rk4.yc``, ``rk4.cy``, and
       ``rk4.hi`` or ``rk4.lo`` for a PERM
   * - clauses
     - ``gap N``, ``jump L``, ``loop L``, ``done``, ``count N``, ``rk +N``,
       ``swap``, ``imm V``, ``rot N``, ``pat NAME``, ``side``

The ``side`` clause turns a word destination, or a PERM destination
``rkK.hi`` or ``rkK.lo`` with K = 0 to 7 as the side entry, into SIDE. A
SIDE word needs a ``pat`` clause.

The assembler rejects a field out of range, two reads of one file at
different entries in one lane, a round-key word read and written by one
word or two round-key words in one word, a PERM source that reads one file
twice, a destination that does not fit the operation, and conflicting uses
of the immediate. It follows every edge of the control flow (fall-through,
JUMP, both exits of a LOOP, with the swap toggle of the edge) and rejects a
word that reads a register written by the word before it when that word has
``gap`` 0. A jump-table word must jump or end the program. The assembler also
follows each block program from its jump-table word as the sequencer does,
with the gaps and the loop counter, and rejects a DONE that issues fewer than
four cycles after the program's first word, so that every DONE is decoded at
least five cycles after its block starts (see Known limits).

``asm.disassemble`` turns a word back into this syntax with numeric targets,
and ``python3 ucode/build.py --listing`` prints every used word of the image
with its address, its hex value and its disassembly.

Instruction-set simulator
-------------------------

``model/engine_iss.py`` runs the microcode image and the patterns cycle by
cycle with the issue rule, the start rules and the timing of this document.
It executes a word when it issues and holds its register writes back for
one cycle, so a word sees the results of words issued two or more cycles
earlier, and it flags a read of a result one cycle old. It also flags a key
program that reads the round-key store, a block program that writes it, a
one-slot program that leaves its slot, a LOOP with a zero counter and a
triple-DES result with bits [127:64] set. A response is counted in the cycle
after its DONE word reaches WB, from the cycle in which the block's first
word issues.

To follow one block through the committed images, run for example
``python3 -m model.engine_iss aes128 encrypt 000102030405060708090a0b0c0d0e0f
00112233445566778899aabbccddeeff --trace``, which prints the cycle, thread,
address and disassembly of every issued word, then the result and its cycle
count.

``tests/test_engine_iss.py`` runs every program against ``model/ciphers`` on
the known-answer vectors of ``tests/cases`` and on random keys and blocks in
several slots, and prints the figures below (``python3 -m pytest
tests/test_engine_iss.py -s``).

.. list-table:: ISS cycle figures
   :header-rows: 1

   * - Figure
     - Cycles
   * - AES-128 block alone, first issue to response (encrypt and decrypt)
     - 54
   * - AES-128 blocks of two sessions interleaved, steady state (encrypt
       and decrypt)
     - 40.0 a block, each block 85
   * - AES-256 block alone
     - 74
   * - SM4 block alone
     - 106
   * - triple-DES block alone
     - 104
   * - AES-128 key expansion (encrypt, decrypt)
     - 104, 105
   * - AES-256 key expansion
     - 137
   * - SM4 key expansion
     - 126
   * - triple-DES key expansion
     - 55
   * - Camellia-128 block alone (encrypt and decrypt)
     - 115
   * - Camellia-128 blocks of one session, two in flight
     - 104 a block
   * - Camellia-256 block alone
     - 149
   * - Camellia-256 blocks of one session, two in flight
     - 136 a block
   * - Camellia-128 and Camellia-256 key expansion
     - 92, 107

The AES-128 figure counts from the first issue. The latency monitor of the
RTL also counts the cycles from the engine's input register to the thread
start and from the response to the output register.

Known limits
------------

The sequencer copies a thread's response fields when its DONE is decoded and
reads them when the DONE reaches write-back, four cycles later. A new block
can start on that thread in between, so a block program must issue for at
least five cycles before its DONE is decoded. Every shipped program does, and
the unused jump-table entries reach their shared DONE with a gap of 3 for the
same reason. The assembler rejects a block program that breaks the rule.

