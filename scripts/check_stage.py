#!/usr/bin/env python3
"""Fails a layout stage on negative slack or router violations that signoff/pending does not list."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Summary key, the pending key that may excuse it, and what it means
LIMITS = [
    ("wns_ps", "stage_setup_slack", "setup slack at the slow corner"),
    ("hold_wns_ps", "stage_hold_slack", "hold slack at the fast corner"),
    ("router_violations", "stage_router_drc", "router violations"),
    ("antenna_violations", "stage_antennas", "antenna violations"),
]
COUNTS = {"router_violations", "antenna_violations"}

# Registers on port paths and the strobe leaves within 5% of the period of
# the mean clock arrival (Carberry-SCD architecture plan, Clocks and test)
CLOCK_OFFSETS = [
    ("port_register_offset_ps", "port registers from the mean clock arrival"),
    ("strobe_leaf_offset_ps", "strobe leaf registers from the mean clock arrival"),
]
CLOCK_OFFSET_LIMIT_PS = 37.0


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="a stage's reports/<stage>_summary.txt")
    parser.add_argument("--require", nargs="*", default=["wns_ps", "hold_wns_ps"],
                        help="keys that the summary must hold, and the only ones judged")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--clock-report", help="a stage's reports/<stage>_clocks.txt")
    parser.add_argument("--key-suffix", default="", help="appended to every pending key, one for each configuration")
    arguments = parser.parse_args()

    summary = Path(arguments.summary)
    if not summary.exists():
        print(f"FAIL {summary}: missing")
        return 1
    try:
        figures = read_summary(summary)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    excused = pending_keys(Path(arguments.pending))
    failures = 0
    for key in arguments.require:
        if key not in figures:
            print(f"FAIL {summary.name}: no {key}")
            failures += 1
    for key, pending, meaning in LIMITS:
        if key not in figures or key not in arguments.require:
            continue
        pending += arguments.key_suffix
        value = figures[key]
        bad = value > 0 if key in COUNTS else value < 0
        if not bad:
            print(f"PASS {meaning}: {value:g}")
        elif pending in excused:
            print(f"OPEN {meaning}: {value:g}, listed in signoff/pending as {pending}")
        else:
            print(f"FAIL {meaning}: {value:g}")
            failures += 1
    if arguments.clock_report:
        failures += check_clock_offsets(Path(arguments.clock_report), excused, "clock_offsets" + arguments.key_suffix)
    return 1 if failures else 0


def check_clock_offsets(path, excused, pending):
    if not path.exists():
        print(f"FAIL {path}: missing")
        return 1
    offsets = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in dict(CLOCK_OFFSETS):
            offsets[words[0]] = float(words[1])
    failures = 0
    for key, meaning in CLOCK_OFFSETS:
        if key not in offsets:
            print(f"FAIL {path.name}: no {key}")
            failures += 1
        elif offsets[key] <= CLOCK_OFFSET_LIMIT_PS:
            print(f"PASS {meaning}: {offsets[key]:g} ps (at most {CLOCK_OFFSET_LIMIT_PS:g})")
        elif pending in excused:
            print(f"OPEN {meaning}: {offsets[key]:g} ps, listed in signoff/pending as {pending}")
        else:
            print(f"FAIL {meaning}: {offsets[key]:g} ps (at most {CLOCK_OFFSET_LIMIT_PS:g})")
            failures += 1
    return failures


if __name__ == "__main__":
    sys.exit(main())
