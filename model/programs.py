# ============================================================================
# programs.py : microcode programs and the microcode image
# ============================================================================

from . import isa

# Key slots the GCM program serves, with their key size. A record header
# must name one of them with the matching AES-256 bit.
GCM_KEYS = ((0, 0), (1, 0), (2, 0), (3, 0), (4, 1), (5, 1))

# Slots of the block program: AES-128 encrypt and decrypt, AES-256 encrypt
# and decrypt (decryption slots hold the equivalent inverse schedule).
BLOCK_SLOTS = (6, 7, 8, 9)

# Slot named by records that use no key, so that no key write sees them live
NO_KEY_SLOT = 15

DEPENDENT_LOOPS = 32
LOADER_LOOPS = 112
MARKER_LOOPS = 52
ALU_MONT_CONTEXT = 0
ALU_MONT_LIMBS = 2
FILLER_ADDRESS = 255

CMPL_ENCRYPT = 1
CMPL_DECRYPT = 2
CMPL_MONTGOMERY = 3
CMPL_MARK = 4


# ----------------------------------------------------------------------------
# GCM record program
# ----------------------------------------------------------------------------
#   r0 scratch            r4 scratch
#   r1 AAD bytes left     r5 constant 16
#   r2 payload bytes left r6 key configuration, header [37:32] without bit 36
#   r3 header lane 1      r7 decrypt flag
# State words: 0 J0, 1 counter, 2 H, 3 Y, 4 length block, 5 header,
# 6 salt (lane 3), 7 E(K, J0), 8 computed tag, 9 tag difference.

def _key_config(slot, aes256):
    return slot | (aes256 << 5)


def _dispatch(entry_suffix):
    lines = []
    for slot, aes256 in GCM_KEYS[:-1]:
        lines.append(f"    XORI r4, r6, {_key_config(slot, aes256)}")
        lines.append(f"    BZ r4, key{slot}_{entry_suffix}")
    slot, _ = GCM_KEYS[-1]
    lines.append(f"    JMP key{slot}_{entry_suffix}")
    return "\n".join(lines)


def _key_section(slot, aes256):
    key = f"slot={slot} aes256={aes256} cipher=enc"
    return f"""
key{slot}_start:
    AES {key} in=zero dest=word out_word=2
    AES {key} in=counter dest=word out_word=7
    JMP aad
key{slot}_payload:
    BNZ r7, key{slot}_decrypt
key{slot}_encrypt:
    BLTU r5, r2, key{slot}_encrypt_full
    AES {key} in=counter xor=beat dest=egress ghash=result masked=r2
    JMP length
key{slot}_encrypt_full:
    AES {key} in=counter xor=beat dest=egress ghash=result
    ADDI r2, r2, -16
    JMP key{slot}_encrypt
key{slot}_decrypt:
    BLTU r5, r2, key{slot}_decrypt_full
    AES {key} in=counter xor=beat dest=egress ghash=beat masked=r2
    JMP length
key{slot}_decrypt_full:
    AES {key} in=counter xor=beat dest=egress ghash=beat
    ADDI r2, r2, -16
    JMP key{slot}_decrypt
"""


def gcm_listing():
    sections = "".join(_key_section(slot, aes256) for slot, aes256 in GCM_KEYS)
    return f"""
gcm:
    AES in=beat dest=both out_word=5 first          ; waits for a header
    LDS r0, w5.l0
    LDS r3, w5.l1
    LI r5, 16
    ANDI r1, r0, 0xFFFF
    SHRI r2, r0, 16
    ANDI r6, r3, 0x2F
    ANDI r7, r3, 0x10

    ; J0 = salt || IV || 1, counter = J0
    LDS r4, w6.l3
    STS w0.l3, r4
    LDS r4, w5.l3
    STS w0.l2, r4
    LDS r4, w5.l2
    STS w0.l1, r4
    LI r4, 1
    STS w0.l0, r4
    AES in=word in_word=0 dest=word out_word=1
    SCLR w3
{_dispatch("start")}

aad:
    BZ r1, aad_done
aad_loop:
    BLTU r5, r1, aad_full
    AES in=beat ghash=beat masked=r1
    JMP aad_done
aad_full:
    AES in=beat ghash=beat
    ADDI r1, r1, -16
    JMP aad_loop
aad_done:
    BZ r2, length
{_dispatch("payload")}

length:
    LDS r0, w5.l0
    SCLR w4
    ANDI r4, r0, 0xFFFF
    SHLI r4, r4, 3
    STS w4.l2, r4
    SHRI r4, r0, 16
    SHLI r4, r4, 3
    STS w4.l0, r4
    AES in=word in_word=4 ghash=result
    BNZ r7, tag_check

    ; encryption: tag = E(K, J0) xor Y
    AES in=word in_word=7 xor=word xor_word=3 dest=egress last
    BYTEI r4, r3, 1
    CMPL {CMPL_ENCRYPT}, r4
    JMP gcm

    ; decryption: computed tag out, argument 1 when all 16 bytes match
tag_check:
    AES in=word in_word=7 xor=word xor_word=3 dest=both out_word=8 last
    AES in=beat xor=word xor_word=8 dest=word out_word=9
    LDS r0, w9.l0
    LDS r4, w9.l1
    OR r0, r0, r4
    LDS r4, w9.l2
    OR r0, r0, r4
    LDS r4, w9.l3
    OR r0, r0, r4
    SEQI r4, r0, 0
    CMPL {CMPL_DECRYPT}, r4
    JMP gcm
{sections}"""


# ----------------------------------------------------------------------------
# Block program: FIPS-197 blocks through all four cipher settings
# ----------------------------------------------------------------------------

def block_listing():
    enc128, dec128, enc256, dec256 = BLOCK_SLOTS
    return f"""
block:
    AES in=beat dest=both out_word=5 first
    AES slot={enc128} cipher=enc in=beat dest=egress
    AES slot={dec128} cipher=dec in=beat dest=egress
    AES slot={enc256} aes256=1 cipher=enc in=beat dest=egress
    AES slot={dec256} aes256=1 cipher=dec in=beat dest=egress last
    LDS r3, w5.l1
    BYTEI r4, r3, 1
    CMPL {CMPL_ENCRYPT}, r4
    JMP block
"""


# ----------------------------------------------------------------------------
# Montgomery program: s iterations per start record
# ----------------------------------------------------------------------------

def montgomery_listing(name, context, limbs):
    return f"""
{name}:
    AES in=beat dest=word out_word=5
    LI r1, 0
    LI r3, {limbs}
{name}_loop:
    MONT r2, r1, ctx={context}, limbs={limbs}
    ADDI r1, r1, 1
    BNE r1, r3, {name}_loop
    CMPL {CMPL_MONTGOMERY}, r2
    JMP {name}
"""


# ----------------------------------------------------------------------------
# Hash program: GHASH of one record's AAD bytes into Y, then HALT
# ----------------------------------------------------------------------------

def hash_listing():
    return """
hash:
    AES in=beat dest=word out_word=5
    LDS r0, w5.l0
    LI r5, 16
    ANDI r1, r0, 0xFFFF
    SCLR w3
hash_loop:
    BLTU r5, r1, hash_full
    AES in=beat ghash=beat masked=r1
    HALT
hash_full:
    AES in=beat ghash=beat
    ADDI r1, r1, -16
    JMP hash_loop
"""


# ----------------------------------------------------------------------------
# Dependent-result loop: MULLO read by the next instruction
# ----------------------------------------------------------------------------

def dependent_listing(loops=DEPENDENT_LOOPS):
    return f"""
dependent:
    LI r1, {loops}
    LI r2, 0x9E3779B1
    LI r3, 1
    CMPL {CMPL_MARK}, r1
dependent_loop:
    MULLO r3, r3, r2
    ADDI r3, r3, 7
    MULHI r4, r3, r2
    XOR r3, r3, r4
    STS w8.l0, r3
    LDS r4, w8.l0
    ADDI r3, r4, 1
    CMPL {CMPL_MARK}, r3
    ADDI r1, r1, -1
    BNZ r1, dependent_loop
    CMPL {CMPL_MARK}, r3
    HALT
"""


def marker_listing(loops=MARKER_LOOPS):
    return f"""
marker:
    LI r1, {loops}
marker_loop:
    CMPL {CMPL_MARK}, r1
    CMPL {CMPL_MARK}, r1
    CMPL {CMPL_MARK}, r1
    CMPL {CMPL_MARK}, r1
    CMPL {CMPL_MARK}, r1
    ADDI r1, r1, -1
    BNZ r1, marker_loop
    HALT
"""


def loader_listing(loops=LOADER_LOOPS):
    return f"""
loader:
    LI r1, {loops}
loader_loop:
    LDS r4, w8.l0
    ADDI r1, r1, -1
    BNZ r1, loader_loop
    HALT
"""


# Loop lengths in slots. The loader's and marker's loops share no factor
# with the dependent loop, so their instructions meet each of its slots.
DEPENDENT_BODY = 10
LOADER_BODY = 3
MARKER_BODY = 7


def dependent_cycles(loops=DEPENDENT_LOOPS, threads=8):
    # One issue slot per instruction: the first CMPL, then the loop body
    return threads * (1 + DEPENDENT_BODY * loops)


# ----------------------------------------------------------------------------
# ALU and MAC check: every function once, results kept in state words 8-11
# ----------------------------------------------------------------------------

def alu_listing():
    return f"""
alu:
    SCLR w8
    SCLR w9
    SCLR w10
    SCLR w11
    LI r1, 0x80F00F31
    LI r2, 0x2B                     ; amount 11 once B[4:0] is taken

    ; shifts and rotates
    SRA r3, r1, r2
    STS w8.l0, r3
    ROL r3, r1, r2
    STS w8.l1, r3
    ROR r3, r1, r2
    STS w8.l2, r3
    RORI r4, r1, 4
    ROLI r5, r1, 0
    SRAI r6, r1, 31
    SHL r7, r1, r2
    XOR r3, r4, r5
    ADD r3, r3, r6
    SUB r3, r3, r7
    SHR r4, r1, r2
    XOR r3, r3, r4
    STS w8.l3, r3

    ; comparisons, one bit each
    SLTU r3, r2, r1
    SLT r4, r2, r1
    SLT r5, r1, r2
    SLTUI r6, r1, 0x7FFFFFFF
    SLTI r7, r1, -1
    SHLI r4, r4, 1
    SHLI r5, r5, 2
    SHLI r6, r6, 3
    SHLI r7, r7, 4
    OR r3, r3, r4
    OR r3, r3, r5
    OR r3, r3, r6
    OR r3, r3, r7
    SEQ r4, r2, r2
    SEQ r5, r1, r2
    SHLI r4, r4, 5
    SHLI r5, r5, 6
    OR r3, r3, r4
    OR r3, r3, r5
    STS w9.l0, r3

    ; byte forms, moves and logic
    BSWAP r3, r1
    STS w9.l1, r3
    BYTE r3, r1, r2
    MOV r4, r1
    SUBI r4, r4, 0x1234
    AND r5, r4, r2
    SLTU r6, r1, r1
    ADD r3, r3, r5
    XOR r3, r3, r4
    OR r3, r3, r6
    STS w9.l2, r3
    SUB r3, r2, r1
    STS w9.l3, r3

    ; branches, a bit for each fall-through
    LI r7, 0
    LI r6, 0
    BEQ r2, r2, alu_equal
    ORI r7, r7, 1
alu_equal:
    BEQ r1, r2, alu_not_equal
    ORI r7, r7, 2
alu_not_equal:
    BNE r1, r1, alu_same
    ORI r7, r7, 4
alu_same:
    BLTU r1, r2, alu_above
    ORI r7, r7, 8
alu_above:
    BZ r1, alu_nonzero
    ORI r7, r7, 16
alu_nonzero:
    BNZ r6, alu_zero
    ORI r7, r7, 32
alu_zero:
    BZ r6, alu_branched
    ORI r7, r7, 64
alu_branched:
    STS w10.l0, r7
    CMPL {CMPL_MARK}, r7

    ; multiplies, each read by the next instruction
    LI r4, 0xFEDCBA97
    MULHI r3, r1, r4
    STS w10.l1, r3
    CLMULLO r3, r1, r4
    STS w10.l2, r3
    CLMULHI r3, r1, r4
    STS w10.l3, r3

    ; The MULLO leaves the MAC's port 1 request fields on this thread and r7
    ; while the MONT runs. An ALU write to r7 must wait for the MONT result
    ; that it would otherwise overtake.
    LI r6, 0xC0DE
    MULLO r7, r6, r6
    LI r0, 0
    MONT r7, r0, ctx={ALU_MONT_CONTEXT}, limbs={ALU_MONT_LIMBS}
    ADDI r3, r7, 0x100
    STS w11.l0, r3
    LI r0, 1
    MONT r7, r0, ctx={ALU_MONT_CONTEXT}, limbs={ALU_MONT_LIMBS}
    LI r7, 0x77
    STS w11.l1, r7
    CMPL {CMPL_MARK}, r7
    HALT
"""


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

MONT_LONG = ("mont_long", 0, 128)
MONT_SHORT = ("mont_short", 1, 16)


def image_listing():
    return "".join([
        gcm_listing(),
        block_listing(),
        montgomery_listing(*MONT_LONG),
        montgomery_listing(*MONT_SHORT),
        hash_listing(),
    ])


# The record programs fill most of the store, so the timing and instruction
# checks load an image of their own.
def check_listing():
    return "".join([
        dependent_listing(),
        loader_listing(),
        marker_listing(),
        alu_listing(),
    ])


def build_image(listing=None):
    """Returns (words, labels); words start at microcode address 0."""
    words, labels = isa.assemble(listing or image_listing())
    assert len(words) <= FILLER_ADDRESS
    return words, labels


def build_check_image():
    return build_image(check_listing())
