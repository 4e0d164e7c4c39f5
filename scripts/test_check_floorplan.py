#!/usr/bin/env python3
"""Damages copies of a placed design and expects check_floorplan.py to fail on each."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_floorplan.py"


def turn_macro(text):
    return re.sub(r"(u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)


def move_pin(text):
    die_y = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    return re.sub(r"(- sc_data\[300\] .*?\+ (?:FIXED|PLACED) \( \d+ )\d+( \))",
                  rf"\g<1>{die_y - 42}\2", text, count=1, flags=re.S)


def break_chain(text):
    return re.sub(r"( \( [^ ()]+ QN \)) \( [^ ()]+ SI \)", r"\1", text, count=1)


def route_high(text):
    return re.sub(r"(\n    - _000001_ [^;]*?)\+ USE SIGNAL ;",
                  r"\1+ USE SIGNAL + ROUTED M8 ( 10000 10000 ) ( 20000 10000 ) ;", text, count=1)


def untie_spare(text):
    return re.sub(r"(\n\s*- spare_north0_tie0_net \( spare_north0_tie0 L \)) \( [^ ()]+ [^ ()]+ \)", r"\1", text, count=1)


def garble(text):
    return text.replace("\nEND COMPONENTS", "\n    component without a dash ;\nEND COMPONENTS", 1)


CASES = [
    ("macro turned the wrong way", turn_macro, "macro pins face the inner channel"),
    ("pin moved to the north edge", move_pin, "subcarrier ports together on the south edge"),
    ("scan connection removed", break_chain, "16 chains from scan_in[k] to scan_out[k]"),
    ("wire on M8", route_high, "signal pins and wires at or below M7"),
    ("spare input untied", untie_spare, "spare inputs on their cluster's ties"),
    ("unreadable component", garble, "inputs readable"),
]


def run(floorplan, placed, chains):
    result = subprocess.run([sys.executable, str(CHECK), str(floorplan), str(placed), str(chains)],
                            capture_output=True, text=True)
    failing = {line[5:].split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return result.returncode, failing


def main():
    if len(sys.argv) != 4:
        print("usage: test_check_floorplan.py FLOORPLAN_DEF PLACED_DEF CHAIN_REPORT")
        return 1
    floorplan, placed, chains = (Path(name) for name in sys.argv[1:])
    errors = 0

    status, failing = run(floorplan, placed, chains)
    print(f"{'PASS' if status == 0 else 'FAIL'} intact design: exit {status}, failing {sorted(failing) or 'none'}")
    errors += status != 0

    text = placed.read_text()
    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in CASES:
            damaged = damage(text)
            copy = Path(folder) / "damaged.def"
            copy.write_text(damaged)
            status, failing = run(floorplan, copy, chains)
            passed = damaged != text and status != 0 and any(check.startswith(expected) for check in failing)
            errors += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: exit {status}, failing {sorted(failing)}")

        status, failing = run(floorplan, Path(folder) / "absent.def", chains)
        passed = status != 0 and "inputs present" in failing
        errors += not passed
        print(f"{'PASS' if passed else 'FAIL'} missing DEF: exit {status}, failing {sorted(failing)}")

    print(f"{'FAIL' if errors else 'PASS'} check_floorplan tests: {errors} failing")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
