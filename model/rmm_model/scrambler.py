import numpy as np

REGISTER_BITS = 31
OFFSET = 1600                      # N_C of 3GPP TS 36.211, section 7.2
MASK = (1 << REGISTER_BITS) - 1

# Feedback taps: x1(n+31) = x1(n+3) + x1(n), x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)
X1_INITIAL = 1


def step(state, taps):
    """One shift of a register whose bit i holds x(n+i)."""
    feedback = 0
    for tap in taps:
        feedback ^= state >> tap
    return (state >> 1) | ((feedback & 1) << (REGISTER_BITS - 1))


def step_matrix(taps):
    """Columns of the GF(2) matrix of one shift: column j is the image of bit j."""
    return [step(1 << j, taps) for j in range(REGISTER_BITS)]


def apply(matrix, state):
    result = 0
    for j in range(REGISTER_BITS):
        if (state >> j) & 1:
            result ^= matrix[j]
    return result


def multiply(left, right):
    return [apply(left, column) for column in right]


def power(matrix, exponent):
    result = [1 << j for j in range(REGISTER_BITS)]
    while exponent:
        if exponent & 1:
            result = multiply(matrix, result)
        matrix = multiply(matrix, matrix)
        exponent >>= 1
    return result


X1_ADVANCE = power(step_matrix(X1_TAPS), OFFSET)
X2_ADVANCE = power(step_matrix(X2_TAPS), OFFSET)


class GoldSequence:
    """Scrambling sequence c(n) of 3GPP TS 36.211, section 7.2, from n = 0 of a codeword."""

    def __init__(self, c_init):
        self.x1 = apply(X1_ADVANCE, X1_INITIAL)
        self.x2 = apply(X2_ADVANCE, c_init & MASK)

    def bits(self, count):
        out = np.empty(count, dtype=np.uint8)
        x1 = self.x1
        x2 = self.x2
        for n in range(count):
            out[n] = (x1 ^ x2) & 1
            x1 = step(x1, X1_TAPS)
            x2 = step(x2, X2_TAPS)
        self.x1 = x1
        self.x2 = x2
        return out

