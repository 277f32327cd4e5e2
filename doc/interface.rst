Interface
=========

The crypto tile has one clock (``clk``), one synchronous active-low reset
(``rst_n``), an ingress stream, an egress stream and scan ports. Every stream
uses credits: a sender may send one beat for each credit that it holds, and a
receiver returns one credit pulse for each buffer entry that it frees. All
values in this document are bit vectors with bit 0 as the least significant
bit. Byte 0 of a 128-bit block (``in[0]`` of FIPS-197) is bits [127:120].
A 64-bit triple-DES block or DES key follows the same order in its own 64
bits: bit 1 of FIPS 46-3 is bit [63], and the ignored parity bits are bit 0 of
each byte.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz in mission mode (800 MHz up to release 1.2)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``ing_valid``
     - in
     - 1
     - an ingress beat is present
   * - ``ing_data``
     - in
     - 128
     - block or configuration data
   * - ``ing_sb``
     - in
     - 16
     - sideband: session [7:0], type [11:8], last [12], reserved [15:13]
   * - ``ing_credit``
     - out
     - 1
     - one pulse for each freed ingress buffer entry
   * - ``egr_valid``
     - out
     - 1
     - an egress beat is present
   * - ``egr_data``
     - out
     - 128
     - result data
   * - ``egr_sb``
     - out
     - 16
     - sideband, same layout as ``ing_sb``, with type 0 and the reserved
       bits 0; the tile ignores the reserved bits of ``ing_sb``
   * - ``egr_credit``
     - in
     - 1
     - one pulse for each entry freed in the NoC stop, whose buffer holds 1
       to 1,023 entries
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 90 each
     - scan chains: bits [63:0] are the engines' (16 each, engine 0 in
       [15:0]), [79:64] the dispatch partition's and [89:80] the top's own

Ingress beat types
------------------

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - ``ing_sb`` session field
     - ``ing_data``
   * - 0
     - ``DATA``
     - session
     - one block; a triple-DES block is in [63:0] with [127:64] zero
   * - 1
     - ``KEY_LO``
     - session
     - key bits [127:0]
   * - 2
     - ``KEY_HI``
     - session
     - key bits [255:128]
   * - 3
     - ``CHAIN``
     - session
     - initialization vector or initial counter block
   * - 4
     - ``MODE``
     - session
     - mode word in [31:0], see below
   * - 5
     - ``UCODE``
     - microcode word address
     - one 128-bit microcode word
   * - 6
     - ``PATTERN``
     - {pattern [5:0], macro [1:0]}
     - one half of a 256-bit pattern macro word: ``last`` = 0 for bits
       [127:0], ``last`` = 1 for bits [255:128]; the two halves arrive in
       that order, and other beats, but no other ``PATTERN`` beat, may come
       between the two halves

Types 7 to 15 are reserved. A beat of a reserved type is consumed and
dropped, and returns its credit.

A ``KEY_LO``, ``KEY_HI`` or ``MODE`` write makes the session's next block load
its key into an engine: that block is sent with ``key_follows`` and two key
beats, and its result comes the key program's cycles later than a resident
block's. Release 1.4 does so after a ``CHAIN`` write too. From release 1.5, a
``CHAIN`` write keeps the session's key resident, so the next block of a
session that was resident goes to its engine with no key load. Results are
the same on both releases; only their times differ.

Mode word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [2:0]
     - cipher
     - 0 AES-128, 1 AES-256, 2 SM4, 3 Camellia-128, 4 Camellia-256,
       5 triple DES (EDE, three keys)
   * - [6:4]
     - mode
     - 0 ECB, 1 CBC, 2 CFB (full block), 3 OFB, 4 CTR
   * - [8]
     - decrypt
     - 0 encrypt, 1 decrypt
   * - [9]
     - ``ctr32`` (release 1.1)
     - CTR only: 0 steps the counter as release 1.0 does (bits [63:0] alone
       for triple DES), 1 steps bits [31:0] alone; ignored in the other modes
   * - others
     - reserved
     - written as 0, and ignored by the tile

Key layout: a 128-bit key is in ``KEY_LO``. A 256-bit key has its first 16
bytes in ``KEY_HI`` and its last 16 in ``KEY_LO``. Triple DES uses K1 =
key [191:128], K2 = key [127:64] and K3 = key [63:0]; parity bits are
ignored. The CTR counter block is incremented by one modulo 2^128 after each
block, and a triple-DES counter modulo 2^64 in bits [63:0]. From release 1.1,
a session whose mode word has ``ctr32`` set increments bits [31:0] of the
counter block modulo 2^32 and keeps bits [127:32], for every cipher, as the
counter block of IPsec's AES-CTR and the inc32 step of GCM do. Release 1.0
ignores bit [9] and behaves as with ``ctr32`` = 0, so software must not set
the bit on a release 1.0 tile. Mode values 5 to 7 are reserved and run as
ECB. A ``MODE`` beat's bits [127:32] are ignored.

Egress beats
------------

Between resets, every ``DATA`` beat gives exactly one egress beat with the
same session and ``last`` bit and type 0. Configuration beats give none. Results of one
session leave in the order of their blocks. Results of different sessions
may leave in any order.

Partition ports
---------------

Every port of a partition is registered inside the partition, inputs and
outputs alike.

cipher_engine
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - a request beat is present
   * - ``req_data``
     - in
     - 128
     - block, operand, key or configuration data
   * - ``req_ctrl``
     - in
     - 36
     - request control, see below
   * - ``req_credit``
     - out
     - 1
     - one pulse for each freed input buffer entry (6 entries)
   * - ``rsp_valid``
     - out
     - 1
     - a result beat is present
   * - ``rsp_data``
     - out
     - 128
     - result or chaining data
   * - ``rsp_ctrl``
     - out
     - 15
     - result control, see below
   * - ``rsp_credit``
     - in
     - 1
     - one pulse for each freed merge buffer entry (6 entries)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains

``req_ctrl`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [2:0]
     - kind
     - 0 ``BLOCK``, 1 ``OPERAND``, 2 ``KEY``, 3 ``UCODE``, 4 ``PATTERN``
   * - [10:3]
     - session
     - session number
   * - [13:11]
     - slot
     - key slot; a two-slot key names the even slot
   * - [16:14]
     - cipher
     - as in the mode word
   * - [17]
     - decrypt
     - 1 for ECB and CBC decryption only; CFB, OFB and CTR run the forward
       cipher in both directions, so they send 0
   * - [18]
     - has_operand
     - ``BLOCK``: an ``OPERAND`` beat follows, and is XORed into the result
   * - [19]
     - key_follows
     - ``BLOCK``: the slot's key beats follow this block; clears the slot's
       ready bit (both slots of a pair) on arrival
   * - [20]
     - chain_out
     - ``BLOCK``: the result is the session's new chaining value (CBC and
       CFB encryption)
   * - [21]
     - chain_extra
     - ``BLOCK``: return a second, chaining-only beat with the raw cipher
       output (OFB)
   * - [22]
     - last
     - the ``last`` bit of the ingress beat, returned with the result
   * - [31:23]
     - index
     - ``UCODE``: word address in [30:23]; ``PATTERN``: {pattern, macro,
       half}; ``KEY``: 0 for key [127:0], 1 for key [255:128]
   * - [35:32]
     - entry
     - ``BLOCK`` and ``KEY`` (index 1): {cipher, decrypt}. The engine starts
       the program at microcode word {kind is ``KEY``, entry}

A field that has no meaning for a beat's kind is ignored.

``rsp_ctrl`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - session
     - session of the block
   * - [10:8]
     - slot
     - key slot of the block
   * - [11]
     - egress
     - the beat is a result for the egress stream
   * - [12]
     - chain
     - ``rsp_data`` is the session's new chaining value
   * - [13]
     - final
     - the last response beat of this block
   * - [14]
     - last
     - the ``last`` bit of the block

session_dispatch
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``in_valid``, ``in_data``, ``in_sb``
     - in
     - 1, 128, 16
     - an ingress beat, as at the top's ports
   * - ``in_kind``
     - in
     - 2
     - decoded class: 0 data block, 1 context write, 2 engine
       configuration, 3 dropped (never sent)
   * - ``in_credit``
     - out
     - 1
     - one pulse for each freed input entry (4 entries)
   * - ``reqK_valid``, ``reqK_data``, ``reqK_ctrl`` (K = 0 to 3)
     - out
     - 1, 128, 36
     - request bus of engine K, as the engine's ``req_`` ports
   * - ``reqK_credit``
     - in
     - 1
     - engine K's ``req_credit``, through the top's stations
   * - ``done_valid``, ``done_data``, ``done_ctrl``
     - in
     - 1, 128, 17
     - every engine response beat: ``rsp_ctrl`` in [14:0] and the engine
       number in [16:15]
   * - ``done_credit``
     - out
     - 1
     - one pulse for each freed entry of the done queue (8 entries)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains

The egress merge in the top sends every engine response beat to ``done_``,
and those with ``egress`` set to the egress stream as well. It sends a beat
only when it holds a done credit and, for an egress beat, an egress credit.
