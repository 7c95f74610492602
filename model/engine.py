# ============================================================================
# engine.py : instruction-level model of the engine's streams
# ============================================================================

from collections import deque

from . import aes, alu, gcm, isa, montgomery

THREADS = 8
CHUNKS = 32
CHUNK_BEATS = 8
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

OP_UCODE_WRITE = 0x01
OP_UCODE_READ = 0x02
OP_KEY_WRITE = 0x03
OP_KEY_READ = 0x04
OP_STATE_WRITE = 0x05
OP_STATE_READ = 0x06
OP_MAC_WRITE = 0x07
OP_MAC_READ = 0x08
OP_MAC_N0 = 0x09
OP_THREAD_CONTROL = 0x0A
OP_STATUS_READ = 0x0B

CODE_REFUSED = 0x9
CODE_DISCARDED = 0xA
CODE_STOPPED = 0xB

STORE_OPERAND = 0
STORE_MULTIPLICAND = 1
STORE_MODULUS = 2
STORE_RESULT = 3


class ModelError(Exception):
    """The stimulus reads unknown data or asks for an outcome that timing decides."""


class Work:
    """Unit work done by one drain, used to size idle time."""

    def __init__(self, threads):
        self.instructions = [0] * threads
        self.aes_rounds = 0
        self.aes_passes = 0
        self.ghash_blocks = 0
        self.mont_cycles = 0

    def generous_cycles(self):
        # Units summed rather than overlapped, so that a drain always covers
        # the hardware's real time.
        return (16 * self.ghash_blocks + self.mont_cycles + self.aes_rounds
                + 4 * self.aes_passes + 16 * max(self.instructions) + 128)

    def expected_cycles(self):
        return max(16 * self.ghash_blocks + self.mont_cycles,
                   self.aes_rounds + 2 * self.aes_passes,
                   8 * max(self.instructions)) + 100


class Record:
    def __init__(self, slot, size):
        self.slot = slot
        self.size = size
        self.consumed = 0

    def chunks_held(self):
        if self.consumed >= self.size:
            return 0
        return -(-self.size // CHUNK_BEATS) - self.consumed // CHUNK_BEATS


def _known(value, what):
    if value is None:
        raise ModelError(f"{what} is unknown")
    return value


class Engine:
    def __init__(self, threads=THREADS):
        self.threads = threads

        # memories, None where never written
        self.ucode = [None] * 256
        self.keys = [[None] * 16 for _ in range(16)]
        self.state = [[[None] * 4 for _ in range(16)] for _ in range(threads)]
        self.mac = [[None] * 128 for _ in range(4)]
        self.t_top = [None, None]
        self.n0 = [None, None]

        # thread context
        self.regs = [[None] * 8 for _ in range(threads)]
        self.pc = [0] * threads
        self.running = [False] * threads
        self.pending = [False] * threads
        self.beats = [deque() for _ in range(threads)]
        self.records = [deque() for _ in range(threads)]

        # streams
        self.packet = None
        self.egress = []
        self.completion = []
        self.steps = 0

    # ------------------------------------------------------------------------
    # State words as four lanes
    # ------------------------------------------------------------------------

    def read_word(self, thread, word):
        lanes = self.state[thread][word]
        if any(lane is None for lane in lanes):
            raise ModelError(f"thread {thread} state word {word} is not fully written")
        return sum(lane << (32 * k) for k, lane in enumerate(lanes))

    def write_word(self, thread, word, value):
        self.state[thread][word] = [(value >> (32 * k)) & MASK32 for k in range(4)]

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def ingress(self, start, end, config, thread, data):
        if start:
            if self.packet is not None:
                raise ModelError("packet started inside another packet")
            self.packet = {"config": config, "thread": thread, "beats": []}
        elif self.packet is None or self.packet["config"] != config or self.packet["thread"] != thread:
            raise ModelError("beat outside a packet")
        self.packet["beats"].append(data)
        if end:
            packet, self.packet = self.packet, None
            if config:
                self._configure(packet["thread"], packet["beats"])
            else:
                self._record(packet["thread"], packet["beats"])

    def _complete(self, code, thread, argument):
        self.completion.append(((code & 0xF) << 12) | ((thread & 0xF) << 8) | (argument & 0xFF))

    def _reply(self, thread, words):
        for i, word in enumerate(words):
            self.egress.append((i == 0, i == len(words) - 1, 1, thread, _known(word, "reply word")))

    def _quiet(self, thread, what):
        # An engine event for a thread that still has unrun work could land
        # before or after that work's completions.
        if thread < self.threads and self.pending[thread]:
            raise ModelError(f"{what} for thread {thread} while its work is not drained")

    def _all_quiet(self, what):
        if any(self.pending):
            raise ModelError(f"{what} while threads have undrained work")

    def _record(self, thread, beats):
        header = beats[0]
        if thread >= self.threads or not self.running[thread]:
            self._quiet(thread, "discarded record")
            self._complete(CODE_DISCARDED, thread, (header >> 40) & 0xFF)
            return
        self.records[thread].append(Record((header >> 32) & 0xF, len(beats)))
        for i, beat in enumerate(beats):
            self.beats[thread].append((beat, i == len(beats) - 1))
        self.pending[thread] = True

    def free_chunks(self):
        return CHUNKS - sum(r.chunks_held() for rs in self.records for r in rs)

    def slot_live(self, slot):
        return any(r.slot == slot and r.consumed < r.size for rs in self.records for r in rs)

    # ------------------------------------------------------------------------
    # Configuration packets
    # ------------------------------------------------------------------------

    def _configure(self, thread, beats):
        header, data = beats[0], beats[1:]
        op = (header >> 120) & 0xFF
        count = (header >> 16) & 0xFF

        def expect_data(n):
            if len(data) != n:
                raise ModelError(f"op {op:#x} expects {n} data beats, got {len(data)}")

        def owner_stopped():
            if thread < self.threads and not self.running[thread]:
                return True
            self._quiet(thread, "refused packet")
            self._complete(CODE_REFUSED, thread, op)
            return False

        if op == OP_UCODE_WRITE:
            count = count or 256
            expect_data(count)
            for i, word in enumerate(data):
                self.ucode[(header + i) & 0xFF] = word & MASK64
        elif op == OP_UCODE_READ:
            expect_data(0)
            count = count or 256
            self._reply(thread, [self.ucode[(header + i) & 0xFF] for i in range(count)])
        elif op == OP_KEY_WRITE:
            slot, word = (header >> 8) & 0xF, header & 0xF
            expect_data(count)
            if self.slot_live(slot):
                self._quiet(thread, "refused key write")
                self._complete(CODE_REFUSED, thread, op)
                return
            for i, key in enumerate(data):
                self.keys[slot][word + i] = key
        elif op == OP_KEY_READ:
            slot, word = (header >> 8) & 0xF, header & 0xF
            self._quiet(thread, "key read reply")
            self._reply(thread, [self.keys[slot][word + i] for i in range(count)])
        elif op == OP_STATE_WRITE:
            word = header & 0xF
            expect_data(count)
            if owner_stopped():
                for i, value in enumerate(data):
                    self.write_word(thread, word + i, value)
        elif op == OP_STATE_READ:
            word = header & 0xF
            self._all_quiet("state read")
            self._reply(thread, [self.read_word(thread, word + i) for i in range(count)])
        elif op == OP_MAC_WRITE:
            store, context, word = (header >> 12) & 3, (header >> 8) & 1, header & 0x3F
            expect_data(count)
            if owner_stopped():
                for i, value in enumerate(data):
                    self.mac[store][context * 64 + word + i] = value & MASK64
        elif op == OP_MAC_READ:
            store, context, word = (header >> 12) & 3, (header >> 8) & 1, header & 0x3F
            self._all_quiet("MAC read")
            self._reply(thread, [self.mac[store][context * 64 + word + i] for i in range(count)])
        elif op == OP_MAC_N0:
            expect_data(0)
            if owner_stopped():
                self.n0[(header >> 8) & 1] = (header >> 32) & MASK32
        elif op == OP_THREAD_CONTROL:
            expect_data(0)
            self._thread_control(thread, header & 3, (header >> 8) & 0xFF)
        elif op == OP_STATUS_READ:
            expect_data(0)
            self._all_quiet("status read")
            running = sum(1 << t for t in range(self.threads) if self.running[t])
            stopped = sum(1 << t for t in range(self.threads) if not self.running[t])
            self._reply(thread, [(self.free_chunks() << 32) | (running << 16) | stopped])
        else:
            raise ModelError(f"unknown configuration op {op:#x}")

    def _thread_control(self, thread, action, pc):
        if thread >= self.threads:
            raise ModelError("thread control for an invalid thread")
        if action == 1:
            if not self.running[thread]:
                self.running[thread] = True
                self.pc[thread] = pc
                self.pending[thread] = True
        elif action == 2:
            if self.running[thread]:
                self._quiet(thread, "stop")
                self._stop(thread)
            else:
                self._complete(CODE_STOPPED, thread, 0)
        else:
            raise ModelError(f"thread control action {action}")

    def _stop(self, thread):
        if self.beats[thread]:
            raise ModelError(f"thread {thread} stops with records unread")
        self.running[thread] = False
        self.records[thread].clear()
        self._complete(CODE_STOPPED, thread, 0)

    # ------------------------------------------------------------------------
    # Reset: control state cleared, memories and registers kept
    # ------------------------------------------------------------------------

    def reset(self):
        self.running = [False] * self.threads
        self.pending = [False] * self.threads
        self.beats = [deque() for _ in range(self.threads)]
        self.records = [deque() for _ in range(self.threads)]
        self.packet = None

    # ------------------------------------------------------------------------
    # Thread execution
    # ------------------------------------------------------------------------

    def drain(self, step_limit=10_000_000):
        """Run every running thread until it waits for a record beat or stops."""
        work = Work(self.threads)
        active = True
        while active:
            active = False
            for thread in range(self.threads):
                if self.running[thread] and self._step(thread, work):
                    active = True
                    self.steps += 1
                    if self.steps > step_limit:
                        raise ModelError("thread runs without waiting")
        self.pending = [False] * self.threads
        return work

    def _reg(self, thread, index):
        return _known(self.regs[thread][index], f"thread {thread} r{index}")

    def _pop(self, thread):
        beat, _ = self.beats[thread].popleft()
        record = self.records[thread][0]
        record.consumed += 1
        if record.consumed == record.size:
            self.records[thread].popleft()
        return beat

    def _step(self, thread, work):
        word = _known(self.ucode[self.pc[thread]], f"microcode word {self.pc[thread]}")
        f = isa.decode(word)
        op, rd, rs1, rs2, rs3, imm = (f[k] for k in ("opcode", "rd", "rs1", "rs2", "rs3", "imm"))
        regs = self.regs[thread]
        next_pc = (self.pc[thread] + 1) & 0xFF

        if op == isa.OP_AES and not self._aes_ready(thread, imm):
            return False
        work.instructions[thread] += 1

        if op < 0x20:
            fn = op & 0xF
            a = self._reg(thread, rs1) if fn != 0xF else 0
            if op & 0x10:
                b = imm
            else:
                b = self._reg(thread, rs2) if fn != 0xE else 0
            regs[rd] = alu.execute(fn, a, b)
        elif op == isa.OP_JMP:
            next_pc = imm & 0xFF
        elif op in (isa.OP_BEQ, isa.OP_BNE, isa.OP_BLTU):
            a, b = self._reg(thread, rs1), self._reg(thread, rs2)
            taken = {isa.OP_BEQ: a == b, isa.OP_BNE: a != b, isa.OP_BLTU: a < b}[op]
            if taken:
                next_pc = imm & 0xFF
        elif op in (isa.OP_BZ, isa.OP_BNZ):
            zero = self._reg(thread, rs1) == 0
            if zero == (op == isa.OP_BZ):
                next_pc = imm & 0xFF
        elif op == isa.OP_HALT:
            self.pc[thread] = next_pc
            self._stop(thread)
            return True
        elif op == isa.OP_CMPL:
            code = (imm >> 12) & 0xF
            if not 1 <= code <= 7:
                raise ModelError(f"CMPL code {code}")
            self._complete(code, thread, self._reg(thread, rs1))
        elif op == isa.OP_LDS:
            lane = self.state[thread][imm & 0xF][(imm >> 4) & 3]
            regs[rd] = _known(lane, f"thread {thread} state word {imm & 0xF}")
        elif op == isa.OP_STS:
            self.state[thread][imm & 0xF][(imm >> 4) & 3] = self._reg(thread, rs3)
        elif op == isa.OP_SCLR:
            self.write_word(thread, imm & 0xF, 0)
        elif isa.OP_MULLO <= op <= isa.OP_CLMULHI:
            regs[rd] = alu.multiply(op - isa.OP_MULLO, self._reg(thread, rs1), self._reg(thread, rs2))
        elif op == isa.OP_MONT:
            regs[rd] = self._mont(imm, self._reg(thread, rs1) & 0x7F, work)
        elif op == isa.OP_AES:
            self._aes(thread, imm, self._reg(thread, rs1) if (imm >> 15) & 1 else 0, work)

        self.pc[thread] = next_pc
        return True

    # ------------------------------------------------------------------------
    # MONT: one CIOS outer iteration
    # ------------------------------------------------------------------------

    def _limbs(self, store, context, limbs):
        words = [_known(self.mac[store][context * 64 + w], f"MAC store {store} context {context}")
                 for w in range(limbs // 2)]
        return sum(w << (64 * i) for i, w in enumerate(words))

    def _mont(self, imm, index, work):
        context = imm & 1
        limbs = ((imm >> 8) & 0xFF) or 256
        if limbs % 2 or limbs > 128:
            raise ModelError(f"MONT limb count {limbs} is not modelled")
        if index >= limbs:
            raise ModelError("MONT iteration index beyond the limb count")
        operand = self._limbs(STORE_OPERAND, context, limbs)
        multiplicand = self._limbs(STORE_MULTIPLICAND, context, limbs)
        modulus = self._limbs(STORE_MODULUS, context, limbs)
        n0 = _known(self.n0[context], f"n0' of context {context}")
        if index == 0:
            t_low, t_top = 0, 0
        else:
            t_low = self._limbs(STORE_RESULT, context, limbs)
            t_top = _known(self.t_top[context], "t_top")
        a_limb = (operand >> (32 * index)) & MASK32
        t_low, t_top = montgomery.iteration(t_low, t_top, a_limb, multiplicand, modulus, n0, limbs)
        for w in range(limbs // 2):
            self.mac[STORE_RESULT][context * 64 + w] = (t_low >> (64 * w)) & MASK64
        self.t_top[context] = t_top
        work.mont_cycles += 2 * limbs + 4
        return t_top

    # ------------------------------------------------------------------------
    # AES command
    # ------------------------------------------------------------------------

    def _aes_ready(self, thread, imm):
        fields = isa.aes_fields(imm)
        pops = fields["in"] == 3 or fields["xor"] == 1
        return not pops or bool(self.beats[thread])

    def _aes(self, thread, imm, valid_bytes, work):
        f = isa.aes_fields(imm)
        beat = self._pop(thread) if (f["in"] == 3 or f["xor"] == 1) else None

        # input block
        if f["in"] == 0:
            block = 0
        elif f["in"] == 1:
            block = self.read_word(thread, 1)
            self.write_word(thread, 1, gcm.inc32(block))
        elif f["in"] == 2:
            block = self.read_word(thread, f["in_word"])
        else:
            block = beat

        # cipher
        rounds = 14 if f["aes256"] else 10
        if f["cipher"] in (1, 2):
            keys = [_known(k, f"key slot {f['slot']} word {i}")
                    for i, k in enumerate(self.keys[f["slot"]][:rounds + 1])]
            if f["cipher"] == 1:
                block = aes.encrypt_with(keys, block)
            else:
                block = aes.decrypt_with(keys, block)
            work.aes_rounds += rounds + 4
        elif f["cipher"] == 0:
            work.aes_passes += 1
        else:
            raise ModelError("AES cipher field 3")

        # xor operand
        if f["xor"] == 1:
            block ^= beat
        elif f["xor"] == 2:
            block ^= self.read_word(thread, f["xor_word"])
        elif f["xor"] == 3:
            raise ModelError("AES xor_sel 3")

        # masking
        valid = 16
        if f["masked"]:
            valid = 16 if valid_bytes >= 16 else valid_bytes
        result = gcm.mask_bytes(block, valid)

        # outputs
        if f["dest"] & 1:
            self.egress.append((f["first"], f["last"], 0, thread, result))
        if f["dest"] & 2:
            self.write_word(thread, f["out_word"], result)
        if f["ghash"]:
            if f["ghash"] == 1:
                block_in = result
            elif f["ghash"] == 2 and beat is not None:
                block_in = gcm.mask_bytes(beat, valid)
            else:
                raise ModelError("GHASH of a record beat without a popped beat")
            y = self.read_word(thread, 3)
            h = self.read_word(thread, 2)
            self.write_word(thread, 3, gcm.ghash_step(y, block_in, h))
            work.ghash_blocks += 1
