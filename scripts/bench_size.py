#!/usr/bin/env python3
"""Every testbench run of the design file at another number of subcarriers, with the throughput figures."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIZES = range(4, 9)
SIZE_DEFINE = "SCD_SUBCARRIERS"


# Least figures of the Carberry-SCD interface specification, Throughput. At 4
# subcarriers the map holds at most 16 slots a row, so the input limit is 512.
def figure_limits(size):
    return {"in_bits_per_cycle": 512.0 if size == 4 else 640.0,
            "out_peak_bits_per_cycle": 128.0}


# Runs made beyond the design file's, which holds the bench to twelve. The densest map
# that the mapping rule allows gives the input figure where the workload's map, which
# sends pilots, cannot take every slot (at 4 and 5 subcarriers).
EXTRA_RUNS = ["+test=densest"]

# Figures that several runs measure, of which the best counts
BEST_OF = {"in_bits_per_cycle"}

# A figure below the specification passes only while signoff/pending lists it
# under this key with its size and its least measured value, for example
# "bench_size  in_bits_per_cycle 496 at SUBCARRIERS = 4 ...". Every run and
# every other figure stays a hard check.
PENDING_KEY = "bench_size"
PENDING_ROW = re.compile(rf"{PENDING_KEY}\s+(\w+) (\d+(?:\.\d+)?) at SUBCARRIERS = (\d+)\b")


def fail(size, message):
    print(f"FAIL bench at {size} subcarriers: {message}")
    return 1


# "+test=random +seed=1" is the run random_seed_1
def run_name(plusargs):
    parts = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        parts.append(value if key == "test" else f"{key}_{value}")
    return re.sub(r"\W+", "_", "_".join(parts))


def write_file_lists(design, size, platform, work, plusarg_sets):
    bench = design["bench"]
    defines = [define for define in design.get("defines") or [] if define.split("=")[0] != SIZE_DEFINE]
    defines.append(f"{SIZE_DEFINE}={size}")
    folders = list(dict.fromkeys((design.get("inc") or []) + (bench.get("inc") or [])))

    # Kit clock gate and SRAM models, then the RTL and the bench
    files = [Path(platform) / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             ROOT / "sim" / "fakeram_256x64.v"]
    files += [ROOT / name for name in design["files"] + bench["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise FileNotFoundError(", ".join(missing))

    lines = [f"+incdir+{(ROOT / folder).resolve()}" for folder in folders]
    lines += [f"+define+{define}" for define in defines]
    if bench.get("timescale"):
        lines.append(f"+timescale+{bench['timescale']}")
    lines += [str(path.resolve()) for path in files]
    sources = work / "sources.f"
    sources.write_text("".join(f"{line}\n" for line in lines))

    # One list a run: its plusargs, then the clk period last
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    runs = {}
    for plusargs in plusarg_sets or bench["plusargs"] + EXTRA_RUNS:
        name = run_name(plusargs)
        file_list = work / f"{name}.f"
        file_list.write_text("".join(f"{line}\n" for line in [f"-f {sources.resolve()}"] + plusargs.split() + [period]))
        runs[name] = file_list
    return runs


# Figure and least value that the pending row lists at this size
def listed_miss(path, size):
    rows = []
    if path.exists():
        rows = [line for line in path.read_text().splitlines() if line.split()[:1] == [PENDING_KEY]]
    if not rows:
        return None
    if len(rows) > 1:
        raise ValueError(f"{len(rows)} rows {PENDING_KEY} in {path}, expected one")
    match = PENDING_ROW.match(rows[0])
    if not match:
        raise ValueError(f"row '{rows[0][:50]}' in {path} does not read "
                         f"'{PENDING_KEY}  FIGURE VALUE at SUBCARRIERS = SIZE'")
    figure, value, listed_size = match.groups()
    if figure not in figure_limits(size):
        raise ValueError(f"row {PENDING_KEY} in {path} lists {figure}, which the bench does not measure")
    if int(listed_size) != size:
        return None
    return figure, float(value)


def check_log(text, status):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    last = lines[-1] if lines else "no output"
    errors = [line for line in lines if "BENCH FAIL" in line or "ERROR" in line]
    if errors:
        return False, errors[0]
    if last != "BENCH PASS":
        return False, f"last line '{last}'"
    if status != 0:
        return False, f"simulator exit {status}"
    return True, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", type=int, required=True, help="subcarriers, 4 to 8")
    parser.add_argument("--design", default="design.json", help="design file whose bench runs are taken")
    parser.add_argument("--work", default="build/checks/bench_size", help="folder for file lists and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for one run")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help="make this run instead of the design file's runs, and repeat for more")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="open items, of which the row bench_size may list one figure")
    arguments = parser.parse_args()
    size = arguments.size

    if size not in SIZES:
        return fail(size, f"size outside {SIZES.start} to {SIZES.stop - 1}")
    command = os.environ.get("SIMULATE", "")
    platform = os.environ.get("PLATFORM_DIR", "")
    if not command or not platform:
        return fail(size, "SIMULATE or PLATFORM_DIR is not set")

    try:
        listed = listed_miss(Path(arguments.pending), size)
    except (OSError, ValueError) as error:
        return fail(size, str(error))

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / arguments.design).read_text())
        runs = write_file_lists(design, size, platform, work, arguments.run)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        return fail(size, f"no file lists from {arguments.design}: {error}")

    # Runs
    failures = []
    opened = []
    figures = {}
    started = time.monotonic()
    for name, file_list in runs.items():
        log = work / f"{name}.log"
        run_started = time.monotonic()
        run = command.format(files=shlex.quote(str(file_list)), top=design["bench"]["top"])
        with open(log, "w") as output:
            process = subprocess.Popen(run, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
        text = log.read_text(errors="replace")
        passed, reason = check_log(text, status)
        if status is None:
            passed, reason = False, f"no end after {arguments.timeout} s"
        if not passed:
            failures.append(f"run {name}")
        print(f"{'PASS' if passed else 'FAIL'} run {name}: {reason}, {time.monotonic() - run_started:.0f} s")

        for match in re.finditer(r"^FIGURE (\w+) (\S+)\s*$", text, re.M):
            figures.setdefault(match.group(1), []).append((name, match.group(2)))

    # Figures against the specification
    for figure, limit in figure_limits(size).items():
        found = figures.get(figure, [])
        if not found or (len(found) > 1 and figure not in BEST_OF):
            failures.append(f"{figure} {'missing' if not found else 'repeated'}")
            print(f"FAIL figure {figure}: {len(found)} values in the logs, expected one")
            continue
        values = []
        for name, text in found:
            try:
                values.append((float(text), name))
            except ValueError:
                failures.append(f"{figure} unparsed")
                print(f"FAIL figure {figure}: '{text}' in run {name} is not a number")
        if len(values) < len(found):
            continue
        value, name = max(values)
        others = "".join(f", {other} {number:.1f}" for number, other in values if other != name)
        where = f"(run {name}{others})"
        if listed and listed[0] == figure:
            floor = listed[1]
            if value >= limit:
                failures.append(f"{figure} met but listed")
                print(f"FAIL figure {figure} {value:.1f}, at least {limit:.0f} {where}, "
                      f"yet signoff/pending lists it as {PENDING_KEY}, a row to remove")
            elif value >= floor:
                opened.append(f"{figure} {value:.1f} below {limit:.0f}")
                print(f"OPEN figure {figure} {value:.1f}, below {limit:.0f} and at least the {floor:g} "
                      f"that signoff/pending lists as {PENDING_KEY} {where}")
            else:
                failures.append(f"{figure} {value:.1f} below the listed {floor:g}")
                print(f"FAIL figure {figure} {value:.1f}, below {limit:.0f} and below the {floor:g} "
                      f"that signoff/pending lists as {PENDING_KEY} {where}")
            continue
        passed = value >= limit
        if not passed:
            failures.append(f"{figure} {value:.1f} below {limit:.0f}")
        print(f"{'PASS' if passed else 'FAIL'} figure {figure} {value:.1f}, "
              f"{'at least' if passed else 'below'} {limit:.0f} {where}")

    elapsed = time.monotonic() - started
    if failures:
        return fail(size, f"{', '.join(failures)} ({elapsed:.0f} s, logs in {work})")
    if opened:
        print(f"OPEN bench at {size} subcarriers: {len(runs)} runs passed, {', '.join(opened)}, "
              f"listed in signoff/pending as {PENDING_KEY} ({elapsed:.0f} s)")
        return 0
    print(f"PASS bench at {size} subcarriers: {len(runs)} runs and {len(figure_limits(size))} figures, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
