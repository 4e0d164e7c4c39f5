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


def drop_macro_row(text):
    return re.sub(r'^   "g_sc\[0\]\.u_queue\.g_bank\[0\]\.u_sram\.u_macro", "rd_out", .*\n', "", text, count=1,
                  flags=re.M)


def raise_macro_levels(text):
    return re.sub(r'^(   "g_sc\[3\]\.u_queue\.g_bank\[2\]\.u_sram\.u_macro", "wd_in", (?:"[^"]*", ){3})"(\d+)"',
                  lambda match: f'{match.group(1)}"{int(match.group(2)) + 1}"', text, count=1, flags=re.M)


def time_untimed_stage(text):
    return re.sub(r'^(   "Scan wiring", "scan_en tree", (?:"[^"]*", ){6})"untimed"', r'\1"0.0"', text, count=1,
                  flags=re.M)


RECORD_CASES = [
    ("slack moved by 5 ps", shift_slack, "record matches stage Pass-through / stage 1 to stage 2"),
    ("layer left out", drop_layer, "record matches stage Pass-through / stage 1 to stage 2"),
    ("one repeater more", add_repeater, "record matches stage Frame strobe / centre to leaf 6"),
    ("station moved by 3 um", move_station, "record matches station Pass-through / stage 1 to stage 2 / capture"),
    ("bus missing", drop_bus, "record lists Frame strobe"),
    ("unreadable row", garble_row, "inputs readable"),
    ("no generated line", drop_header, "inputs readable"),
    ("macro row missing", drop_macro_row, "record matches macro path g_sc[0].u_queue.g_bank[0].u_sram.u_macro / rd_out"),
    ("one logic level more on a write pin", raise_macro_levels,
     "record matches macro path g_sc[3].u_queue.g_bank[2].u_sram.u_macro / wd_in"),
    ("untimed stage given a slack", time_untimed_stage, "record matches stage Scan wiring / scan_en tree"),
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


def macro_group(measurement, name, pins):
    macro = next(macro for macro in measurement["macros"] if macro["name"] == name)
    return next(group for group in macro["groups"] if group["pins"] == pins)


def read_through_two_cells(measurement):
    macro_group(measurement, "g_sc[0].u_queue.g_bank[0].u_sram.u_macro", "rd_out")["logic_levels"] = 2


def address_from_pointer(measurement):
    group = macro_group(measurement, "g_sc[2].u_queue.g_bank[1].u_sram.u_macro", "addr_in")
    group["outside_count"] = 1
    group["outside"] = ["g_sc[2].u_queue.read_pointer[3]$_DFFE_PP_"]


def macro_missing(measurement):
    measurement["macros"] = [macro for macro in measurement["macros"]
                             if macro["name"] != "g_sc[6].u_queue.g_bank[3].u_sram.u_macro"]


def open_read_pin(measurement):
    macro_group(measurement, "g_sc[1].u_queue.g_bank[0].u_sram.u_macro", "rd_out")["open"] = 1


def stage_without_slack(measurement):
    bus = next(bus for bus in measurement["buses"] if bus["title"] == "Register port")
    stage = next(stage for stage in bus["stages"] if stage["label"] == "register file to builder 6")
    stage["slack_ps"] = None


MEASUREMENT_CASES = [
    ("wire on M8", wire_on_m8, "layers of Pass-through / stage 1 to stage 2 within M2 to M7"),
    ("a bit with another register stage", third_stage, "pass-through has two register stages on every bit"),
    ("stage 1 flop outside its column", flop_outside_fence, "station stage 1 of Pass-through / stage 1 to stage 2"),
    ("repeaters in the wrong channel", repeater_in_other_channel, "pass-through repeaters in the planned channels"),
    ("measurement older than the design", stale, "measurement taken on the present routed design"),
    ("read path through two logic cells", read_through_two_cells,
     "read path of g_sc[0].u_queue.g_bank[0].u_sram.u_macro within one mux"),
    ("address from a register outside its station", address_from_pointer,
     "write pins of g_sc[2].u_queue.g_bank[1].u_sram.u_macro from their channel registers"),
    ("macro not measured", macro_missing, "macro paths of g_sc[6].u_queue.g_bank[3].u_sram.u_macro complete"),
    ("read pin reaching no register", open_read_pin, "macro paths of g_sc[1].u_queue.g_bank[0].u_sram.u_macro complete"),
    ("timed stage without slack", stage_without_slack, "required bus Register port timed"),
]


# Damage to the design plan

def drop_column_rule(text):
    return text.replace("Stage 1 in the east column", "Stage 1 near the east edge", 1)


def add_bus(text):
    return text.replace("   * - Frame strobe\n", "   * - Configuration bus\n     - 86\n     - 60 um\n"
                        "     - M4\n     - Register port\n   * - Frame strobe\n", 1)


def drop_read_rule(text):
    return text.replace("Macro output through one mux to the read register", "Macro output to the read register", 1)


def drop_write_rule(text):
    return text.replace("Channel register to macro input", "Channel register to SRAM", 1)


PLAN_CASES = [
    ("station rule gone from the plan", drop_column_rule, "station rule for Pass-through / rx_in to stage 1 / capture"),
    ("plan bus not measured", add_bus, "plan bus Configuration bus measured"),
    ("read path rule gone from the plan", drop_read_rule, "read path of every macro within one mux"),
    ("write pin rule gone from the plan", drop_write_rule, "write pins of every macro from their channel registers"),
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
