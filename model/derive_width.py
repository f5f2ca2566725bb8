#!/usr/bin/env python3
import sys

import numpy as np

from rmm_model.ratematch import TURN_BITS, BlockGeometry
from rmm_model.turbo_sizes import TURBO_SIZES, filler_range, size_step


def window_need(k, fillers):
    """For every start p, the window length that reaches the eighth valid position (wrapping at N_cb)."""
    geometry = BlockGeometry(k, fillers)
    valid = np.flatnonzero(~geometry.null_mask())
    doubled = np.concatenate([valid, valid + geometry.n_cb])
    starts = np.arange(geometry.n_cb)
    first = np.searchsorted(doubled, starts)
    return doubled[first + TURN_BITS - 1] - starts + 1


def main():
    worst = 0
    worst_cases = []
    by_step = {}
    for k in TURBO_SIZES:
        for fillers in filler_range(k):
            need = window_need(k, fillers)
            peak = int(need.max())
            step = size_step(k)
            by_step[step] = max(by_step.get(step, 0), peak)
            if peak > worst:
                worst = peak
                worst_cases = []
            if peak == worst:
                worst_cases.extend((k, fillers, int(p)) for p in np.flatnonzero(need == peak))

    print(f"least COMPACT_WIDTH: {worst}")
    print(f"most NULL positions skipped in one turn: {worst - TURN_BITS}")
    print(f"windows of {worst - 1} positions holding only {TURN_BITS - 1} valid: {len(worst_cases)}")
    for k, fillers, start in worst_cases[:8]:
        geometry = BlockGeometry(k, fillers)
        print(f"  K={k} F={fillers} p={start} (N_cb={geometry.n_cb}, R={geometry.rows}, N_D={geometry.dummies})")
    for step, peak in sorted(by_step.items()):
        print(f"  K table step {step}: least width {peak}")
    return 0 if 16 <= worst <= 48 else 1


if __name__ == "__main__":
    sys.exit(main())
