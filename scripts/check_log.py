import re
import sys

# An SDC query that matches nothing is only a warning in OpenSTA, so the flow stops on it here.
PATTERNS = [
    re.compile(r"\[ERROR"),
    re.compile(r"\[WARNING STA-\d+\].*(not found|no valid objects|no .* match|matches nothing)"),
]

log = sys.argv[1]
bad = [line.rstrip() for line in open(log) if any(p.search(line) for p in PATTERNS)]
for line in bad:
    print(f"{log}: {line}")
sys.exit(1 if bad else 0)
