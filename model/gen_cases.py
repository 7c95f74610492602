# ============================================================================
# gen_cases.py : writes the testbench cases into tests/cases
# ============================================================================

import copy
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from . import aes, engine, gcm, montgomery, programs  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MAX_GAP = 255
CONFIG_THREAD = 7
INVALID_THREAD = 9
LIMIT_FACTOR = 2.5
LIMIT_MARGIN = 500


# ----------------------------------------------------------------------------
# Header fields
# ----------------------------------------------------------------------------

def gcm_header(aad_bytes, payload_bytes, slot, decrypt, aes256, tag, iv8):
    return (aad_bytes | (payload_bytes << 16) | (slot << 32) | (int(decrypt) << 36)
            | (int(aes256) << 37) | (tag << 40) | (int.from_bytes(iv8, "big") << 64))


def config_header(op, low=0):
    return (op << 120) | low


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    write_files = True

    def __init__(self, name, model=None, image=None):
        self.name = name
        self.engine = model or engine.Engine()
        self.image, self.labels = image or programs.build_image()
        self.beats = []
        self.idle = 0
        self.keys = {}
        self.salts = {}
        self.expected = {}
        self.extra_meta = []

    # stream -----------------------------------------------------------------

    def _beat(self, start, end, config, thread, data, gap):
        self.beats.append((gap, start, end, config, thread, data))
        self.engine.ingress(start, end, config, thread, data)

    def _flush_idle(self):
        # Gaps hold 8 bits, so a long drain is spread over filler packets
        # that rewrite an unused microcode word.
        while self.idle > MAX_GAP:
            self._beat(1, 0, 1, 0, config_header(engine.OP_UCODE_WRITE,
                                                 (1 << 16) | programs.FILLER_ADDRESS), MAX_GAP)
            self._beat(0, 1, 1, 0, 0, MAX_GAP)
            self.idle -= 2 * (MAX_GAP + 1)
        gap, self.idle = max(self.idle, 0), 0
        return gap

    def packet(self, config, thread, words):
        gap = self._flush_idle()
        for i, word in enumerate(words):
            self._beat(i == 0, i == len(words) - 1, config, thread, word, gap if i == 0 else 0)

    def drain(self):
        work = self.engine.drain()
        self.idle += work.generous_cycles()
        return work

    # configuration ----------------------------------------------------------

    def config(self, op, thread=CONFIG_THREAD, low=0, data=()):
        self.packet(1, thread, [config_header(op, low)] + list(data))

    def load_microcode(self):
        words = self.image
        self.config(engine.OP_UCODE_WRITE, 0, ((len(words) & 0xFF) << 16), words)

    def ucode_read(self, address, count):
        self.config(engine.OP_UCODE_READ, CONFIG_THREAD, (count << 16) | address)

    def key_write(self, slot, key, decrypt=False, thread=CONFIG_THREAD):
        schedule = aes.expand_key_decrypt(key) if decrypt else aes.expand_key(key)
        before = len(self.engine.completion)
        self.config(engine.OP_KEY_WRITE, thread, (len(schedule) << 16) | (slot << 8), schedule)
        accepted = len(self.engine.completion) == before
        if accepted:
            self.keys[slot] = key
        return accepted

    def key_read(self, slot, word, count):
        self.config(engine.OP_KEY_READ, CONFIG_THREAD, (count << 16) | (slot << 8) | word)

    def state_write(self, thread, word, values):
        self.config(engine.OP_STATE_WRITE, thread, (len(values) << 16) | word, values)

    def state_read(self, thread, word, count):
        self.config(engine.OP_STATE_READ, thread, (count << 16) | word)

    def salt(self, thread, salt):
        before = len(self.engine.completion)
        self.state_write(thread, 6, [int.from_bytes(salt, "big") << 96])
        if len(self.engine.completion) == before:
            self.salts[thread] = salt

    def mac_write(self, thread, store, context, word, values):
        for offset in range(0, len(values), 64):
            chunk = values[offset:offset + 64]
            self.config(engine.OP_MAC_WRITE, thread,
                        (len(chunk) << 16) | (store << 12) | (context << 8) | (word + offset), chunk)

    def mac_read(self, store, context, word, count):
        self.config(engine.OP_MAC_READ, CONFIG_THREAD,
                    (count << 16) | (store << 12) | (context << 8) | word)

    def mac_n0(self, thread, context, n0):
        self.config(engine.OP_MAC_N0, thread, (n0 << 32) | (context << 8))

    def start(self, thread, label):
        self.config(engine.OP_THREAD_CONTROL, thread, (self.labels[label] << 8) | 1)

    def stop(self, thread):
        self.config(engine.OP_THREAD_CONTROL, thread, 2)

    def status_read(self):
        self.config(engine.OP_STATUS_READ, CONFIG_THREAD)

    def montgomery_operands(self, thread, context, limbs, seed):
        rng = random.Random(seed)
        modulus = rng.getrandbits(32 * limbs) | (1 << (32 * limbs - 1)) | 1
        operand = rng.randrange(modulus)
        multiplicand = rng.randrange(modulus)
        for store, value in ((engine.STORE_OPERAND, operand),
                             (engine.STORE_MULTIPLICAND, multiplicand),
                             (engine.STORE_MODULUS, modulus)):
            words = [(value >> (64 * w)) & engine.MASK64 for w in range(limbs // 2)]
            self.mac_write(thread, store, context, 0, words)
        self.mac_n0(thread, context, montgomery.n0_prime(modulus))
        return operand, multiplicand, modulus

    # records ----------------------------------------------------------------

    def record(self, thread, words):
        self.packet(0, thread, words)

    def gcm(self, thread, slot, tag, iv8, aad, payload, decrypt=False, bad_tag=False):
        """Sends one GCM record and notes its expected egress."""
        aes256 = int(slot in [s for s, wide in programs.GCM_KEYS if wide])
        key = self.keys[slot]
        iv = self.salts[thread] + iv8
        if decrypt:
            ciphertext = payload
            plain, computed, _ = gcm.decrypt(key, iv, aad, ciphertext, bytes(16))
            received = bytearray(computed)
            if bad_tag:
                received[15] ^= 1
            body = gcm.blocks_of(ciphertext) + [int.from_bytes(received, "big")]
            out = plain
        else:
            out, computed = gcm.encrypt(key, iv, aad, payload)
            body = gcm.blocks_of(payload)
        header = gcm_header(len(aad), len(payload), slot, decrypt, aes256, tag, iv8)
        self.record(thread, [header] + gcm.blocks_of(aad) + body)
        expected = [header] + gcm.blocks_of(out) + [int.from_bytes(computed, "big")]
        self.expected.setdefault(thread, []).extend(expected)

    def trigger(self, thread, tag=0):
        self.record(thread, [gcm_header(0, 0, programs.NO_KEY_SLOT, 0, 0, tag, bytes(8))])

    # output -----------------------------------------------------------------

    def check_records(self):
        for thread, expected in self.expected.items():
            seen = [data for start, end, config, t, data in self.engine.egress if t == thread and not config]
            if seen != expected:
                raise engine.ModelError(f"{self.name}: thread {thread} egress differs from the GCM model")

    def finish(self, check=None):
        work = self.engine.drain()
        self.check_records()
        if check:
            check()
        expected_time = sum(gap + 1 for gap, *_ in self.beats) + work.expected_cycles()
        self.cycle_limit = int(LIMIT_FACTOR * expected_time) + LIMIT_MARGIN
        self.expected_time = expected_time
        if self.write_files:
            self.write()
        return self

    def render(self):
        """Returns the four case files as {file name: text}."""
        ingress = []
        for gap, start, end, config, thread, data in self.beats:
            flags = (start << 2) | (end << 1) | config
            ingress.append(f"{gap:02x}{flags:x}{thread:x}{data:032x}\n")
        egress = []
        for start, end, config, thread, data in self.engine.egress:
            flags = (start << 2) | (end << 1) | config
            egress.append(f"{flags:x}{thread:x}{data:032x}\n")
        completion = [f"{word:04x}\n" for word in self.engine.completion]
        meta = [len(self.beats), len(self.engine.egress), len(self.engine.completion),
                self.cycle_limit] + self.extra_meta
        return {
            f"{self.name}.ingress.hex": "".join(ingress),
            f"{self.name}.egress.hex": "".join(egress),
            f"{self.name}.completion.hex": "".join(completion),
            f"{self.name}.meta.hex": "".join(f"{value:08x}\n" for value in meta),
        }

    def write(self, directory=CASES_DIR):
        os.makedirs(directory, exist_ok=True)
        for name, text in self.render().items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(text)


# ----------------------------------------------------------------------------
# Keys and data
# ----------------------------------------------------------------------------

FIPS_PLAIN = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_KEY128 = bytes(range(16))
FIPS_KEY256 = bytes(range(32))
GCM_KEY128 = bytes.fromhex("feffe9928665731c6d6a8f9467308308")
GCM_KEY256 = GCM_KEY128 * 2
GCM_SALT = bytes.fromhex("cafebabe")
GCM_IV8 = bytes.fromhex("facedbaddecaf888")
GCM_PLAIN = bytes.fromhex(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_AAD = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")


def rng_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def encrypt_of(case, thread, slot, iv8, aad, plain):
    return gcm.encrypt(case.keys[slot], case.salts[thread] + iv8, aad, plain)[0]


def common_setup(case, keys, salts):
    case.load_microcode()
    for slot, (key, decrypt) in keys.items():
        case.key_write(slot, key, decrypt)
    for thread, salt in salts.items():
        case.salt(thread, salt)


def start_all(case, starts):
    for thread, label in starts.items():
        case.start(thread, label)


# ----------------------------------------------------------------------------
# kat: known answers through the microcode
# ----------------------------------------------------------------------------

def build_kat():
    case = Case("kat")
    common_setup(case, {
        0: (bytes(16), False), 1: (GCM_KEY128, False), 4: (bytes(32), False), 5: (GCM_KEY256, False),
        6: (FIPS_KEY128, False), 7: (FIPS_KEY128, True), 8: (FIPS_KEY256, False), 9: (FIPS_KEY256, True),
    }, {0: bytes(4), 1: GCM_SALT, 2: GCM_SALT, 4: bytes.fromhex("5a17c0de")})
    case.ucode_read(0, 24)
    case.key_read(7, 0, 11)
    case.key_read(5, 0, 15)
    case.mac_write(0, engine.STORE_OPERAND, 0, 0, [0x0123456789ABCDEF, 0xFEDCBA9876543210])
    case.mac_read(engine.STORE_OPERAND, 0, 0, 2)
    case.status_read()
    start_all(case, {0: "gcm", 1: "gcm", 2: "gcm", 3: "block", 4: "gcm"})

    # test cases 2 and 14, both directions
    zero_iv = bytes(8)
    case.gcm(0, 0, 0x02, zero_iv, b"", bytes(16))
    case.gcm(0, 4, 0x0E, zero_iv, b"", bytes(16))
    case.gcm(0, 0, 0x82, zero_iv, b"", encrypt_of(case, 0, 0, zero_iv, b"", bytes(16)), decrypt=True)
    case.gcm(0, 4, 0x8E, zero_iv, b"", encrypt_of(case, 0, 4, zero_iv, b"", bytes(16)), decrypt=True)

    # test cases 3, 4, 15 and 16, then their decryptions on another thread
    vectors = ((1, 0x03, b"", GCM_PLAIN), (1, 0x04, GCM_AAD, GCM_PLAIN[:60]),
               (5, 0x0F, b"", GCM_PLAIN), (5, 0x10, GCM_AAD, GCM_PLAIN[:60]))
    for slot, tag, aad, plain in vectors:
        case.gcm(1, slot, tag, GCM_IV8, aad, plain)
    for slot, tag, aad, plain in vectors:
        case.gcm(2, slot, 0x80 | tag, GCM_IV8, aad, encrypt_of(case, 2, slot, GCM_IV8, aad, plain),
                 decrypt=True)
    case.gcm(2, 1, 0xF4, GCM_IV8, GCM_AAD, encrypt_of(case, 2, 1, GCM_IV8, GCM_AAD, GCM_PLAIN[:60]),
             decrypt=True, bad_tag=True)

    # FIPS-197 blocks through the four cipher settings
    cipher128 = aes.encrypt(FIPS_KEY128, int.from_bytes(FIPS_PLAIN, "big"))
    cipher256 = aes.encrypt(FIPS_KEY256, int.from_bytes(FIPS_PLAIN, "big"))
    plain = int.from_bytes(FIPS_PLAIN, "big")
    header = gcm_header(0, 64, 6, 0, 0, 0xC1, bytes(8))
    case.record(3, [header, plain, cipher128, plain, cipher256])
    case.expected[3] = [header, cipher128, plain, cipher256, plain]

    # odd lengths
    rng = random.Random(197)
    for tag, aad_len, payload_len, slot in ((0x41, 13, 37, 1), (0x42, 1, 1, 0), (0x43, 17, 0, 4),
                                            (0x44, 0, 0, 5), (0x45, 33, 31, 5)):
        iv8, aad, plain = rng_bytes(rng, 8), rng_bytes(rng, aad_len), rng_bytes(rng, payload_len)
        case.gcm(4, slot, tag, iv8, aad, plain)
        case.gcm(4, slot, 0x80 | tag, iv8, aad, encrypt_of(case, 4, slot, iv8, aad, plain), decrypt=True)
    case.drain()

    case.state_read(1, 0, 8)
    case.state_read(2, 8, 2)
    case.status_read()
    return case.finish()


# ----------------------------------------------------------------------------
# single: one GCM thread alone, then behind Montgomery iterations
# ----------------------------------------------------------------------------

def build_single():
    case = Case("single")
    rng = random.Random(2)
    name, context, limbs = programs.MONT_SHORT
    common_setup(case, {0: (rng_bytes(rng, 16), False), 4: (rng_bytes(rng, 32), False)},
                 {0: rng_bytes(rng, 4)})
    operands = case.montgomery_operands(5, context, limbs, seed=512)
    start_all(case, {0: "gcm", 5: name})

    def records(tags):
        for tag, aad_len, payload_len, slot, decrypt in tags:
            iv8, aad, plain = rng_bytes(rng, 8), rng_bytes(rng, aad_len), rng_bytes(rng, payload_len)
            data = encrypt_of(case, 0, slot, iv8, aad, plain) if decrypt else plain
            case.gcm(0, slot, tag, iv8, aad, data, decrypt=decrypt)

    records(((0x01, 16, 64, 0, False), (0x02, 20, 100, 0, False), (0x03, 0, 256, 4, False),
             (0x04, 12, 80, 0, True)))
    case.drain()

    case.trigger(5, 0x51)
    records(((0x05, 8, 64, 0, False), (0x06, 20, 200, 0, False), (0x07, 5, 48, 4, True)))
    case.drain()
    case.trigger(5, 0x52)
    records(((0x08, 16, 160, 4, False),))
    case.drain()
    case.mac_read(engine.STORE_RESULT, context, 0, limbs // 2)
    return case.finish(lambda: check_montgomery(case, context, limbs, operands))


def check_montgomery(case, context, limbs, operands):
    t_low, t_top = montgomery.product(*operands, limbs)
    words = case.engine.mac[engine.STORE_RESULT][context * 64:context * 64 + limbs // 2]
    if sum(w << (64 * i) for i, w in enumerate(words)) != t_low or case.engine.t_top[context] != t_top:
        raise engine.ModelError(f"{case.name}: Montgomery result differs")


# ----------------------------------------------------------------------------
# dependent: unit results read by the next instruction, then every function
# ----------------------------------------------------------------------------

ALU_THREAD = 4
DISCARDED_RECORDS = 1300
DISCARD_GROUP = 8
DISCARD_GAP = 6


def build_dependent():
    case = Case("dependent", image=programs.build_check_image())
    case.load_microcode()
    case.state_write(0, 8, [0])
    case.state_write(1, 8, [0x5A5A5A5A])
    context, limbs = programs.ALU_MONT_CONTEXT, programs.ALU_MONT_LIMBS
    operands = case.montgomery_operands(ALU_THREAD, context, limbs, seed=0xC0DE)
    case.mac_read(engine.STORE_MULTIPLICAND, context, 0, limbs // 2)
    case.mac_read(engine.STORE_MODULUS, context, 0, limbs // 2)

    # The loader's loads meet the multiplier's results on port 1, so some
    # MULHI results are granted exactly in the S2 cycle of their reader.
    # Discarded records and the marker's words keep the completion queue at
    # two words in some of the cycles where the dependent loop's CMPL is in
    # S2, and that CMPL must not wait. The discard events come every other
    # cycle, so gaps of odd and even length between groups move them onto
    # both cycle parities.
    case.start(0, "dependent")
    case.start(1, "loader")
    case.start(5, "marker")
    for index in range(DISCARDED_RECORDS):
        if index % DISCARD_GROUP == 0:
            case.idle = DISCARD_GAP + (index // DISCARD_GROUP) % 2
        case.trigger(INVALID_THREAD, index & 0xFF)
    case.extra_meta = [programs.dependent_cycles()]
    case.drain()

    # every ALU and MAC function, read back from the state words
    case.start(ALU_THREAD, "alu")
    case.drain()
    case.state_read(ALU_THREAD, 8, 4)
    case.mac_read(engine.STORE_RESULT, context, 0, limbs // 2)
    return case.finish(lambda: check_montgomery(case, context, limbs, operands))


# ----------------------------------------------------------------------------
# montgomery: 4,096-bit product with GHASH between its iterations
# ----------------------------------------------------------------------------

def build_montgomery():
    case = Case("montgomery")
    rng = random.Random(4096)
    name, context, limbs = programs.MONT_LONG
    common_setup(case, {0: (rng_bytes(rng, 16), False)}, {1: rng_bytes(rng, 4), 2: rng_bytes(rng, 4)})
    operands = case.montgomery_operands(0, context, limbs, seed=4096)
    start_all(case, {0: name, 1: "gcm", 2: "gcm"})

    case.trigger(0, 0x30)
    for index in range(6):
        for thread in (1, 2):
            iv8 = rng_bytes(rng, 8)
            aad, plain = rng_bytes(rng, 8 + 3 * index), rng_bytes(rng, 96 + 64 * index + thread)
            case.gcm(thread, 0, (thread << 4) | index, iv8, aad, plain)
    case.drain()
    case.mac_read(engine.STORE_RESULT, context, 0, limbs // 2)
    return case.finish(lambda: check_montgomery(case, context, limbs, operands))


# ----------------------------------------------------------------------------
# rules: outcomes where requests meet
# ----------------------------------------------------------------------------

def build_rules():
    case = Case("rules")
    rng = random.Random(14)
    key_a, key_b, key_c, key_d, key_e = (rng_bytes(rng, 16) for _ in range(5))
    common_setup(case, {0: (key_a, False), 1: (key_b, False), 4: (rng_bytes(rng, 32), False)},
                 {t: rng_bytes(rng, 4) for t in (0, 1, 2, 6)})
    name, context, limbs = programs.MONT_LONG
    operands = case.montgomery_operands(4, context, limbs, seed=1414)
    hash_key = int.from_bytes(rng_bytes(rng, 16), "big")
    case.state_write(5, 2, [hash_key])
    start_all(case, {0: "gcm", 1: "gcm", 2: "gcm", 3: "gcm", 4: name, 5: "hash", 6: "gcm"})
    case.drain()

    def send(thread, slot, tag, aad_len, payload_len, decrypt=False):
        iv8, aad, plain = rng_bytes(rng, 8), rng_bytes(rng, aad_len), rng_bytes(rng, payload_len)
        data = encrypt_of(case, thread, slot, iv8, aad, plain) if decrypt else plain
        case.gcm(thread, slot, tag, iv8, aad, data, decrypt=decrypt)

    # rekey: refused on the live slot, accepted on an unused one
    send(1, 1, 0x11, 16, 1024)
    assert not case.key_write(1, key_c)
    assert case.key_write(2, key_d)
    send(2, 1, 0x21, 20, 48)
    case.drain()
    send(2, 2, 0x22, 4, 64)
    assert case.key_write(1, key_e)
    case.drain()
    send(0, 1, 0x01, 0, 32, decrypt=True)
    case.drain()
    case.key_read(2, 0, 11)

    # configuration writes to running threads are refused
    case.state_write(0, 6, [0x0BADC0DE << 96])
    case.mac_write(4, engine.STORE_OPERAND, context, 0, [0])
    case.mac_n0(4, context, 1)
    send(0, 0, 0x02, 8, 40)

    # stopped and invalid threads
    case.stop(3)
    case.drain()
    case.record(3, [gcm_header(0, 16, 0, 0, 0, 0x33, bytes(8)), 0])
    case.record(9, [gcm_header(0, 0, 0, 0, 0, 0x99, bytes(8))])
    case.stop(3)
    case.drain()

    # GHASH of a halting thread and tag reads behind Montgomery iterations
    case.trigger(4, 0x40)
    aad = rng_bytes(rng, 75)
    case.record(5, [gcm_header(len(aad), 0, programs.NO_KEY_SLOT, 0, 0, 0x50, bytes(8))] + gcm.blocks_of(aad))
    send(6, 0, 0x61, 20, 60)
    send(6, 4, 0x62, 13, 100)
    case.drain()
    case.state_read(5, 2, 2)
    case.trigger(5, 0x51)
    case.mac_read(engine.STORE_RESULT, context, 0, 8)
    case.status_read()

    def check():
        if case.engine.read_word(5, 3) != gcm.ghash(hash_key, gcm.blocks_of(aad)):
            raise engine.ModelError("rules: hash thread's Y differs")
        check_montgomery(case, context, limbs, operands)
    return case.finish(check)


# ----------------------------------------------------------------------------
# reset_pre and reset_post: memories survive the reset
# ----------------------------------------------------------------------------

RESET_KEYS = {0: (bytes.fromhex("00112233445566778899aabbccddeeff"), False),
              4: (bytes(range(100, 132)), False),
              6: (FIPS_KEY128, False), 7: (FIPS_KEY128, True),
              8: (FIPS_KEY256, False), 9: (FIPS_KEY256, True)}
RESET_DISCARDS = 48
RESET_SALTS = {0: bytes.fromhex("00000001"), 1: bytes.fromhex("a5a5a5a5"),
               2: bytes.fromhex("12345678"), 3: bytes.fromhex("fedcba98")}


def reset_traffic(case, rng, rounds, tag_base, discards=0):
    for index in range(rounds):
        for thread in range(4):
            slot = (0, 4)[(thread + index) % 2]
            iv8 = rng_bytes(rng, 8)
            aad, plain = rng_bytes(rng, rng.randrange(0, 24)), rng_bytes(rng, rng.randrange(1, 200))
            tag = tag_base + 4 * index + thread
            if (thread + index) % 3 == 2:
                case.gcm(thread, slot, tag, iv8, aad, encrypt_of(case, thread, slot, iv8, aad, plain),
                         decrypt=True)
            else:
                case.gcm(thread, slot, tag, iv8, aad, plain)
        for record in range(discards):
            case.trigger(INVALID_THREAD, record)
        case.drain()


def build_reset_pre():
    case = Case("reset_pre")
    common_setup(case, RESET_KEYS, RESET_SALTS)
    start_all(case, {t: "gcm" for t in range(4)})

    # Discarded records behind each round give a completion word every other
    # cycle, which the testbench's mid-traffic reset waits for.
    reset_traffic(case, random.Random(70), 8, 0x00, RESET_DISCARDS)
    return case.finish()


def build_reset_post(pre):
    model = copy.deepcopy(pre.engine)
    model.reset()

    # A reset can fall anywhere in the traffic, so only what configuration
    # wrote is known afterwards: microcode, keys and the salts.
    for thread in range(model.threads):
        model.regs[thread] = [None] * 8
        for word in range(16):
            if word != 6:
                model.state[thread][word] = [None] * 4
    model.egress, model.completion = [], []

    case = Case("reset_post", model)
    case.keys = dict(pre.keys)
    case.salts = dict(pre.salts)
    case.status_read()
    case.ucode_read(0, 8)
    case.key_read(0, 0, 11)
    case.key_read(9, 0, 15)
    case.state_read(1, 6, 1)
    start_all(case, {t: "gcm" for t in range(4)})
    reset_traffic(case, random.Random(71), 3, 0x80)
    case.start(5, "block")
    plain = int.from_bytes(FIPS_PLAIN, "big")
    cipher128 = aes.encrypt(FIPS_KEY128, plain)
    cipher256 = aes.encrypt(FIPS_KEY256, plain)
    header = gcm_header(0, 64, 6, 0, 0, 0xC5, bytes(8))
    case.record(5, [header, plain, cipher128, plain, cipher256])
    case.expected[5] = [header, cipher128, plain, cipher256, plain]
    case.drain()
    case.status_read()
    return case.finish()


# ----------------------------------------------------------------------------
# workload: eight threads of AES-128-GCM encryption, sent whole
# ----------------------------------------------------------------------------

WORKLOAD_RECORDS = 6
WORKLOAD_CYCLES = 38000
WORKLOAD_SEED = 1500


def build_workload():
    case = Case("workload")
    rng = random.Random(WORKLOAD_SEED)
    salts = {t: rng_bytes(rng, 4) for t in range(8)}
    common_setup(case, {0: (rng_bytes(rng, 16), False)}, salts)
    start_all(case, {t: "gcm" for t in range(8)})

    # Every thread gets the same sizes in a rotated order, so that all
    # threads finish together and the steady window covers most records.
    sizes = [rng.randrange(64, 1501) for _ in range(WORKLOAD_RECORDS)]
    while 8 * sum(2 + -(-size // 16) for size in sizes) * 16 > WORKLOAD_CYCLES:
        sizes = [rng.randrange(64, 1501) for _ in range(WORKLOAD_RECORDS)]
    for index in range(WORKLOAD_RECORDS):
        for thread in range(8):
            size = sizes[(index + thread) % WORKLOAD_RECORDS]
            iv8, aad = rng_bytes(rng, 8), rng_bytes(rng, rng.randrange(8, 21))
            case.gcm(thread, 0, (thread << 4) | index, iv8, aad, rng_bytes(rng, size))
    return case.finish()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build_all():
    pre = build_reset_pre()
    return [build_kat(), build_single(), build_dependent(), build_montgomery(), build_rules(),
            pre, build_reset_post(pre), build_workload()]


def main():
    for case in build_all():
        print(f"{case.name:12s} ingress {len(case.beats):6d}  egress {len(case.engine.egress):6d}  "
              f"completion {len(case.engine.completion):4d}  expected {case.expected_time:7d}  "
              f"limit {case.cycle_limit:7d}")


if __name__ == "__main__":
    main()
