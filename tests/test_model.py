# ============================================================================
# test_model.py : reference model against known answers
# ============================================================================

import math
import os
import random
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import aes, alu, engine, gcm, gen_cases, isa, montgomery, programs  # noqa: E402

FIXTURES = os.path.join(ROOT, "tests", "fixtures")


def load_fixture(name):
    sections = {}
    current = None
    with open(os.path.join(FIXTURES, name)) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"\[(.+)\]", line)
            if match:
                current = sections.setdefault(match.group(1), {})
                continue
            key, value = (part.strip() for part in line.split("=", 1))
            current[key] = bytes.fromhex(value)
    return sections


FIPS = load_fixture("fips197_appendix_c.txt")
GCM_CASES = load_fixture("gcm_spec_appendix_b.txt")


def as_int(data):
    return int.from_bytes(data, "big")


# ----------------------------------------------------------------------------
# AES
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(FIPS))
def test_fips197(name):
    vector = FIPS[name]
    plain, cipher = as_int(vector["plaintext"]), as_int(vector["ciphertext"])
    assert aes.encrypt(vector["key"], plain) == cipher
    assert aes.decrypt(vector["key"], cipher) == plain
    assert aes.expand_key(vector["key"])[-1] == as_int(vector["last_round_key"])


@pytest.mark.parametrize("name", sorted(FIPS))
def test_equivalent_inverse_schedule(name):
    key = FIPS[name]["key"]
    forward = aes.expand_key(key)
    inverse = aes.expand_key_decrypt(key)
    rounds = len(forward) - 1
    assert inverse[0] == forward[rounds] and inverse[rounds] == forward[0]
    for i in range(1, rounds):
        assert inverse[i] == aes.inv_mix_columns_word(forward[rounds - i])


def test_fips197_fixture_mismatch_is_seen():
    vector = FIPS["C.1 AES-128"]
    wrong = as_int(vector["ciphertext"]) ^ 1
    assert aes.encrypt(vector["key"], as_int(vector["plaintext"])) != wrong


# ----------------------------------------------------------------------------
# GCM
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(GCM_CASES))
def test_gcm_specification(name):
    v = GCM_CASES[name]
    assert gcm.hash_key(v["K"]) == as_int(v["H"])
    ciphertext, tag = gcm.encrypt(v["K"], v["IV"], v["A"], v["P"])
    assert ciphertext == v["C"] and tag == v["T"]
    plain, computed, match = gcm.decrypt(v["K"], v["IV"], v["A"], v["C"], v["T"])
    assert plain == v["P"] and computed == v["T"] and match
    bad = bytes([v["T"][0] ^ 0x80]) + v["T"][1:]
    assert not gcm.decrypt(v["K"], v["IV"], v["A"], v["C"], bad)[2]


def test_cross_check_with_cryptography():
    aead = pytest.importorskip("cryptography.hazmat.primitives.ciphers.aead")
    ciphers = pytest.importorskip("cryptography.hazmat.primitives.ciphers")
    rng = random.Random(38)
    for trial in range(40):
        key = bytes(rng.getrandbits(8) for _ in range(rng.choice((16, 32))))
        iv = bytes(rng.getrandbits(8) for _ in range(12))
        aad = bytes(rng.getrandbits(8) for _ in range(rng.randrange(0, 40)))
        plain = bytes(rng.getrandbits(8) for _ in range(rng.randrange(0, 100)))
        ciphertext, tag = gcm.encrypt(key, iv, aad, plain)
        assert aead.AESGCM(key).encrypt(iv, plain, aad) == ciphertext + tag
        block = bytes(rng.getrandbits(8) for _ in range(16))
        ecb = ciphers.Cipher(ciphers.algorithms.AES(key), ciphers.modes.ECB()).encryptor()
        assert aes.encrypt(key, as_int(block)) == as_int(ecb.update(block) + ecb.finalize())


# ----------------------------------------------------------------------------
# Montgomery
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("limbs", [1, 2, 16, 128])
def test_montgomery_against_integers(limbs):
    rng = random.Random(limbs)
    for _ in range(4):
        modulus = rng.getrandbits(32 * limbs) | (1 << (32 * limbs - 1)) | 1
        a, b = rng.randrange(modulus), rng.randrange(modulus)
        t_low, t_top = montgomery.product(a, b, modulus, limbs)
        t = t_low | (t_top << (32 * limbs))
        r_inverse = pow(1 << (32 * limbs), -1, modulus)
        assert t < 2 * modulus
        assert t % modulus == a * b * r_inverse % modulus


def test_montgomery_top_carry():
    # A modulus just below 2^64 leaves T above 2^64 often, so t_top is seen set
    modulus = (1 << 64) - 59
    rng = random.Random(5)
    tops = set()
    for _ in range(200):
        a, b = rng.randrange(modulus), rng.randrange(modulus)
        t_low, t_top = montgomery.product(a, b, modulus, 2)
        tops.add(t_top)
        assert (t_low | (t_top << 64)) % modulus == a * b * pow(1 << 64, -1, modulus) % modulus
    assert tops == {0, 1}


# ----------------------------------------------------------------------------
# ALU and instruction encoding
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name, a, b, result", [
    ("SUB", 0, 1, 0xFFFFFFFF),
    ("SHL", 0x80000001, 33, 0x00000002),
    ("SRA", 0x80000000, 4, 0xF8000000),
    ("SHR", 0x80000000, 4, 0x08000000),
    ("ROL", 0x80000001, 1, 0x00000003),
    ("ROR", 0x00000003, 1, 0x80000001),
    ("SLTU", 0xFFFFFFFF, 1, 0),
    ("SLT", 0xFFFFFFFF, 1, 1),
    ("SEQ", 7, 7, 1),
    ("BYTE", 0x11223344, 1, 0x33),
    ("BSWAP", 0x11223344, 0, 0x44332211),
    ("MOV", 5, 9, 9),
])
def test_alu(name, a, b, result):
    assert alu.execute(isa.ALU_NAMES.index(name), a, b) == result


def test_multiplies():
    a, b = 0xDEADBEEF, 0x9E3779B1
    assert alu.multiply(0, a, b) == (a * b) & 0xFFFFFFFF
    assert alu.multiply(1, a, b) == (a * b) >> 32
    assert alu.multiply(3, 0xFFFFFFFF, 0xFFFFFFFF) >> 31 == 0
    assert alu.multiply(2, 3, 3) == 5


def test_instruction_fields():
    word = isa.assemble("AES slot=5 aes256=1 cipher=enc in=counter xor=beat dest=egress ghash=result "
                        "masked=r2 first last")[0][0]
    fields = isa.decode(word)
    assert fields["opcode"] == isa.OP_AES and fields["rs1"] == 2
    assert fields["imm"] == (5 | 1 << 4 | 1 << 5 | 1 << 7 | 1 << 9 | 1 << 11 | 1 << 13 | 1 << 15
                             | 1 << 28 | 1 << 29)
    word = isa.assemble("STS w4.l2, r6")[0][0]
    assert isa.decode(word) == {"opcode": 0x31, "rd": 0, "rs1": 0, "rs2": 0, "rs3": 6, "imm": 0x24}
    with pytest.raises(isa.AssemblyError):
        isa.assemble("CMPL 9, r1")


def test_program_round_trip():
    words, labels = programs.build_image()
    assert len(words) < programs.FILLER_ADDRESS
    text = "\n".join(isa.disassemble(word) for word in words)
    assert isa.assemble(text)[0] == words
    assert labels["gcm"] == 0


# ----------------------------------------------------------------------------
# Engine with the microcode
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def built_cases():
    gen_cases.Case.write_files = False
    try:
        return {case.name: case for case in gen_cases.build_all()}
    finally:
        gen_cases.Case.write_files = True


def thread_stream(case, thread):
    return [data for _, _, config, t, data in case.engine.egress if t == thread and not config]


def test_kat_tags_match_specification(built_cases):
    kat = built_cases["kat"]
    beats = thread_stream(kat, 1)
    for name in ("Test Case 3", "Test Case 4", "Test Case 15", "Test Case 16"):
        assert as_int(GCM_CASES[name]["T"]) in beats
        for block in gcm.blocks_of(GCM_CASES[name]["C"]):
            assert block in beats
    for name in ("Test Case 2", "Test Case 14"):
        assert as_int(GCM_CASES[name]["T"]) in thread_stream(kat, 0)
    decrypt_words = [w for w in kat.engine.completion if (w >> 8) & 0xF == 2]
    assert decrypt_words == [0x2201] * 4 + [0x2200]


def test_kat_fips_blocks(built_cases):
    beats = thread_stream(built_cases["kat"], 3)
    c1, c3 = FIPS["C.1 AES-128"], FIPS["C.3 AES-256"]
    assert beats[1:] == [as_int(c1["ciphertext"]), as_int(c1["plaintext"]),
                         as_int(c3["ciphertext"]), as_int(c3["plaintext"])]


def test_dependent_spacing(built_cases):
    case = built_cases["dependent"]
    assert case.extra_meta == [8 * (1 + programs.DEPENDENT_BODY * programs.DEPENDENT_LOOPS)]
    thread0 = [w >> 12 for w in case.engine.completion if (w >> 8) & 0xF == 0]
    assert thread0 == [4] * (programs.DEPENDENT_LOOPS + 2) + [0xB]


def test_check_loops_meet_every_slot():
    _, labels = programs.build_check_image()
    assert labels["loader"] - labels["dependent_loop"] == programs.DEPENDENT_BODY + 2
    assert labels["marker"] - labels["loader_loop"] == programs.LOADER_BODY + 1
    assert labels["alu"] - labels["marker_loop"] == programs.MARKER_BODY + 1
    for body in (programs.LOADER_BODY, programs.MARKER_BODY):
        assert math.gcd(body, programs.DEPENDENT_BODY) == 1


def test_alu_check_results(built_cases):
    state = built_cases["dependent"].engine.state[gen_cases.ALU_THREAD]
    a, b = 0x80F00F31, 0x2B
    assert state[8][0] == alu.execute(7, a, b) == 0xFFF01E01
    assert state[9][:2] == [0x35, 0x310FF080]
    assert state[10][:2] == [0x3E, alu.multiply(1, a, 0xFEDCBA97)]
    assert state[11] == [0x100, 0x77, 0, 0]


def test_cases_on_disk_are_current(built_cases):
    for case in built_cases.values():
        for name, text in case.render().items():
            path = os.path.join(ROOT, "tests", "cases", name)
            assert os.path.exists(path), f"{name} missing, run python3 -m model.gen_cases"
            with open(path) as handle:
                assert handle.read() == text, f"{name} is stale, run python3 -m model.gen_cases"


def test_timing_dependent_stimulus_is_refused():
    case = gen_cases.Case("probe")
    case.write_files = False
    case.load_microcode()
    case.key_write(0, bytes(16))
    case.salt(0, bytes(4))
    case.start(0, "gcm")
    case.drain()
    case.gcm(0, 0, 1, bytes(8), b"", bytes(64))
    with pytest.raises(engine.ModelError):
        case.state_read(0, 3, 1)


def test_live_slot_refuses_key_write():
    case = gen_cases.Case("probe")
    case.write_files = False
    case.load_microcode()
    assert case.key_write(0, bytes(16))
    case.salt(0, bytes(4))
    case.start(0, "gcm")
    case.gcm(0, 0, 1, bytes(8), b"", bytes(256))
    assert not case.key_write(0, bytes(16))
    assert case.key_write(3, bytes(16))
    assert case.engine.completion[-1] == 0x9703


def test_record_check_sees_a_wrong_expectation():
    case = gen_cases.Case("probe")
    case.write_files = False
    case.load_microcode()
    case.key_write(0, bytes(16))
    case.salt(0, bytes(4))
    case.start(0, "gcm")
    case.gcm(0, 0, 1, bytes(8), b"", bytes(16))
    case.expected[0][1] ^= 1
    with pytest.raises(engine.ModelError):
        case.finish()
