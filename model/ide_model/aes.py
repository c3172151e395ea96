# ============================================================================
# aes.py  AES-256 key schedule and block encryption
# ============================================================================

ROUNDS = 14


# Field tables

def _multiply_byte(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
        b >>= 1
    return product


def _build_sbox():
    sbox = []
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(x for x in range(1, 256) if _multiply_byte(value, x) == 1)
        result = inverse
        for shift in range(1, 5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result ^ 0x63)
    return sbox


SBOX = _build_sbox()
XTIME = [_multiply_byte(value, 2) for value in range(256)]


# Key schedule

def key_schedule(key):
    """Return the 15 round keys of a 32-byte key, each as 16 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 key must be 32 bytes")

    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    round_constant = 1
    for i in range(8, 4 * (ROUNDS + 1)):
        word = list(words[i - 1])
        if i % 8 == 0:
            word = [SBOX[b] for b in word[1:] + word[:1]]
            word[0] ^= round_constant
            round_constant = XTIME[round_constant]
        elif i % 8 == 4:
            word = [SBOX[b] for b in word]
        words.append([a ^ b for a, b in zip(words[i - 8], word)])

    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(ROUNDS + 1)]


# Block encryption

def _mix_column(column):
    a0, a1, a2, a3 = column
    total = a0 ^ a1 ^ a2 ^ a3
    return [a0 ^ total ^ XTIME[a0 ^ a1],
            a1 ^ total ^ XTIME[a1 ^ a2],
            a2 ^ total ^ XTIME[a2 ^ a3],
            a3 ^ total ^ XTIME[a3 ^ a0]]


def encrypt_block(schedule, block):
    """Encrypt one 16-byte block under a schedule from key_schedule."""
    state = [b ^ k for b, k in zip(block, schedule[0])]

    for round_index in range(1, ROUNDS + 1):
        substituted = [SBOX[b] for b in state]
        shifted = [substituted[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if round_index < ROUNDS:
            shifted = sum((_mix_column(shifted[4 * c:4 * c + 4]) for c in range(4)), [])
        state = [b ^ k for b, k in zip(shifted, schedule[round_index])]

    return bytes(state)


def encrypt(key, block):
    return encrypt_block(key_schedule(key), block)
