#!/usr/bin/env python3
"""Side-by-side hold slack of the flow's timing and sign-off's at the fast corner."""

import argparse
import re
import statistics
import sys
from pathlib import Path

END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def flow_ends(path):
    """Worst hold slack (ps) by end from a report_checks -format end listing."""
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        match = END_LINE.match(line)
        if match:
            end, slack = match.group(1), float(match.group(4))
            slacks[end] = min(slack, slacks.get(end, slack))
        elif "(MET)" in line or "(VIOLATED)" in line:
            raise SystemExit(f"{path}:{number}: unparsed end line: {line}")
    if not slacks:
        raise SystemExit(f"{path}: no hold ends")
    return slacks


def signoff_ends(path):
    """Hold slack (ps) by end from sign-off's timing facts (ns)."""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "min":
            slack = float(fields[4]) * 1000
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise SystemExit(f"{path}: no hold slack lines")
    return slacks


def spread(values):
    return min(values), max(values), statistics.mean(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="folder of flow_ends.txt and signoff_spef_ends.txt")
    parser.add_argument("signoff", type=Path, help="sign-off's sta.tsv of mode func at FF")
    parser.add_argument("--count", type=int, default=200, help="worst sign-off ends to compare")
    args = parser.parse_args()

    signoff = signoff_ends(args.signoff)
    columns = {"flow": flow_ends(args.reports / "flow_ends.txt")}
    with_spef = args.reports / "signoff_spef_ends.txt"
    if with_spef.exists():
        columns["flow on sign-off SPEF"] = flow_ends(with_spef)

    worst = sorted(signoff, key=signoff.get)[: args.count]
    if len(worst) < args.count:
        raise SystemExit(f"{args.signoff}: only {len(worst)} hold ends")
    for name, slacks in columns.items():
        missing = [end for end in worst if end not in slacks]
        if missing:
            raise SystemExit(f"{name}: {len(missing)} of the {args.count} ends are missing from the report (none under 40 ps), first {missing[0]}")

    table = args.reports / "hold_correlation.tsv"
    with table.open("w") as out:
        header = ["end", "signoff_ps"]
        for name in columns:
            header += [name.replace(" ", "_") + "_ps", name.replace(" ", "_") + "_minus_signoff_ps"]
        out.write("\t".join(header) + "\n")
        for end in sorted(worst, key=lambda end: signoff[end] - columns["flow"][end]):
            row = [end, f"{signoff[end]:.2f}"]
            for slacks in columns.values():
                row += [f"{slacks[end]:.2f}", f"{slacks[end] - signoff[end]:+.2f}"]
            out.write("\t".join(row) + "\n")

    print(f"{args.count} worst sign-off hold ends, flow minus sign-off (ps; positive where the flow is optimistic)")
    for name, slacks in columns.items():
        low, high, mean = spread([slacks[end] - signoff[end] for end in worst])
        print(f"  {name}: min {low:+.2f}, max {high:+.2f}, mean {mean:+.2f}")
    for name, slacks in columns.items():
        shared = [end for end in slacks if end in signoff]
        low, high, mean = spread([slacks[end] - signoff[end] for end in shared])
        print(f"  {name}, all {len(shared)} ends under 40 ps: min {low:+.2f}, max {high:+.2f}, mean {mean:+.2f}")
    print(f"table: {table}")


if __name__ == "__main__":
    sys.exit(main())
