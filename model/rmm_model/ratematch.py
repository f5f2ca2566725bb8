from dataclasses import dataclass

import numpy as np

COLUMNS = 32
TURN_BITS = 8

# Inter-column permutation of the sub-block interleaver, 3GPP TS 36.212, Table 5.1.4-1
COLUMN_PERMUTATION = (
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
)


class BlockGeometry:
    """Sub-block interleaver and circular buffer of one coded block (3GPP TS 36.212, section 5.1.4.1)."""

    def __init__(self, k, fillers):
        if fillers < 0 or fillers >= k:
            raise ValueError(f"filler count {fillers} out of range for K={k}")
        self.k = k
        self.fillers = fillers
        self.length = k + 4
        self.rows = -(-self.length // COLUMNS)
        self.k_pi = COLUMNS * self.rows
        self.dummies = self.k_pi - self.length
        self.n_cb = 3 * self.k_pi

    def start(self, rv):
        return self.rows * (24 * rv + 2)

    def source_index(self):
        """Index into y of each v_k, for streams 0 and 1 and for stream 2."""
        k = np.arange(self.k_pi)
        permuted = np.array(COLUMN_PERMUTATION)[k // self.rows] + COLUMNS * (k % self.rows)
        return permuted, (permuted + 1) % self.k_pi

    def null_mask(self):
        index01, index2 = self.source_index()
        systematic_nulls = self.dummies + self.fillers
        mask = np.zeros(self.n_cb, dtype=bool)
        mask[: self.k_pi] = index01 < systematic_nulls
        mask[self.k_pi :: 2] = index01 < systematic_nulls
        mask[self.k_pi + 1 :: 2] = index2 < self.dummies
        return mask

    def circular_buffer(self, streams):
        """w of the block with NULL positions stored as 0; streams holds d0, d1, d2 (at least K+4 each)."""
        index01, index2 = self.source_index()
        y = np.zeros((3, self.k_pi), dtype=np.uint8)
        y[:, self.dummies :] = np.asarray(streams, dtype=np.uint8)[:, : self.length]
        y[:2, self.dummies : self.dummies + self.fillers] = 0
        w = np.empty(self.n_cb, dtype=np.uint8)
        w[: self.k_pi] = y[0, index01]
        w[self.k_pi :: 2] = y[1, index01]
        w[self.k_pi + 1 :: 2] = y[2, index2]
        return w


@dataclass
class Selection:
    bits: np.ndarray             # e_0 .. e_{E-1}
    positions: np.ndarray        # buffer position of each e_j
    turn_nulls: np.ndarray       # NULL positions consumed by each reader turn
    turn_wraps: np.ndarray       # turn crossed from N_cb-1 to 0


def select_bits(geometry, buffer, e, rv):
    """Bit selection from k0 with NULL positions skipped (3GPP TS 36.212, section 5.1.4.1.2),
    grouped into reader turns of eight bits counted from the block start."""
    n_cb = geometry.n_cb
    valid = np.flatnonzero(~geometry.null_mask())
    first = np.searchsorted(valid, geometry.start(rv))
    order = first + np.arange(e)
    unwrapped = valid[order % valid.size] + n_cb * (order // valid.size)
    positions = unwrapped % n_cb

    # Turn boundaries
    turn_first = np.arange(0, e, TURN_BITS)
    turn_last = np.minimum(turn_first + TURN_BITS, e) - 1
    turn_start = np.empty(turn_first.size, dtype=np.int64)
    turn_start[0] = geometry.start(rv)
    turn_start[1:] = unwrapped[turn_last[:-1]] + 1
    consumed = unwrapped[turn_last] - turn_start + 1
    taken = turn_last - turn_first + 1
    wraps = unwrapped[turn_last] // n_cb > turn_start // n_cb

    return Selection(
        bits=buffer[positions],
        positions=positions,
        turn_nulls=consumed - taken,
        turn_wraps=wraps,
    )
