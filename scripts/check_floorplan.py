#!/usr/bin/env python3
"""Holds a placed scd_top to the floorplan, pin, scan and layer targets of the plan."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CLK_CHAINS = 15
ASPECT = (1.8, 2.4)
START_UTILIZATION = (61.0, 63.0)
SLVT_LIMIT = 28.0
HALO = 2.0
CHANNEL = (8.0, 10.0)
# The group pitch is rounded up to whole sites.
GROUP_GAP = (1.5, 1.6)
SITE = 0.054
ROW_HEIGHT = 0.27
CLOCK_PIN_OFFSET = 10.0
EDGE = 1.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = 9
TOLERANCE = 1e-3


class ParseError(Exception):
    pass


def rtl_subcarriers():
    # The configuration's define, else the default of the size header
    root = Path(__file__).resolve().parent.parent
    design = json.loads((root / os.environ.get("DESIGN_FILE", "design.json")).read_text())
    for define in design.get("defines") or []:
        name, _, value = define.partition("=")
        if name == "SCD_SUBCARRIERS":
            return int(value)
    header = root / "rtl" / "scd_size.svh"
    match = re.search(r"`define\s+SCD_SUBCARRIERS\s+(\d+)", header.read_text())
    if match is None:
        raise ParseError(f"no SCD_SUBCARRIERS default in {header}")
    return int(match.group(1))


SUBCARRIERS = rtl_subcarriers()


# Results

failures = 0


def check(name, passed, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")


def note(name, figure):
    print(f"INFO {name}: {figure}")


# LEF views

def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master["name"]:
                    master = None
                elif pin is not None and words[1] in master["pins"]:
                    pin = None
    return masters


# DEF reader: rows, tracks, components, pins and nets

def read_def(path):
    design = {"rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {}, "die": None}
    sections = {"COMPONENTS", "PINS", "NETS"}
    section = None
    statement = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise ParseError(f"{path}:{number}: die area")
                design["die"] = values
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "TRACKS":
                design["tracks"][(words[-2], words[1])] = (int(words[2]), int(words[6]))
            elif words[0] in sections and len(words) == 3:
                section = words[0]
            elif words[0] in {"SPECIALNETS", "VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES"}:
                section = "skip " + words[0]
            continue
        if words[0] == "END" and len(words) == 2 and section.endswith(words[1]):
            section = None
            continue
        if section.startswith("skip"):
            continue
        statement.extend(words)
        if statement[-1] == ";":
            if statement[0] != "-":
                raise ParseError(f"{path}:{number}: unexpected '{' '.join(statement[:4])}'")
            {"COMPONENTS": component, "PINS": pin, "NETS": net}[section](design, statement, path, number)
            statement = []
    if design["die"] is None or not design["rows"]:
        raise ParseError(f"{path}: no die area or rows")
    return design


def placement(words, path, number):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise ParseError(f"{path}:{number}: placement")
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def component(design, words, path, number):
    design["components"][words[1]] = {"master": words[2], "place": placement(words, path, number)}


def pin(design, words, path, number):
    layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if not layers:
        raise ParseError(f"{path}:{number}: pin {words[1]} has no layer")
    design["pins"][words[1]] = {"layers": layers, "use": use, "place": placement(words, path, number)}


def net(design, words, path, number):
    end = words.index("+") if "+" in words else len(words) - 1
    connections = []
    at = 2
    while at < end:
        if words[at] != "(" or words[at + 3] != ")":
            raise ParseError(f"{path}:{number}: connection of net {words[1]}")
        connections.append((words[at + 1], words[at + 2]))
        at += 4
    layers = {words[at + 1] for at in range(end, len(words) - 1) if words[at] in ("ROUTED", "NEW", "FIXED", "COVER")}
    design["nets"][words[1]] = {"connections": connections, "layers": layers}


# Geometry

def core_box(design):
    dbu = design["dbu"]
    rows = design["rows"]
    return (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu, max(row[1] for row in rows) / dbu + ROW_HEIGHT)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def is_physical(master):
    return any(kind in master["class"] for kind in ("WELLTAP", "ENDCAP", "SPACER", "ANTENNA"))


def utilization(design, masters):
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for inst in design["components"].values():
        master = masters[inst["master"]]
        if not is_physical(master):
            area += master["size"][0] * master["size"][1]
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


# Outline and utilization

def check_outline(floorplan, placed, masters):
    x0, y0, x1, y1 = core_box(placed)
    ratio = (x1 - x0) / (y1 - y0)
    check("core aspect", ASPECT[0] <= ratio <= ASPECT[1],
          f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.2f}:1 (allowed {ASPECT[0]} to {ASPECT[1]})")
    check("same die in floorplan and placement", floorplan["die"] == placed["die"],
          f"{floorplan['die']} and {placed['die']}")

    start = utilization(floorplan, masters)
    check("starting utilization", START_UTILIZATION[0] <= start <= START_UTILIZATION[1],
          f"{start:.1f}% (allowed {START_UTILIZATION[0]:.0f} to {START_UTILIZATION[1]:.0f}%)")
    note("placed utilization", f"{utilization(placed, masters):.1f}%")

    cells = [inst["master"] for inst in placed["components"].values()
             if not is_physical(masters[inst["master"]]) and "BLOCK" not in masters[inst["master"]]["class"]]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    check("SLVT share", share <= SLVT_LIMIT, f"{slvt} of {len(cells)} cells, {share:.1f}% (limit {SLVT_LIMIT:.0f}%)")


# Macro field

def macro_box(inst, master, dbu):
    x, y, orient = inst["place"]
    width, height = master["size"]
    if orient not in ("N", "S", "FN", "FS"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def pin_points(inst, master, dbu):
    x, y, orient = inst["place"]
    width, height = master["size"]
    points = []
    for name, pin in master["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, left, bottom, right, top in pin["rects"]:
            px, py = (left + right) / 2, (bottom + top) / 2
            px, py = {"N": (px, py), "S": (width - px, height - py),
                      "FN": (width - px, py), "FS": (px, height - py)}.get(orient, (None, None))
            if px is None:
                return None
            points.append((name, layer, x / dbu + px, y / dbu + py))
    return points


def check_macros(design, masters):
    dbu = design["dbu"]
    core = core_box(design)
    macros = {}
    for name, inst in design["components"].items():
        master = masters[inst["master"]]
        if "BLOCK" not in master["class"]:
            continue
        numbers = [int(value) for value in re.findall(r"\d+", name)]
        if len(numbers) < 2 or inst["place"] is None:
            check("macro naming and placement", False, f"{name} has no subcarrier and bank, or no place")
            return None
        macros[(numbers[0], numbers[1])] = (name, inst, master)
    expected = {(subcarrier, bank) for subcarrier in range(SUBCARRIERS) for bank in range(4)}
    check("macro count", set(macros) == expected, f"{len(macros)} macros (expected {4 * SUBCARRIERS})")
    if set(macros) != expected:
        return None

    boxes = {key: macro_box(inst, master, dbu) for key, (name, inst, master) in macros.items()}
    outside = [macros[key][0] for key, box in boxes.items()
               if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE
               or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE]
    check("macros inside the core", not outside, f"{len(outside)} outside {outside[:2]}")

    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] - TOLERANCE and boxes[b][0] < boxes[a][2] - TOLERANCE
                and boxes[a][1] < boxes[b][3] - TOLERANCE and boxes[b][1] < boxes[a][3] - TOLERANCE]
    check("macros not overlapping", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    # Site grid in x, M4 tracks under every signal pin
    core_x0 = round(core[0] * dbu)
    site = round(SITE * dbu)
    off_site = [macros[key][0] for key, (name, inst, master) in macros.items()
                if (inst["place"][0] - core_x0) % site]
    check("macros on the site grid", not off_site, f"{len(off_site)} off the {SITE} um grid {off_site[:2]}")
    start, step = design["tracks"].get(("M4", "Y"), (None, None))
    off_track = []
    facing = {}
    for key, (name, inst, master) in macros.items():
        points = pin_points(inst, master, dbu)
        if points is None:
            off_track.append(name)
            continue
        for pin_name, layer, px, py in points:
            if layer == "M4" and (step is None or (round(py * dbu) - start) % step):
                off_track.append(f"{name}/{pin_name}")
        xs = {round(px, 3) for pin_name, layer, px, py in points}
        box = boxes[key]
        facing[key] = ("east" if all(abs(x - box[2]) < 0.1 for x in xs)
                       else "west" if all(abs(x - box[0]) < 0.1 for x in xs) else "mixed")
    check("macro pins on M4 tracks", not off_track, f"{len(off_track)} off track {off_track[:2]}")

    # Groups of 2 x 2, west column mirrored towards the channel
    bad_groups = []
    bad_facing = []
    widths = []
    groups = []
    for subcarrier in range(SUBCARRIERS):
        members = sorted(boxes[(subcarrier, bank)] for bank in range(4))
        west, east = members[:2], members[2:]
        if not (west[0][0] == west[1][0] and east[0][0] == east[1][0]
                and abs(west[0][1] - west[1][1]) >= west[0][3] - west[0][1] - TOLERANCE):
            bad_groups.append(subcarrier)
            continue
        widths.append(east[0][0] - west[0][2])
        groups.append((west[0][0], east[0][2]))
        for bank in range(4):
            box = boxes[(subcarrier, bank)]
            wanted = "east" if box[0] == west[0][0] else "west"
            if facing[(subcarrier, bank)] != wanted:
                name, inst, master = macros[(subcarrier, bank)]
                bad_facing.append(f"{name} {inst['place'][2]} faces {facing[(subcarrier, bank)]}")
    check("groups of 2 x 2 macros", not bad_groups, f"{SUBCARRIERS - len(bad_groups)} of {SUBCARRIERS} groups"
          + (f", not in two columns: {bad_groups}" if bad_groups else ""))
    check("macro pins face the inner channel", not bad_facing,
          f"{4 * SUBCARRIERS - len(bad_facing)} of {4 * SUBCARRIERS}" + (f", {bad_facing[:2]}" if bad_facing else ""))
    if widths:
        check("inner channel width", all(CHANNEL[0] - TOLERANCE <= width <= CHANNEL[1] + TOLERANCE for width in widths),
              f"{min(widths):.3f} to {max(widths):.3f} um (allowed {CHANNEL[0]} to {CHANNEL[1]})")
    if len(groups) == SUBCARRIERS:
        gaps = [groups[s + 1][0] - groups[s][1] for s in range(SUBCARRIERS - 1)]
        check("groups west to east in subcarrier order, gaps",
              all(GROUP_GAP[0] - TOLERANCE <= gap <= GROUP_GAP[1] for gap in gaps),
              f"gaps {min(gaps):.3f} to {max(gaps):.3f} um (allowed {GROUP_GAP[0]} to {GROUP_GAP[1]})")

    # Halo: no row and no standard cell within HALO of a macro
    keepouts = [(box[0] - HALO + TOLERANCE, box[1] - HALO + TOLERANCE,
                 box[2] + HALO - TOLERANCE, box[3] + HALO - TOLERANCE) for box in boxes.values()]
    field = (min(box[1] for box in keepouts), max(box[3] for box in keepouts))
    intruders = []
    for name, inst in design["components"].items():
        master = masters[inst["master"]]
        if "BLOCK" in master["class"] or inst["place"] is None:
            continue
        x, y = inst["place"][0] / dbu, inst["place"][1] / dbu
        width, height = master["size"]
        if y + height <= field[0] or y >= field[1]:
            continue
        for box in keepouts:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                intruders.append(name)
                break
    rows_inside = 0
    for row_x0, row_y, row_x1 in design["rows"]:
        y = row_y / dbu
        for box in keepouts:
            if row_x0 / dbu < box[2] and row_x1 / dbu > box[0] and y < box[3] and y + ROW_HEIGHT > box[1]:
                rows_inside += 1
                break
    check("macro halos", not intruders and not rows_inside,
          f"{len(intruders)} cells and {rows_inside} rows within {HALO} um of a macro {intruders[:2]}")

    return {"boxes": boxes, "field": (field[0] - TOLERANCE, field[1] + TOLERANCE), "groups": groups}


# Pins

def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def check_pins(design, field):
    dbu = design["dbu"]
    die_x1, die_y1 = design["die"][2] / dbu, design["die"][3] / dbu
    where = {}
    unplaced = []
    for name, port in design["pins"].items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        if port["place"] is None:
            unplaced.append(name)
            continue
        x, y = port["place"][0] / dbu, port["place"][1] / dbu
        edge = ("west" if x <= EDGE else "east" if x >= die_x1 - EDGE
                else "south" if y <= EDGE else "north" if y >= die_y1 - EDGE else "inside")
        where[name] = (edge, x, y)
    check("every signal port placed on an edge",
          not unplaced and all(value[0] != "inside" for value in where.values()),
          f"{len(where)} placed, {len(unplaced)} unplaced, "
          f"{sum(1 for value in where.values() if value[0] == 'inside')} inside")

    def on(names, edge):
        missing = [name for name in names if name not in where or where[name][0] != edge]
        return missing

    def monotonic(values):
        steps = [b - a for a, b in zip(values, values[1:])]
        return all(step > 0 for step in steps) or all(step < 0 for step in steps)

    # North: tokens west to east, clock near the centre
    tokens = bus("fr_data", 0, 639)
    missing = on(tokens, "north")
    check("fr_data on the north edge, west to east",
          not missing and all(where[a][1] < where[b][1] for a, b in zip(tokens, tokens[1:])),
          f"{len(tokens) - len(missing)} of {len(tokens)} on the north edge"
          + (f", first missing {missing[0]}" if missing else ""))
    missing = on(["fr_valid", "fr_cal_start", "frame_strobe", "rst_n"], "north")
    check("framer controls on the north edge", not missing, f"missing {missing}" if missing else "all four")
    if "clk" in where:
        offset = where["clk"][1] - die_x1 / 2
        check("clk near the north centre", where["clk"][0] == "north" and abs(offset) <= CLOCK_PIN_OFFSET,
              f"{where['clk'][0]} edge, {offset:+.2f} um from the centre (allowed {CLOCK_PIN_OFFSET} um)")
    else:
        check("clk near the north centre", False, "no clk pin")

    # South: one block of pins per subcarrier, under its own group
    spans = []
    problems = []
    for subcarrier in range(SUBCARRIERS):
        names = [f"sc_req[{subcarrier}]", f"sc_valid[{subcarrier}]", f"sc_sof[{subcarrier}]"]
        names += bus("sc_fill", 4 * subcarrier, 4 * subcarrier + 3)
        names += bus("sc_data", 128 * subcarrier, 128 * subcarrier + 127)
        missing = on(names, "south")
        if missing:
            problems.append(f"{missing[0]} not on the south edge")
            continue
        xs = [where[name][1] for name in names]
        spans.append((min(xs), max(xs)))
        if field and len(field["groups"]) == SUBCARRIERS:
            west, east = field["groups"][subcarrier]
            if min(xs) < west - TOLERANCE or max(xs) > east + TOLERANCE:
                problems.append(f"subcarrier {subcarrier} pins {min(xs):.1f} to {max(xs):.1f} um "
                                f"outside its group {west:.1f} to {east:.1f} um")
    if len(spans) == SUBCARRIERS:
        for subcarrier in range(SUBCARRIERS - 1):
            if spans[subcarrier][1] >= spans[subcarrier + 1][0]:
                problems.append(f"subcarriers {subcarrier} and {subcarrier + 1} interleave or are out of order")
    check(f"subcarrier ports together on the south edge, 0 to {SUBCARRIERS - 1} west to east", not problems,
          problems[0] if problems else f"{len(spans)} blocks in order, each under its group")

    # East and west: the pass-through in the field's height, same bit order
    inbound = bus("rx_in_data", 0, 511) + bus("rx_in_side", 0, 15)
    outbound = bus("rx_out_data", 0, 511) + bus("rx_out_side", 0, 15)
    problems = []
    for names, edge in ((inbound, "east"), (outbound, "west")):
        missing = on(names, edge)
        if missing:
            problems.append(f"{missing[0]} not on the {edge} edge")
    if not problems:
        ys_in = [where[name][2] for name in inbound]
        ys_out = [where[name][2] for name in outbound]
        if field:
            low, high = field["field"]
            outside = [name for name in inbound + outbound if not low <= where[name][2] <= high]
            if outside:
                problems.append(f"{len(outside)} pins outside the macro field's height, first {outside[0]}")
        if not (monotonic(ys_in) and monotonic(ys_out) and (ys_in[1] - ys_in[0]) * (ys_out[1] - ys_out[0]) > 0):
            problems.append("rx_in and rx_out bit orders differ")
        offset = max(abs(a - b) for a, b in zip(ys_in, ys_out))
    check("rx_in east and rx_out west, in the field's height, same bit order", not problems,
          problems[0] if problems else f"largest offset between matching bits {offset:.3f} um")

    # West, north end: register port and scan
    names = [name for name in design["pins"] if re.match(r"(cfg_|scan_)", name)]
    missing = on(names, "west")
    problems = [f"{missing[0]} not on the west edge"] if missing else []
    if not problems and field:
        lowest = min(where[name][2] for name in names)
        if lowest <= field["field"][1] or lowest <= max(where[name][2] for name in outbound if name in where):
            problems.append(f"lowest register or scan pin at {lowest:.2f} um, not above the macro field")
    check("cfg_* and scan_* at the north end of the west edge", not problems,
          problems[0] if problems else f"{len(names)} pins above the field")


# Layers

def check_layers(design, flow):
    high_pins = [name for name, port in design["pins"].items()
                 if port["use"] not in ("POWER", "GROUND")
                 and max(layer_number(layer) for layer in port["layers"]) > TOP_SIGNAL_LAYER]
    high_wires = [name for name, item in design["nets"].items()
                  if item["layers"] and max(layer_number(layer) for layer in item["layers"]) > TOP_SIGNAL_LAYER]
    routed = sum(1 for item in design["nets"].values() if item["layers"])
    check("signal pins and wires at or below M7", not high_pins and not high_wires,
          f"{len(high_pins)} pins and {len(high_wires)} nets above M{TOP_SIGNAL_LAYER} ({routed} nets routed)")

    supplies = [port for port in design["pins"].values() if port["use"] in ("POWER", "GROUND")]
    off = [layer for port in supplies for layer in port["layers"] if layer_number(layer) != SUPPLY_LAYER]
    check("supply pins on M9", supplies and not off,
          f"{len(supplies)} supply pins, {sum(len(port['layers']) for port in supplies)} shapes, {len(off)} off M9")

    # The flow's layer settings: set_routing_layers with its values resolved
    text = "\n".join(path.read_text() for path in sorted(Path(flow).glob("*.tcl")))
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))
    tops = {}
    for line in re.findall(r"^\s*set_routing_layers\b(.*)$", text, re.M):
        for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line):
            value = values.get(value[1:], value) if value.startswith("$") else value
            tops.setdefault(option, set()).add(value.split("-")[-1])
    signal = tops.get("signal", set())
    clock = tops.get("clock", set())
    check("flow names M7 as the top signal layer",
          signal == {f"M{TOP_SIGNAL_LAYER}"} and all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in clock),
          f"signal top {sorted(signal) or 'not found'}, clock top {sorted(clock) or 'not found'}")


# Scan chains

class Netlist:
    """Connectivity of a DEF, with pin directions from the LEF views."""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.nets = design["nets"]
        self.masters = masters
        self.pin_net = {}
        for net_name, item in self.nets.items():
            for owner, pin_name in item["connections"]:
                self.pin_net[(owner, pin_name)] = net_name
        self.clock_cache = {}

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin_name):
        return self.masters[self.master(inst)]["pins"][pin_name]["direction"]

    def output(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        names = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        return self.pin_net.get((inst, names[0])) if len(names) == 1 else None

    # Follows a net through repeaters to every SI or scan output it reaches.
    def successors(self, net_name):
        found = []
        frontier = [(net_name, 0)]
        while frontier:
            current, inversions = frontier.pop()
            for owner, pin_name in self.nets[current]["connections"]:
                if owner == "PIN":
                    if pin_name.startswith("scan_out"):
                        found.append((pin_name, inversions))
                elif pin_name == "SI":
                    found.append((owner, inversions))
                elif re.match(r"(BUF|HB|INV|CKINV)", self.master(owner)) and self.direction(owner, pin_name) == "INPUT":
                    following = self.output(owner)
                    if following:
                        inverting = self.master(owner).startswith(("INV", "CKINV"))
                        frontier.append((following, inversions + inverting))
        return found

    # Follows a clock net back through repeaters and clock gates to its port.
    def clock_port(self, net_name, depth=0):
        if net_name in self.clock_cache:
            return self.clock_cache[net_name]
        port = None
        for owner, pin_name in self.nets[net_name]["connections"]:
            if owner == "PIN":
                port = pin_name
            elif self.direction(owner, pin_name) == "OUTPUT" and depth < 64:
                source = self.pin_net.get((owner, "CLK")) or self.pin_net.get((owner, "A"))
                port = self.clock_port(source, depth + 1) if source else None
        self.clock_cache[net_name] = port
        return port


def trace_chains(netlist):
    """Walks every chain from scan_in[k]; each flop inverts through QN."""
    chains = []
    owner_of = {}
    problems = []
    for chain in range(CLK_CHAINS + 1):
        net_name = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        inversions = 0
        end = None
        while net_name and end is None:
            found = netlist.successors(net_name)
            if len(found) != 1:
                after = members[-1] if members else f"scan_in[{chain}]"
                problems.append(f"chain {chain} has {len(found)} successors after {after}")
                break
            target, added = found[0]
            inversions += added
            if target.startswith("scan_out"):
                end = target
                break
            if target in owner_of:
                problems.append(f"chain {chain} reaches {target}, already on chain {owner_of[target]}")
                break
            owner_of[target] = chain
            members.append(target)
            inversions += 1
            net_name = netlist.pin_net.get((target, "QN"))
        if end is None and not problems:
            problems.append(f"chain {chain} does not reach a scan output")
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        chains.append({"members": members, "inversions": inversions, "end": end})
    return chains, owner_of, problems


def read_chain_report(report):
    listed = {}
    for line in open(report):
        match = re.match(r"chain (\d+) (\S+) (\d+)$", line.strip())
        if match:
            listed[int(match.group(1))] = (match.group(2), int(match.group(3)))
        elif line.strip() and not line.startswith(("#", " ")):
            raise ParseError(f"{report}: unexpected '{line.strip()}'")
    return listed


def check_chains(design, masters, report):
    netlist = Netlist(design, masters)
    flops = {name for name, inst in netlist.components.items()
             if re.match(r"(SDF|DFF|DHL|DLL)", inst["master"]) and not is_spare(name)}
    plain = sorted(name for name in flops if not netlist.master(name).startswith("SDF"))
    check("every register a scan flop", not plain, f"{len(flops)} registers, {len(plain)} without scan {plain[:2]}")

    chains, owner_of, problems = trace_chains(netlist)
    lengths = [len(chain["members"]) for chain in chains]
    check("16 chains from scan_in[k] to scan_out[k]", not problems,
          problems[0] if problems else "lengths " + " ".join(str(length) for length in lengths))
    missing = sorted(flops - set(owner_of))
    check("every flop on exactly one chain", not missing and not problems,
          f"{len(owner_of)} of {len(flops)} flops on a chain" + (f", first left out {missing[0]}" if missing else ""))

    mixed = []
    ends = []
    for number, chain in enumerate(chains):
        members = chain["members"]
        if not members:
            continue
        clocks = {netlist.clock_port(netlist.pin_net[(name, "CLK")]) for name in members if (name, "CLK") in netlist.pin_net}
        wanted = "clk" if number < CLK_CHAINS else "cfg_clk"
        if clocks != {wanted}:
            mixed.append(f"chain {number} on {sorted(map(str, clocks))}, {wanted} expected")
        for name in (members[0], members[-1]):
            if re.search(r"sync\.first_stage", name.replace("\\", "")):
                ends.append(f"chain {number} at {name}")
    check("each chain on one clock, 0 to 14 on clk and 15 on cfg_clk", not mixed, mixed[0] if mixed else "all 16")
    check("no chain starts or ends on a synchronizer's first stage", not ends, ends[0] if ends else "none")

    listed = read_chain_report(report)
    differ = [f"chain {number}: {listed.get(number)} listed, {length} traced"
              for number, length in enumerate(lengths) if listed.get(number, (None, None))[1] != length]
    check("chain report agrees with the layout", not differ, differ[0] if differ else f"{len(listed)} chains")
    inverted = [str(number) for number, chain in enumerate(chains) if chain["inversions"] % 2]
    note("chains whose scan_out is the inverse of scan_in", " ".join(inverted) or "none")
    return netlist, owner_of


# Spare cells

SPARE_UNIT = {"NAND2x1": 6, "NOR2x1": 6, "INVx1": 6, "BUFx2": 4, "BUFx4": 4, "AOI22x1": 4,
              "OAI22x1": 4, "XOR2x1": 4, "AO22x1": 4, "SDFHx1": 4, "TIELOx1": 2}
SPARE_COLUMNS = 3
SPARE_REGISTER_UNITS = 2
FENCE_WIDTH = 12.0


def is_spare(name):
    return name.replace("\\", "").startswith("spare_")


def spare_clusters():
    clusters = {f"{band}{subcarrier}": 1 for band in ("north", "south") for subcarrier in range(SUBCARRIERS)}
    clusters.update({f"{side}{index}": 1 for side in ("east", "west") for index in range(SPARE_COLUMNS)})
    clusters["regs"] = SPARE_REGISTER_UNITS
    return clusters


def check_spares(design, masters, field, netlist, owner_of):
    dbu = design["dbu"]
    core = core_box(design)
    spares = {}
    for name, inst in design["components"].items():
        if is_spare(name):
            cluster = name.replace("\\", "").split("_")[1]
            spares.setdefault(cluster, []).append(name)
    expected = spare_clusters()
    check("spare clusters", set(spares) == set(expected),
          f"{len(spares)} clusters, {sum(map(len, spares.values()))} cells "
          f"(expected {len(expected)} clusters, {sum(expected.values()) * sum(SPARE_UNIT.values())} cells)")

    # Mix of each cluster, all LVT
    wrong_mix = []
    for cluster, units in expected.items():
        counts = {}
        for name in spares.get(cluster, []):
            kind, _, flavour = design["components"][name]["master"].rpartition("_")
            kind = kind.replace("_ASAP7_75t", "")
            key = kind if flavour == "L" else f"{kind}_{flavour}"
            counts[key] = counts.get(key, 0) + 1
        if counts != {kind: units * count for kind, count in SPARE_UNIT.items()}:
            wrong_mix.append(f"{cluster} {counts}")
    check("spare mix, LVT", not wrong_mix, wrong_mix[0] if wrong_mix else f"{sum(SPARE_UNIT.values())} cells a unit")

    # Each cluster inside its region
    misplaced = []
    band_y0, band_y1 = field["field"] if field else (None, None)
    for cluster, names in spares.items():
        places = [design["components"][name]["place"] for name in names]
        if None in places or field is None:
            misplaced.append(f"{cluster} unplaced")
            continue
        x = sum(place[0] for place in places) / len(places) / dbu
        y = sum(place[1] for place in places) / len(places) / dbu
        region = re.fullmatch(r"(north|south|east|west|regs)(\d*)", cluster)
        kind, number = region.groups() if region else ("", "")
        inside = False
        if kind in ("north", "south") and int(number) < len(field["groups"]):
            west, east = field["groups"][int(number)]
            inside = west <= x <= east and (y >= band_y1 if kind == "north" else y <= band_y0)
        elif kind == "east":
            inside = x >= core[2] - FENCE_WIDTH and band_y0 <= y <= band_y1
        elif kind == "west":
            inside = x <= core[0] + FENCE_WIDTH and band_y0 <= y <= band_y1
        elif kind == "regs":
            inside = y <= band_y0
        if not inside:
            misplaced.append(f"{cluster} at {x:.1f} {y:.1f} um")
    check("spare clusters in their regions", not misplaced,
          misplaced[0] if misplaced else "north and south bands, pass-through columns, register port")

    # Inputs on the cluster's own ties, outputs open
    untied = []
    driven = []
    for cluster, names in spares.items():
        ties = {netlist.pin_net.get((name, "L")) for name in names if netlist.master(name).startswith("TIELO")}
        ties.discard(None)
        for name in names:
            master = netlist.master(name)
            for pin_name, pin in masters[master]["pins"].items():
                if pin["use"] != "SIGNAL":
                    continue
                net_name = netlist.pin_net.get((name, pin_name))
                if pin["direction"] == "OUTPUT":
                    if master.startswith("TIELO"):
                        strangers = [owner for owner, _ in netlist.nets.get(net_name, {"connections": []})["connections"]
                                     if owner not in names]
                        if net_name is None or strangers:
                            untied.append(f"{name}: tie net reaches {strangers[:1] or 'nothing'}")
                    elif net_name is not None and len(netlist.nets[net_name]["connections"]) > 1:
                        driven.append(f"{name}/{pin_name}")
                elif pin_name == "CLK":
                    continue
                elif net_name not in ties:
                    untied.append(f"{name}/{pin_name} on {net_name}")
    check("spare inputs on their cluster's ties", not untied, untied[0] if untied else "every input")
    check("spare outputs open", not driven, driven[0] if driven else "every output")

    # Spare flops off the chains, on the clk tree
    flops = [name for names in spares.values() for name in names if netlist.master(name).startswith("SDF")]
    chained = [name for name in flops if name in owner_of]
    clocks = {netlist.clock_port(netlist.pin_net[(name, "CLK")]) if (name, "CLK") in netlist.pin_net else None
              for name in flops}
    check("spare flops on no chain", not chained, chained[0] if chained else f"{len(flops)} flops")
    check("spare flops clocked by clk", clocks == {"clk"}, f"clocks {sorted(map(str, clocks))}")


def lef_paths(platform):
    lefs = [Path(platform) / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    return lefs + [Path(platform) / "lef" / "fakeram_256x64.lef"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan DEF")
    parser.add_argument("placed", help="placed (or later) DEF")
    parser.add_argument("chains", help="scan chain report of the placement")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "")
    lefs = lef_paths(platform)
    inputs = lefs + [Path(arguments.floorplan), Path(arguments.placed), Path(arguments.chains), Path(arguments.flow)]
    missing = [str(path) for path in inputs if not platform or not path.exists()]
    if missing:
        check("inputs present", False, f"missing {', '.join(missing) or 'PLATFORM_DIR'}")
        return 1

    try:
        masters = read_lef(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        unknown = {inst["master"] for design in (floorplan, placed)
                   for inst in design["components"].values()} - set(masters)
        if unknown:
            raise ParseError(f"cells without a LEF view: {sorted(unknown)[:3]}")
        check_outline(floorplan, placed, masters)
        field = check_macros(placed, masters)
        check_pins(placed, field)
        check_layers(placed, arguments.flow)
        netlist, owner_of = check_chains(placed, masters, arguments.chains)
        check_spares(placed, masters, field, netlist, owner_of)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'} floorplan and scan targets: {failures} failing checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
