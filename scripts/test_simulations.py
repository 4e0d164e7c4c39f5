#!/usr/bin/env python3
"""Expects the scan shift and reset simulations to fail on damaged copies."""

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent


def instance_pattern(name):
    plain = name.replace("\\", "")
    escaped = re.escape("\\" + plain + " ") if re.search(r"[^\w]", plain) else re.escape(plain) + r"\s"
    return escaped + r"\s*\((.*?)\);"


def si_of(text, name):
    body = re.search(instance_pattern(name), text, re.S).group(1)
    return re.search(r"\.SI\(([^)]*)\)", body).group(1)


def set_si(text, name, net):
    match = re.search(instance_pattern(name), text, re.S)
    body = re.sub(r"\.SI\([^)]*\)", f".SI({net})", match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def chain_members(report, chain):
    members = []
    current = None
    for line in open(report):
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.startswith("  "):
            members.append(line.strip())
    return members


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1:] or ["no output"]
    return result.returncode, last[0]


def main():
    if len(sys.argv) != 4:
        print("usage: test_simulations.py NETLIST PLACED_DEF CHAIN_REPORT")
        return 1
    netlist, placed, report = (Path(name) for name in sys.argv[1:])
    text = netlist.read_text()
    members = chain_members(report, 3)
    middle = len(members) // 2
    errors = 0

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        cases = [
            ("scan input cut", set_si(text, members[middle], "")),
            ("flop bypassed", set_si(text, members[middle + 1], si_of(text, members[middle]))),
        ]
        for name, damaged in cases:
            copy = folder / "damaged.v"
            copy.write_text(damaged)
            status, last = run([sys.executable, str(SCRIPTS / "scan_shift_sim.py"), str(copy), str(placed),
                                "--work", str(folder / "scan")])
            passed = damaged != text and status != 0
            errors += not passed
            print(f"{'PASS' if passed else 'FAIL'} scan shift with {name} on chain 3: exit {status}, {last}")

        # A control flop left without reset
        shutil.copytree(ROOT / "rtl", folder / "rtl")
        build = folder / "rtl" / "scd_build.sv"
        original = build.read_text()
        build.write_text(original.replace("      output_sof <= 1'b0;\n", "", 1))
        status, last = run([sys.executable, str(SCRIPTS / "reset_sim.py"), "--rtl", str(folder),
                            "--work", str(folder / "reset")])
        passed = build.read_text() != original and status != 0
        errors += not passed
        print(f"{'PASS' if passed else 'FAIL'} reset with output_sof unreset: exit {status}, {last}")

    print(f"{'FAIL' if errors else 'PASS'} simulation tests: {errors} failing")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
