# ============================================================================
# ghash.py  GCM field multiply and GHASH
# ============================================================================

# Blocks are 128-bit integers with the first bit of the GCM bit string in
# bit 127, so byte 0 of a block sits in bits [127:120].

REDUCTION = 0xE1 << 120
MASK      = (1 << 128) - 1


def multiply(x, y):
    """Product of two blocks in GF(2^128) with the GCM bit order."""
    product = 0
    value = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= value
        value = (value >> 1) ^ REDUCTION if value & 1 else value >> 1
    return product


def blocks(data):
    """Split bytes into blocks, zero-padding the last one."""
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def length_block(aad, text):
    return ((8 * len(aad)) << 64) | (8 * len(text))


def ghash(h, aad, text):
    """GHASH_H(A, C) of the GCM specification, for byte strings A and C."""
    accumulator = 0
    for block in blocks(aad) + blocks(text) + [length_block(aad, text)]:
        accumulator = multiply(accumulator ^ block, h)
    return accumulator
