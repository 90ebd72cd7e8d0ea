#!/usr/bin/env python3
# ============================================================================
# eco_steps.py : eco stage step counts of every level
# ============================================================================

import re
import sys
from pathlib import Path

LEVELS = ["vcp_lane", "vcp_packetizer", "vcp_top"]

# Session headers that the eco stage prints before its own lines
SESSIONS = [
    ("8_eco_input:", "pass 1, repair"),
    ("8_eco_touch_input:", "pass 1, touch"),
    ("8_eco2_input:", "pass 2, repair"),
    ("8_eco2_touch_input:", "pass 2, touch"),
]

STEP = re.compile(r"^8_eco: (\d+) (.*)$")
COUNT = re.compile(r"(?<![\d.])\d+(?![\d.])")


def read_log(path):
    if not path.is_file():
        sys.exit(f"eco_steps: {path} is missing")
    session = None
    steps = {}
    order = []
    for line in path.read_text(errors="replace").splitlines():
        for header, name in SESSIONS:
            if line.startswith(header):
                session = name
        match = STEP.match(line)
        if not match or line.startswith("8_eco: round"):
            continue
        if session is None:
            sys.exit(f"eco_steps: {path}: step line before any session header: {line}")
        rest = match.group(2)
        counts = [match.group(1)] + COUNT.findall(rest)
        label = COUNT.sub("#", rest)
        key = (session, label)
        if key not in steps:
            order.append(key)
        steps[key] = " / ".join(counts)
    if not steps:
        sys.exit(f"eco_steps: {path} holds no step line")
    return steps, order


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    levels = {}
    keys = []
    for level in LEVELS:
        steps, order = read_log(build / level / "logs" / "eco.log")
        levels[level] = steps
        keys += [key for key in order if key not in keys]

    session_rank = {name: rank for rank, (_, name) in enumerate(SESSIONS)}
    keys.sort(key=lambda key: session_rank[key[0]])
    rows = [("Session", "Step (# counts, in order)", *LEVELS)]
    for session, label in keys:
        rows.append((session, label, *(levels[level].get((session, label), "--") for level in LEVELS)))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
