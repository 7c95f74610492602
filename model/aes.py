# ============================================================================
# aes.py : AES-128/256 cipher and key schedules
# ============================================================================

# Blocks and round keys are 128-bit integers with byte 0 in bits [127:120].


# ----------------------------------------------------------------------------
# S-boxes
# ----------------------------------------------------------------------------

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _build_sbox():
    sbox = [0] * 256
    for x in range(256):
        inverse = 0
        if x:
            inverse = next(y for y in range(1, 256) if _gf_mul(x, y) == 1)
        byte = inverse
        for shift in range(1, 5):
            byte ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox[x] = byte ^ 0x63
    return sbox


SBOX = _build_sbox()
INV_SBOX = [0] * 256
for _x, _y in enumerate(SBOX):
    INV_SBOX[_y] = _x


# ----------------------------------------------------------------------------
# Block and byte conversion
# ----------------------------------------------------------------------------

def to_bytes(block):
    return list(block.to_bytes(16, "big"))


def from_bytes(state):
    return int.from_bytes(bytes(state), "big")


# ----------------------------------------------------------------------------
# Round transformations on a 16-byte column-major state
# ----------------------------------------------------------------------------

def sub_bytes(state, table):
    return [table[b] for b in state]


def shift_rows(state):
    return [state[((c + r) % 4) * 4 + r] for c in range(4) for r in range(4)]


def inv_shift_rows(state):
    return [state[((c - r) % 4) * 4 + r] for c in range(4) for r in range(4)]


def mix_columns(state, matrix):
    result = []
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            byte = 0
            for k in range(4):
                byte ^= _gf_mul(matrix[(k - r) % 4], column[k])
            result.append(byte)
    return result


MIX = (2, 3, 1, 1)
INV_MIX = (14, 11, 13, 9)


def inv_mix_columns_word(word):
    return from_bytes(mix_columns(to_bytes(word), INV_MIX))


# ----------------------------------------------------------------------------
# Key expansion
# ----------------------------------------------------------------------------

def rounds_for(key_bytes):
    return {16: 10, 32: 14}[len(key_bytes)]


def expand_key(key_bytes):
    nk = len(key_bytes) // 4
    nr = rounds_for(key_bytes)
    words = [list(key_bytes[4 * i:4 * i + 4]) for i in range(nk)]
    rcon = 1
    for i in range(nk, 4 * (nr + 1)):
        temp = list(words[i - 1])
        if i % nk == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif nk > 6 and i % nk == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - nk], temp)])
    return [from_bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(nr + 1)]


def expand_key_decrypt(key_bytes):
    # Equivalent inverse cipher: keys in order of use, the middle ones
    # passed through InvMixColumns.
    keys = expand_key(key_bytes)
    nr = len(keys) - 1
    middle = [inv_mix_columns_word(keys[nr - i]) for i in range(1, nr)]
    return [keys[nr]] + middle + [keys[0]]


# ----------------------------------------------------------------------------
# Cipher with an expanded schedule
# ----------------------------------------------------------------------------

def encrypt_with(round_keys, block):
    nr = len(round_keys) - 1
    state = to_bytes(block ^ round_keys[0])
    for r in range(1, nr + 1):
        state = shift_rows(sub_bytes(state, SBOX))
        if r != nr:
            state = mix_columns(state, MIX)
        state = to_bytes(from_bytes(state) ^ round_keys[r])
    return from_bytes(state)


def decrypt_with(round_keys, block):
    # Equivalent inverse cipher, keys as returned by expand_key_decrypt
    nr = len(round_keys) - 1
    state = to_bytes(block ^ round_keys[0])
    for r in range(1, nr + 1):
        state = inv_shift_rows(sub_bytes(state, INV_SBOX))
        if r != nr:
            state = mix_columns(state, INV_MIX)
        state = to_bytes(from_bytes(state) ^ round_keys[r])
    return from_bytes(state)


def encrypt(key_bytes, block):
    return encrypt_with(expand_key(key_bytes), block)


def decrypt(key_bytes, block):
    return decrypt_with(expand_key_decrypt(key_bytes), block)
