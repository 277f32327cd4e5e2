# Block cipher modes of operation

# mode names in mode-word order
MODES = ("ecb", "cbc", "cfb", "ofb", "ctr")


def xor_bytes(a, b):
    return bytes(x ^ y for x, y in zip(a, b, strict=True))


def increment(counter, bits=None):
    # Step the low bits alone and keep the rest
    width = len(counter)
    bits = 8 * width if bits is None else bits
    value = int.from_bytes(counter, "big")
    low = (value + 1) % (1 << bits)
    value = value >> bits << bits | low
    return value.to_bytes(width, "big")


def step(cipher, mode, decrypt, chain, block, counter_bits=None):
    if len(block) != cipher.block_size:
        raise ValueError(f"{cipher.name} block must be {cipher.block_size} bytes")
    if mode != "ecb" and len(chain) != cipher.block_size:
        raise ValueError(f"{cipher.name} chaining value must be {cipher.block_size} bytes")

    # ECB keeps no chaining value
    if mode == "ecb":
        output = cipher.decrypt(block) if decrypt else cipher.encrypt(block)
        return output, chain

    if mode == "cbc":
        if decrypt:
            return xor_bytes(cipher.decrypt(block), chain), block
        output = cipher.encrypt(xor_bytes(block, chain))
        return output, output

    # CFB, OFB and CTR run the forward cipher in both directions
    keystream = cipher.encrypt(chain)
    output = xor_bytes(keystream, block)
    if mode == "cfb":
        return output, block if decrypt else output
    if mode == "ofb":
        return output, keystream
    if mode == "ctr":
        return output, increment(chain, counter_bits)
    raise ValueError(f"unknown mode {mode!r}")


def process(cipher, mode, decrypt, chain, data):
    size = cipher.block_size
    if len(data) % size:
        raise ValueError(f"data length {len(data)} is not a multiple of {size}")

    # run the blocks in order through the chaining value
    output = bytearray()
    for offset in range(0, len(data), size):
        result, chain = step(cipher, mode, decrypt, chain, data[offset:offset + size])
        output += result
    return bytes(output), chain


def encrypt(cipher, mode, chain, data):
    return process(cipher, mode, False, chain, data)[0]


def decrypt(cipher, mode, chain, data):
    return process(cipher, mode, True, chain, data)[0]
