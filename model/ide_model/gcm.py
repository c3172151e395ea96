# ============================================================================
# gcm.py  AES-256-GCM with a 96-bit IV
# ============================================================================

from . import aes
from .ghash import ghash


def counter_block(iv, index):
    """Counter block {IV, 32'index} as a 16-byte string."""
    if len(iv) != 12:
        raise ValueError("only 96-bit IVs are modelled")
    return iv + (index & 0xFFFF_FFFF).to_bytes(4, "big")


def hash_key(schedule):
    return int.from_bytes(aes.encrypt_block(schedule, bytes(16)), "big")


def keystream(schedule, iv, index):
    """Keystream block for counter index as a 128-bit integer."""
    return int.from_bytes(aes.encrypt_block(schedule, counter_block(iv, index)), "big")


def tag(schedule, iv, aad, ciphertext):
    return ghash(hash_key(schedule), aad, ciphertext) ^ keystream(schedule, iv, 1)


def encrypt(key, iv, plaintext, aad=b""):
    """Return (ciphertext, tag) with the tag as 16 bytes."""
    schedule = aes.key_schedule(key)

    ciphertext = bytearray()
    for offset in range(0, len(plaintext), 16):
        chunk = plaintext[offset:offset + 16]
        stream = aes.encrypt_block(schedule, counter_block(iv, offset // 16 + 2))
        ciphertext += bytes(p ^ s for p, s in zip(chunk, stream))

    ciphertext = bytes(ciphertext)
    return ciphertext, tag(schedule, iv, aad, ciphertext).to_bytes(16, "big")
