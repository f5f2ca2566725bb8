"""Hold slack before and after an ECO, endpoint by endpoint.

Reads two files written by scripts/hold_slacks.tcl (an endpoint and its slack in ps a line) for
the same block before and after the ECO stage, and prints
the gain of each buffer in front of the endpoints that the stage chained, and the largest loss
among the endpoints that it left alone.

    python3 scripts/hold_gain.py BEFORE AFTER [MARGIN_PS [BUFFER_PS]]

MARGIN_PS and BUFFER_PS are the stage's settings at the time of the ECO (flow/eco.tcl), from which
the number of buffers for each endpoint is counted again.
"""
import math
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected an endpoint and a slack: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    margin = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    per_buffer = float(sys.argv[4]) if len(sys.argv) > 4 else 8.0
    # hold_slacks.tcl lists endpoints within 30 ps of a miss; one missing after the ECO has more.
    ceiling = 30.0
    missing = sum(name not in after for name in before)
    after = {name: after.get(name, ceiling) for name in before}
    gains, losses = [], []
    for name, slack in before.items():
        if slack < margin:
            count = max(1, math.ceil((margin - slack) / per_buffer))
            gains.append(((after[name] - slack) / count, count, slack, after[name], name))
        else:
            losses.append((after[name] - slack, slack, after[name], name))
    gains.sort()
    losses.sort()
    print(f"chained endpoints: {len(gains)}; gain a buffer: least {gains[0][0]:.2f} ps, "
          f"median {gains[len(gains) // 2][0]:.2f} ps, most {gains[-1][0]:.2f} ps")
    for gain, count, slack, new, name in gains[:3]:
        print(f"  {name}: {count} buffer(s), {slack:.2f} -> {new:.2f} ps")
    print(f"endpoints left alone: {len(losses)}; {sum(d < 0 for d, *_ in losses)} lost slack, "
          f"the most {-losses[0][0]:.2f} ps")
    for change, slack, new, name in losses[:3]:
        print(f"  {name}: {slack:.2f} -> {new:.2f} ps")
    print(f"endpoints over {ceiling:.0f} ps after the ECO, counted at {ceiling:.0f}: {missing}")
    for bound in (2, 3, 4, 5, 6):
        print(f"endpoints under {bound} ps before: {sum(s < bound for s in before.values())}")


if __name__ == "__main__":
    main()
