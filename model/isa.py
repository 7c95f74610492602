# ============================================================================
# isa.py : microinstruction fields, assembler and disassembler
# ============================================================================

import re

MASK32 = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Opcodes
# ----------------------------------------------------------------------------

ALU_NAMES = ("ADD", "SUB", "AND", "OR", "XOR", "SHL", "SHR", "SRA",
             "ROL", "ROR", "SLTU", "SLT", "SEQ", "BYTE", "BSWAP", "MOV")

OP_NOP = 0x20
OP_JMP = 0x21
OP_BEQ = 0x22
OP_BNE = 0x23
OP_BLTU = 0x24
OP_BZ = 0x25
OP_BNZ = 0x26
OP_HALT = 0x27
OP_CMPL = 0x28
OP_LDS = 0x30
OP_STS = 0x31
OP_SCLR = 0x32
OP_MULLO = 0x38
OP_MULHI = 0x39
OP_CLMULLO = 0x3A
OP_CLMULHI = 0x3B
OP_MONT = 0x3C
# The opcode field has six bits, so the AES command takes the top code
OP_AES = 0x3F

CONTROL = {"NOP": OP_NOP, "JMP": OP_JMP, "BEQ": OP_BEQ, "BNE": OP_BNE, "BLTU": OP_BLTU,
           "BZ": OP_BZ, "BNZ": OP_BNZ, "HALT": OP_HALT, "CMPL": OP_CMPL}
MULTIPLY = {"MULLO": OP_MULLO, "MULHI": OP_MULHI, "CLMULLO": OP_CLMULLO, "CLMULHI": OP_CLMULHI}


# ----------------------------------------------------------------------------
# AES command fields
# ----------------------------------------------------------------------------

CIPHER = {"none": 0, "enc": 1, "dec": 2}
IN_SEL = {"zero": 0, "counter": 1, "word": 2, "beat": 3}
XOR_SEL = {"none": 0, "beat": 1, "word": 2}
DEST = {"none": 0, "egress": 1, "word": 2, "both": 3}
GHASH_SEL = {"none": 0, "result": 1, "beat": 2}

AES_FIELDS = (
    # name, low bit, width, names of values
    ("slot", 0, 4, None),
    ("aes256", 4, 1, None),
    ("cipher", 5, 2, CIPHER),
    ("in", 7, 2, IN_SEL),
    ("xor", 9, 2, XOR_SEL),
    ("dest", 11, 2, DEST),
    ("ghash", 13, 2, GHASH_SEL),
    ("masked", 15, 1, None),
    ("in_word", 16, 4, None),
    ("xor_word", 20, 4, None),
    ("out_word", 24, 4, None),
    ("first", 28, 1, None),
    ("last", 29, 1, None),
)


def aes_imm(**fields):
    imm = 0
    for name, low, width, names in AES_FIELDS:
        value = fields.pop(name, 0)
        if names is not None and isinstance(value, str):
            value = names[value]
        value = int(value)
        assert 0 <= value < (1 << width), (name, value)
        imm |= value << low
    assert not fields, fields
    return imm


def aes_fields(imm):
    return {name: (imm >> low) & ((1 << width) - 1) for name, low, width, _ in AES_FIELDS}


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def encode(opcode, rd=0, rs1=0, rs2=0, rs3=0, imm=0):
    for register in (rd, rs1, rs2, rs3):
        assert 0 <= register < 8
    assert 0 <= opcode < 64, opcode
    return ((opcode << 58) | (rd << 55) | (rs1 << 52) | (rs2 << 49) | (rs3 << 46)
            | (imm & MASK32))


def decode(word):
    return {
        "opcode": (word >> 58) & 0x3F,
        "rd": (word >> 55) & 7,
        "rs1": (word >> 52) & 7,
        "rs2": (word >> 49) & 7,
        "rs3": (word >> 46) & 7,
        "imm": word & MASK32,
    }


# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------

class AssemblyError(Exception):
    pass


def _register(token):
    match = re.fullmatch(r"r([0-7])", token.strip())
    if not match:
        raise AssemblyError(f"bad register {token!r}")
    return int(match.group(1))


def _number(token):
    return int(token.strip(), 0) & MASK32


def _state_reference(token):
    match = re.fullmatch(r"w(\d+)(?:\.l([0-3]))?", token.strip())
    if not match or int(match.group(1)) > 15:
        raise AssemblyError(f"bad state word {token!r}")
    return int(match.group(1)), int(match.group(2) or 0)


def _target(token, labels):
    token = token.strip()
    if token in labels:
        return labels[token]
    try:
        return int(token, 0)
    except ValueError:
        raise AssemblyError(f"unknown label {token!r}") from None


def _assemble_line(mnemonic, operands, labels):
    args = [a.strip() for a in operands.split(",")] if operands.strip() else []

    # ALU register and immediate forms
    if mnemonic == "LI":
        return encode(0x1F, rd=_register(args[0]), imm=_number(args[1]))
    if mnemonic == "BSWAP":
        return encode(0x0E, rd=_register(args[0]), rs1=_register(args[1]))
    if mnemonic == "MOV":
        return encode(0x0F, rd=_register(args[0]), rs2=_register(args[1]))
    if mnemonic in ALU_NAMES:
        fn = ALU_NAMES.index(mnemonic)
        return encode(fn, rd=_register(args[0]), rs1=_register(args[1]), rs2=_register(args[2]))
    if mnemonic.endswith("I") and mnemonic[:-1] in ALU_NAMES:
        fn = ALU_NAMES.index(mnemonic[:-1])
        return encode(0x10 | fn, rd=_register(args[0]), rs1=_register(args[1]), imm=_number(args[2]))

    # Control
    if mnemonic in ("NOP", "HALT"):
        return encode(CONTROL[mnemonic])
    if mnemonic == "JMP":
        return encode(OP_JMP, imm=_target(args[0], labels))
    if mnemonic in ("BEQ", "BNE", "BLTU"):
        return encode(CONTROL[mnemonic], rs1=_register(args[0]), rs2=_register(args[1]),
                      imm=_target(args[2], labels))
    if mnemonic in ("BZ", "BNZ"):
        return encode(CONTROL[mnemonic], rs1=_register(args[0]), imm=_target(args[1], labels))
    if mnemonic == "CMPL":
        code = _number(args[0])
        if not 1 <= code <= 7:
            raise AssemblyError("CMPL code must be 1..7")
        return encode(OP_CMPL, rs1=_register(args[1]), imm=code << 12)

    # State store
    if mnemonic == "LDS":
        word, lane = _state_reference(args[1])
        return encode(OP_LDS, rd=_register(args[0]), imm=word | (lane << 4))
    if mnemonic == "STS":
        word, lane = _state_reference(args[0])
        return encode(OP_STS, rs3=_register(args[1]), imm=word | (lane << 4))
    if mnemonic == "SCLR":
        word, _ = _state_reference(args[0])
        return encode(OP_SCLR, imm=word)

    # MAC
    if mnemonic in MULTIPLY:
        return encode(MULTIPLY[mnemonic], rd=_register(args[0]), rs1=_register(args[1]),
                      rs2=_register(args[2]))
    if mnemonic == "MONT":
        options = dict(a.split("=") for a in args[2:])
        context = int(options.pop("ctx"), 0)
        limbs = int(options.pop("limbs"), 0)
        if options or context not in (0, 1) or not 1 <= limbs <= 128:
            raise AssemblyError("MONT takes ctx=0|1 and limbs=1..128")
        return encode(OP_MONT, rd=_register(args[0]), rs1=_register(args[1]),
                      imm=context | ((limbs & 0xFF) << 8))

    # AES command: space-separated name=value fields
    if mnemonic == "AES":
        fields = {}
        rs1 = 0
        for token in operands.split():
            name, _, value = token.partition("=")
            if name in ("first", "last") and not value:
                fields[name] = 1
            elif name == "masked":
                fields["masked"] = 1
                rs1 = _register(value)
            elif name in ("in_word", "xor_word", "out_word"):
                fields[name] = int(value.lstrip("w"), 0)
            elif name in ("slot", "aes256", "first", "last"):
                fields[name] = int(value, 0)
            else:
                fields[name] = value
        try:
            return encode(OP_AES, rs1=rs1, imm=aes_imm(**fields))
        except (KeyError, AssertionError) as error:
            raise AssemblyError(f"bad AES field {error}") from None

    raise AssemblyError(f"unknown mnemonic {mnemonic!r}")


def assemble(text, base=0):
    """Two-pass assembly of a listing; returns (words, labels)."""
    lines = []
    labels = {}
    address = base
    for raw in text.splitlines():
        line = raw.split(";", 1)[0].strip()
        while ":" in line and re.match(r"^[A-Za-z_][\w]*:", line):
            name, line = line.split(":", 1)
            if name in labels:
                raise AssemblyError(f"label {name} twice")
            labels[name] = address
            line = line.strip()
        if line:
            lines.append((address, line))
            address += 1
    words = []
    for address, line in lines:
        mnemonic, _, operands = line.partition(" ")
        try:
            words.append(_assemble_line(mnemonic.upper(), operands, labels))
        except (AssemblyError, IndexError, ValueError) as error:
            raise AssemblyError(f"address {address}: {line}: {error}") from None
    if address > 256:
        raise AssemblyError("program exceeds the microcode store")
    return words, labels


# ----------------------------------------------------------------------------
# Disassembler
# ----------------------------------------------------------------------------

def _signed_text(imm):
    return str(imm - (1 << 32)) if imm & 0x80000000 else hex(imm)


def disassemble(word):
    f = decode(word)
    op, rd, rs1, rs2, rs3, imm = (f[k] for k in ("opcode", "rd", "rs1", "rs2", "rs3", "imm"))
    if op == 0x1F:
        return f"LI r{rd}, {_signed_text(imm)}"
    if op == 0x0E:
        return f"BSWAP r{rd}, r{rs1}"
    if op == 0x0F:
        return f"MOV r{rd}, r{rs2}"
    if op < 0x10:
        return f"{ALU_NAMES[op]} r{rd}, r{rs1}, r{rs2}"
    if op < 0x20:
        return f"{ALU_NAMES[op & 0xF]}I r{rd}, r{rs1}, {_signed_text(imm)}"
    if op in (OP_NOP, OP_HALT):
        return "NOP" if op == OP_NOP else "HALT"
    if op == OP_JMP:
        return f"JMP {imm & 0xFF}"
    if op in (OP_BEQ, OP_BNE, OP_BLTU):
        name = {OP_BEQ: "BEQ", OP_BNE: "BNE", OP_BLTU: "BLTU"}[op]
        return f"{name} r{rs1}, r{rs2}, {imm & 0xFF}"
    if op in (OP_BZ, OP_BNZ):
        return f"{'BZ' if op == OP_BZ else 'BNZ'} r{rs1}, {imm & 0xFF}"
    if op == OP_CMPL:
        return f"CMPL {(imm >> 12) & 0xF}, r{rs1}"
    if op == OP_LDS:
        return f"LDS r{rd}, w{imm & 0xF}.l{(imm >> 4) & 3}"
    if op == OP_STS:
        return f"STS w{imm & 0xF}.l{(imm >> 4) & 3}, r{rs3}"
    if op == OP_SCLR:
        return f"SCLR w{imm & 0xF}"
    names = {v: k for k, v in MULTIPLY.items()}
    if op in names:
        return f"{names[op]} r{rd}, r{rs1}, r{rs2}"
    if op == OP_MONT:
        limbs = (imm >> 8) & 0xFF
        return f"MONT r{rd}, r{rs1}, ctx={imm & 1}, limbs={limbs or 256}"
    if op == OP_AES:
        fields = aes_fields(imm)
        parts = []
        for name, _, _, values in AES_FIELDS:
            value = fields[name]
            if name == "masked":
                if value:
                    parts.append(f"masked=r{rs1}")
            elif name in ("first", "last"):
                if value:
                    parts.append(name)
            elif values is not None:
                parts.append(f"{name}={next(k for k, v in values.items() if v == value)}")
            elif value or name == "slot":
                parts.append(f"{name}={value}")
        return "AES " + " ".join(parts)
    return "NOP"
