Reference model of the 32-bit CTR counter (release 1.1)
--- a/model/modes.py
+++ b/model/modes.py
@@ -8,13 +8,17 @@
     return bytes(x ^ y for x, y in zip(a, b, strict=True))
 
 
-def increment(counter):
+def increment(counter, bits=None):
+    # Step the low bits alone and keep the rest
     width = len(counter)
-    value = (int.from_bytes(counter, "big") + 1) % (1 << (8 * width))
+    bits = 8 * width if bits is None else bits
+    value = int.from_bytes(counter, "big")
+    low = (value + 1) % (1 << bits)
+    value = value >> bits << bits | low
     return value.to_bytes(width, "big")
 
 
-def step(cipher, mode, decrypt, chain, block):
+def step(cipher, mode, decrypt, chain, block, counter_bits=None):
     if len(block) != cipher.block_size:
         raise ValueError(f"{cipher.name} block must be {cipher.block_size} bytes")
     if mode != "ecb" and len(chain) != cipher.block_size:
@@ -39,7 +43,7 @@
     if mode == "ofb":
         return output, keystream
     if mode == "ctr":
-        return output, increment(chain)
+        return output, increment(chain, counter_bits)
     raise ValueError(f"unknown mode {mode!r}")
 
 
--- a/model/tile.py
+++ b/model/tile.py
@@ -18,6 +18,9 @@
 MASK64 = (1 << 64) - 1
 MASK128 = (1 << 128) - 1
 
+# mode word bit of the 32-bit counter (release 1.1)
+CTR32_BIT = 9
+
 
 class Beat(NamedTuple):
     data: int
@@ -26,10 +29,10 @@
     last: int
 
 
-def mode_word(cipher, mode, decrypt):
+def mode_word(cipher, mode, decrypt, ctr32=False):
     cipher_code = ciphers.CIPHERS.index(cipher) if isinstance(cipher, str) else cipher
     mode_code = modes.MODES.index(mode) if isinstance(mode, str) else mode
-    return cipher_code | (mode_code << 4) | (int(bool(decrypt)) << 8)
+    return cipher_code | (mode_code << 4) | (int(bool(decrypt)) << 8) | (int(bool(ctr32)) << CTR32_BIT)
 
 
 def decode_mode_word(word):
@@ -62,12 +65,12 @@
     return value & MASK128, value >> 128
 
 
-def context_beats(session, cipher, mode, decrypt, key, chain=None):
+def context_beats(session, cipher, mode, decrypt, key, chain=None, ctr32=False):
     key_lo, key_hi = key_words(cipher, key)
     beats = [
         Beat(key_lo, session, KEY_LO, 0),
         Beat(key_hi, session, KEY_HI, 0),
-        Beat(mode_word(cipher, mode, decrypt), session, MODE, 0),
+        Beat(mode_word(cipher, mode, decrypt, ctr32), session, MODE, 0),
     ]
 
     # place the chaining value in the low end of the beat
@@ -150,12 +153,16 @@
             context.cipher = ciphers.new(cipher_name, key)
             context.cipher_key = key
 
+        # Step bits [31:0] of a CTR counter alone with ctr32
+        counter_bits = 32 if mode == "ctr" and context.mode >> CTR32_BIT & 1 else None
+
         # A triple-DES block and its chaining value use bits [63:0] only
         size = context.cipher.block_size
         mask = MASK64 if size == 8 else MASK128
         chain = context.chain or 0
         block = (data & mask).to_bytes(size, "big")
-        output, new_chain = modes.step(context.cipher, mode, decrypt, (chain & mask).to_bytes(size, "big"), block)
+        chain_block = (chain & mask).to_bytes(size, "big")
+        output, new_chain = modes.step(context.cipher, mode, decrypt, chain_block, block, counter_bits)
         if mode != "ecb":
             context.chain = self._chain_upper(mode, decrypt, chain, data) & ~mask | int.from_bytes(new_chain, "big")
         return int.from_bytes(output, "big")
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -482,3 +482,123 @@
     assert result.data >> 64 == 0
     expected = {"unchanged": old_upper, "zero": 0}.get(rule, data_upper)
     assert tile.context(9).chain >> 64 == expected
+
+
+# 32-bit counter (release 1.1)
+
+RFC3686_KEY = bytes.fromhex("7e24067817fae0d743d6ce1f32539163")
+RFC3686_COUNTER_BLOCK = bytes.fromhex("006cb6dbc0543b59da48d90b00000001")
+RFC3686_CIPHERTEXT = bytes.fromhex("5104a106168a72d9790d41ee8edad388eb2e1efc46da57c8fce630df9141be28")
+
+
+def counter_after(counter, cipher, ctr32):
+    """Step a counter block by the specification's table, written out bit by bit."""
+    if ctr32:
+        return counter & ~0xFFFFFFFF | (counter + 1) & 0xFFFFFFFF
+    if cipher == "tdes":
+        return counter & ~((1 << 64) - 1) | (counter + 1) & ((1 << 64) - 1)
+    return (counter + 1) & ((1 << 128) - 1)
+
+
+def test_increment_low_word():
+    counter = bytes.fromhex("0123456789abcdef01234567ffffffff")
+    assert modes.increment(counter, 32) == bytes.fromhex("0123456789abcdef0123456700000000")
+    assert modes.increment(counter) == bytes.fromhex("0123456789abcdef0123456800000000")
+    assert modes.increment(b"\xff" * 16, 32) == b"\xff" * 12 + bytes(4)
+    assert modes.increment(bytes.fromhex("89abcdefffffffff"), 32) == bytes.fromhex("89abcdef00000000")
+    assert modes.increment(bytes.fromhex("89abcdefffffffff")) == bytes.fromhex("89abcdf000000000")
+    assert modes.increment(bytes.fromhex("89abcdef7ffffffe"), 32) == bytes.fromhex("89abcdef7fffffff")
+
+
+def test_mode_word_ctr32_bit():
+    assert mode_word("aes128", "ctr", False, ctr32=True) == 0x240
+    assert mode_word("tdes", "ctr", True, ctr32=True) == 0x345
+    assert mode_word("aes128", "ctr", False) == 0x040
+
+
+def test_tile_ctr32_known_answer():
+    # IPsec's AES-CTR counter block: nonce, IV, then a 32-bit block counter
+    tile = Tile()
+    tile.run(context_beats(12, "aes128", "ctr", False, RFC3686_KEY, RFC3686_COUNTER_BLOCK, ctr32=True))
+    results = tile.run(data_beats(12, "aes128", bytes(range(32))))
+    assert [beat.data for beat in results[12]] == [block_int(RFC3686_CIPHERTEXT[:16]), block_int(RFC3686_CIPHERTEXT[16:])]
+    assert tile.context(12).chain == block_int(RFC3686_COUNTER_BLOCK) + 2
+
+
+@pytest.mark.parametrize("cipher", ciphers.CIPHERS)
+@pytest.mark.parametrize("ctr32", [False, True])
+@pytest.mark.parametrize("decrypt", [False, True])
+def test_tile_ctr32_low_word_wraps(cipher, ctr32, decrypt):
+    generator = random.Random(f"ctr32-{cipher}-{ctr32}-{decrypt}")
+    key = generator.randbytes(ciphers.KEY_BYTES[cipher])
+    size = ciphers.BLOCK_BYTES[cipher]
+    engine = ciphers.new(cipher, key)
+    upper = 0x0123456789ABCDEF_FEDCBA98_00000000 if size == 16 else 0x01234567_00000000
+    counter = upper | 0xFFFFFFFE
+
+    # Give a triple-DES session bits [127:64] that no step may change
+    tile = Tile()
+    tile.run(context_beats(30, cipher, "ctr", decrypt, key, counter.to_bytes(size, "big"), ctr32=ctr32))
+    if cipher == "tdes":
+        counter |= 0x5A5A5A5A_A5A5A5A5 << 64
+        tile.push(Beat(counter, 30, CHAIN, 0))
+
+    # Cross the wrap of bits [31:0] with blocks of zeros, whose results are the keystream
+    mask = (1 << (8 * size)) - 1
+    for index in range(4):
+        result = tile.push(Beat(0, 30, DATA, int(index == 3)))
+        assert result.data == block_int(engine.encrypt((counter & mask).to_bytes(size, "big"))), index
+        counter = counter_after(counter, cipher, ctr32)
+        assert tile.context(30).chain == counter, index
+
+    # Check that the wrap carried into bit 32 only without ctr32
+    assert counter & 0xFFFFFFFF == 0x2
+    assert counter >> 32 & 0xFFFFFFFF == (upper >> 32 & 0xFFFFFFFF) + (0 if ctr32 else 1)
+
+
+@pytest.mark.parametrize("cipher", ["aes128", "tdes"])
+def test_tile_ctr32_mode_write_between_blocks(cipher):
+    key = bytes(range(ciphers.KEY_BYTES[cipher]))
+    size = ciphers.BLOCK_BYTES[cipher]
+    engine = ciphers.new(cipher, key)
+    mask = (1 << (8 * size)) - 1
+    start = (0x0011223344556677_8899AABB if size == 16 else 0x8899AABB) << 32 | 0xFFFFFFFF
+    tile = Tile()
+
+    def block(counter):
+        assert tile.push(Beat(0, 31, DATA, 0)).data == block_int(engine.encrypt((counter & mask).to_bytes(size, "big")))
+
+    # A block without ctr32 carries into bit 32, and a later MODE write keeps the carry
+    tile.run(context_beats(31, cipher, "ctr", False, key, start.to_bytes(size, "big")))
+    block(start)
+    carried = start + 1
+    assert tile.context(31).chain == carried
+    tile.push(Beat(mode_word(cipher, "ctr", False, ctr32=True), 31, MODE, 0))
+    assert tile.context(31).chain == carried
+    block(carried)
+    block(carried + 1)
+    assert tile.context(31).chain == carried + 2
+
+    # A block with ctr32 wraps bits [31:0] alone, and clearing ctr32 continues from there
+    tile.push(Beat(start, 31, CHAIN, 0))
+    block(start)
+    wrapped = start & ~0xFFFFFFFF
+    assert tile.context(31).chain == wrapped
+    tile.push(Beat(mode_word(cipher, "ctr", False), 31, MODE, 0))
+    assert tile.context(31).chain == wrapped
+    block(wrapped)
+    assert tile.context(31).chain == wrapped + 1
+
+
+@pytest.mark.parametrize("mode, decrypt", [(mode, decrypt) for mode in modes.MODES[:4] for decrypt in (False, True)])
+def test_tile_ctr32_ignored_in_other_modes(mode, decrypt):
+    generator = random.Random(f"ctr32-other-{mode}-{decrypt}")
+    key = generator.randbytes(16)
+    chain = b"\xff" * 16
+    data = generator.randbytes(48)
+    plain = Tile()
+    flagged = Tile()
+    plain.run(context_beats(40, "aes128", mode, decrypt, key, chain))
+    flagged.run(context_beats(40, "aes128", mode, decrypt, key, chain, ctr32=True))
+    assert plain.run(data_beats(40, "aes128", data)) == flagged.run(data_beats(40, "aes128", data))
+    assert plain.context(40).chain == flagged.context(40).chain
