# ============================================================================
# montgomery.py : CIOS Montgomery iterations on 32-bit limbs
# ============================================================================

LIMB = 32
LIMB_MASK = (1 << LIMB) - 1


def n0_prime(modulus):
    return (-pow(modulus, -1, 1 << LIMB)) & LIMB_MASK


def limbs_of(value, count):
    return [(value >> (LIMB * i)) & LIMB_MASK for i in range(count)]


def value_of(limbs):
    return sum(limb << (LIMB * i) for i, limb in enumerate(limbs))


def iteration(t_low, t_top, a_limb, multiplicand, modulus, n0, limbs):
    # T holds s limbs plus the one-bit t_top at limb s; limb s+1 is zero
    # after the division, so it is not kept.
    t = t_low + (t_top << (LIMB * limbs)) + a_limb * multiplicand
    m = ((t & LIMB_MASK) * n0) & LIMB_MASK
    t = (t + m * modulus) >> LIMB
    assert t >> (LIMB * limbs + 1) == 0
    return t & ((1 << (LIMB * limbs)) - 1), t >> (LIMB * limbs)


def product(operand, multiplicand, modulus, limbs):
    n0 = n0_prime(modulus)
    t_low, t_top = 0, 0
    for i, a_limb in enumerate(limbs_of(operand, limbs)):
        t_low, t_top = iteration(t_low, t_top, a_limb, multiplicand, modulus, n0, limbs)
    return t_low, t_top
