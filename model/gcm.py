# ============================================================================
# gcm.py : GHASH and AES-GCM with 96-bit IVs
# ============================================================================

from . import aes

MASK128 = (1 << 128) - 1
R_POLY = 0xE1 << 120


# ----------------------------------------------------------------------------
# GF(2^128) in the GCM bit order (bit 127 of the word is x^0)
# ----------------------------------------------------------------------------

def gf_mult(x, y):
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        if v & 1:
            v = (v >> 1) ^ R_POLY
        else:
            v >>= 1
    return product


def ghash_step(y, block, h):
    return gf_mult(y ^ block, h)


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = ghash_step(y, block, h)
    return y


# ----------------------------------------------------------------------------
# Byte strings as padded 128-bit blocks
# ----------------------------------------------------------------------------

def blocks_of(data):
    padded = bytes(data) + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def mask_bytes(block, valid):
    if valid >= 16:
        return block
    return block & ~((1 << (8 * (16 - valid))) - 1) & MASK128


def inc32(block):
    return (block & ~0xFFFFFFFF) | ((block + 1) & 0xFFFFFFFF)


def length_block(aad_bytes, payload_bytes):
    return ((8 * aad_bytes) << 64) | (8 * payload_bytes)


# ----------------------------------------------------------------------------
# GCM
# ----------------------------------------------------------------------------

def _crypt(round_keys, j0, data):
    counter = j0
    out = bytearray()
    for i in range(0, len(data), 16):
        counter = inc32(counter)
        keystream = aes.encrypt_with(round_keys, counter).to_bytes(16, "big")
        chunk = data[i:i + 16]
        out += bytes(a ^ b for a, b in zip(chunk, keystream))
    return bytes(out)


def _tag(round_keys, j0, aad, ciphertext):
    h = aes.encrypt_with(round_keys, 0)
    blocks = blocks_of(aad) + blocks_of(ciphertext) + [length_block(len(aad), len(ciphertext))]
    return aes.encrypt_with(round_keys, j0) ^ ghash(h, blocks)


def j0_of(iv):
    assert len(iv) == 12
    return (int.from_bytes(iv, "big") << 32) | 1


def encrypt(key, iv, aad, plaintext):
    round_keys = aes.expand_key(key)
    j0 = j0_of(iv)
    ciphertext = _crypt(round_keys, j0, bytes(plaintext))
    return ciphertext, _tag(round_keys, j0, bytes(aad), ciphertext).to_bytes(16, "big")


def decrypt(key, iv, aad, ciphertext, tag):
    round_keys = aes.expand_key(key)
    j0 = j0_of(iv)
    plaintext = _crypt(round_keys, j0, bytes(ciphertext))
    computed = _tag(round_keys, j0, bytes(aad), bytes(ciphertext)).to_bytes(16, "big")
    return plaintext, computed, computed == bytes(tag)


def hash_key(key):
    return aes.encrypt(key, 0)
