# ============================================================================
# alu.py : 32-bit ALU functions of the microinstruction set
# ============================================================================

MASK32 = 0xFFFFFFFF


def _signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def _rotate_left(value, amount):
    amount &= 31
    return ((value << amount) | (value >> (32 - amount))) & MASK32


FUNCTIONS = {
    0x0: lambda a, b: (a + b) & MASK32,
    0x1: lambda a, b: (a - b) & MASK32,
    0x2: lambda a, b: a & b,
    0x3: lambda a, b: a | b,
    0x4: lambda a, b: a ^ b,
    0x5: lambda a, b: (a << (b & 31)) & MASK32,
    0x6: lambda a, b: a >> (b & 31),
    0x7: lambda a, b: (_signed(a) >> (b & 31)) & MASK32,
    0x8: lambda a, b: _rotate_left(a, b),
    0x9: lambda a, b: _rotate_left(a, 32 - (b & 31)),
    0xA: lambda a, b: int(a < b),
    0xB: lambda a, b: int(_signed(a) < _signed(b)),
    0xC: lambda a, b: int(a == b),
    0xD: lambda a, b: (a >> (8 * (b & 3))) & 0xFF,
    0xE: lambda a, b: int.from_bytes(a.to_bytes(4, "little"), "big"),
    0xF: lambda a, b: b,
}


def execute(function, a, b):
    return FUNCTIONS[function & 0xF](a & MASK32, b & MASK32)


def multiply(op, a, b):
    # op: 0 MULLO, 1 MULHI, 2 CLMULLO, 3 CLMULHI
    if op < 2:
        full = a * b
    else:
        full = 0
        for i in range(32):
            if (b >> i) & 1:
                full ^= a << i
    return (full >> 32) & MASK32 if op & 1 else full & MASK32
