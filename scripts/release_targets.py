#!/usr/bin/env python3
"""The two release 1.1 targets that sign-off has no figure for.

usage: release_targets.py CELL_CLASSES OVERFLOW

CELL_CLASSES is the output of scripts/cell_classes.tcl on a layout, and
OVERFLOW the figures of its last global route (overflow_tracks and
overflow_edges lines). The cells with a function, the cell area and the
standard-cell power are goals of signoff/qrx.toml and are judged there.
Each target is printed as a pass or FAIL line, and the last line is 'pass'
only when both are met. A missing file, figure or line fails.
"""

import sys

# figure and limit
TARGETS = [
    ("repair cells (make cells)", 12000),
    ("global route overflow (tracks)", 0),
]


def read_classes(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.rsplit(None, 1)
            if len(words) != 2 or not words[1].isdigit():
                raise ValueError(f"{path}: unparsed line {line.rstrip()!r}")
            counts[words[0].strip()] = int(words[1])
    if "timing and slew repair" not in counts:
        raise ValueError(f"{path}: no count of timing and slew repair cells")
    return counts


def read_overflow(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                raise ValueError(f"{path}: unparsed line {line.rstrip()!r}")
            values[words[0]] = int(words[1])
    if "overflow_tracks" not in values or "overflow_edges" not in values:
        raise ValueError(f"{path}: no overflow figures")
    return values


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        classes = read_classes(argv[1])
        overflow = read_overflow(argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the figures: {error}")
        return 1
    values = [classes["timing and slew repair"], overflow["overflow_tracks"]]
    failed = 0
    for (name, limit), value in zip(TARGETS, values):
        verdict = "pass" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: {value}, at most {limit}")
    print(f"edges over capacity at global route: {overflow['overflow_edges']}")
    print("pass" if failed == 0 else f"FAIL {failed} of {len(TARGETS)} targets missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
