#!/usr/bin/env python3
"""Damages copies of the bus plan, its measurement and the design plan, and expects check_bus_plan.py to fail on each."""

import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_bus_plan.py"


# Damage to the committed record

def shift_slack(text):
    def later(match):
        return f'{match.group(1)}"{float(match.group(2)) + 5.0:.1f}"'
    return re.sub(r'^(   "Pass-through", "stage 1 to stage 2", (?:"[^"]*", ){6})"(-?\d+\.\d)"', later, text,
                  count=1, flags=re.M)


def drop_layer(text):
    return re.sub(r'^(   "Pass-through", "stage 1 to stage 2", (?:"[^"]*", ){3}")M2 [\d.]+, ', r"\1", text,
                  count=1, flags=re.M)


def add_repeater(text):
    return re.sub(r'^(   "Frame strobe", "centre to leaf 6", (?:"[^"]*", ){4})"(\d+)"',
                  lambda match: f'{match.group(1)}"{int(match.group(2)) + 1}"', text, count=1, flags=re.M)


def move_station(text):
    return re.sub(r'^(   "Pass-through", "stage 1 to stage 2", "capture", (?:"[^"]*", ){3})"\((\d+\.\d+),',
                  lambda match: f'{match.group(1)}"({float(match.group(2)) + 3.0:.2f},', text,
                  count=1, flags=re.M)


def drop_bus(text):
    return re.sub(r'^   "Frame strobe", "1".*\n', "", text, count=1, flags=re.M)


def garble_row(text):
    return re.sub(r'^(   "Queue to builder", "channel 0 to prefetch", )', r"\1 unquoted, ", text, count=1,
                  flags=re.M)


def drop_header(text):
    return text.split("\n", 1)[1]


RECORD_CASES = [
    ("slack moved by 5 ps", shift_slack, "record matches stage Pass-through / stage 1 to stage 2"),
    ("layer left out", drop_layer, "record matches stage Pass-through / stage 1 to stage 2"),
    ("one repeater more", add_repeater, "record matches stage Frame strobe / centre to leaf 6"),
    ("station moved by 3 um", move_station, "record matches station Pass-through / stage 1 to stage 2 / capture"),
    ("bus missing", drop_bus, "record lists Frame strobe"),
    ("unreadable row", garble_row, "inputs readable"),
    ("no generated line", drop_header, "inputs readable"),
]


# Damage to the measurement, as a routed design that breaks the plan

def wire_on_m8(measurement):
    measurement["buses"][0]["stages"][1]["layers_um"]["M8"] = 12.0


def third_stage(measurement):
    measurement["passthru"]["two_stage_bits"] -= 1


def flop_outside_fence(measurement):
    station = measurement["buses"][0]["stages"][1]["launch"]
    station["regions"] = [[place, count - 1] for place, count in station["regions"]] + [["north east", 1]]


def repeater_in_other_channel(measurement):
    stage = measurement["buses"][0]["stages"][1]
    stage["repeater_regions"] = [[("channel 3" if place == "channel 2" else place), count]
                                 for place, count in stage["repeater_regions"]]


def stale(measurement):
    measurement["layout"]["mtime"] -= 60


MEASUREMENT_CASES = [
    ("wire on M8", wire_on_m8, "layers of Pass-through / stage 1 to stage 2 within M2 to M7"),
    ("a bit with another register stage", third_stage, "pass-through has two register stages on every bit"),
    ("stage 1 flop outside its column", flop_outside_fence, "station stage 1 of Pass-through / stage 1 to stage 2"),
    ("repeaters in the wrong channel", repeater_in_other_channel, "pass-through repeaters in the planned channels"),
    ("measurement older than the design", stale, "measurement taken on the present routed design"),
]


# Damage to the design plan

def drop_column_rule(text):
    return text.replace("Stage 1 in the east column", "Stage 1 near the east edge", 1)


def add_bus(text):
    return text.replace("   * - Frame strobe\n", "   * - Configuration bus\n     - 86\n     - 60 um\n"
                        "     - M4\n     - Register port\n   * - Frame strobe\n", 1)


PLAN_CASES = [
    ("station rule gone from the plan", drop_column_rule, "station rule for Pass-through / rx_in to stage 1 / capture"),
    ("plan bus not measured", add_bus, "plan bus Configuration bus measured"),
]


def run(record, measurement, plan):
    result = subprocess.run([sys.executable, str(CHECK), str(record), str(measurement), str(plan)],
                            capture_output=True, text=True)
    failing = {line[5:].split(": ", 1)[0] for line in result.stdout.splitlines()
               if line.startswith("FAIL ") and not line.startswith("FAIL bus plan:")}
    return result.returncode, failing


def main():
    if len(sys.argv) != 4:
        print("usage: test_check_bus_plan.py RECORD MEASUREMENT PLAN")
        return 1
    record, measurement, plan = (Path(name) for name in sys.argv[1:])
    errors = 0

    # The intact inputs may fail on rules that the layout misses today. A
    # damaged copy passes the test only when it fails a check that the
    # intact inputs pass.
    status, intact_failing = run(record, measurement, plan)
    print(f"INFO intact inputs: exit {status}, {len(intact_failing)} failing")
    if any(name.startswith(("record", "inputs", "measurement")) for name in intact_failing):
        print("FAIL intact inputs: the record does not match its measurement")
        return 1

    record_text = record.read_text()
    measured = json.loads(measurement.read_text())
    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in RECORD_CASES:
            damaged = damage(record_text)
            copy = Path(folder) / "bus_plan.rst"
            copy.write_text(damaged)
            status, failing = run(copy, measurement, plan)
            passed = damaged != record_text and status != 0 and expected in failing - intact_failing
            errors += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: exit {status}, new failures "
                  f"{sorted(failing - intact_failing) or 'none'}")

        for name, damage, expected in MEASUREMENT_CASES:
            damaged = json.loads(json.dumps(measured))
            damage(damaged)
            copy = Path(folder) / "bus_plan.json"
            copy.write_text(json.dumps(damaged))
            status, failing = run(record, copy, plan)
            passed = status != 0 and expected in failing - intact_failing
            errors += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: exit {status}, new failures "
                  f"{sorted(failing - intact_failing) or 'none'}")

        plan_text = plan.read_text()
        for name, damage, expected in PLAN_CASES:
            damaged = damage(plan_text)
            copy = Path(folder) / "plan.rst"
            copy.write_text(damaged)
            status, failing = run(record, measurement, copy)
            passed = damaged != plan_text and status != 0 and expected in failing - intact_failing
            errors += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: exit {status}, new failures "
                  f"{sorted(failing - intact_failing) or 'none'}")

        status, failing = run(Path(folder) / "absent.rst", measurement, plan)
        passed = status != 0 and "inputs present" in failing
        errors += not passed
        print(f"{'PASS' if passed else 'FAIL'} missing record: exit {status}, failing {sorted(failing)}")

    print(f"{'FAIL' if errors else 'PASS'} check_bus_plan tests: {errors} failing")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
