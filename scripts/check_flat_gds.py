#!/usr/bin/env python3
"""Places the GDS of the views in a chip top and holds it to the LEF abstract and the netlist."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Metal layers of the kit's GDS: drawing, pin and label datatypes
METALS = {f"M{index}": index * 10 for index in range(2, 10)}
DRAWING = 0
PIN = 251
LABEL = 2
DIE_AREA = (235, 0)

# Where the chip top places the block, in um
OFFSET = (120.0, 45.0)


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL gds: no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise SystemExit(f"FAIL gds: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        rects = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, db.DBox(*map(float, words[1:5]))))
        if not rects:
            raise SystemExit(f"FAIL gds: pin {pin.group(1)} has no shape in {path}")
        pins[pin.group(1)] = rects
    return name, (float(size.group(1)), float(size.group(2))), pins


def macro_count(netlist):
    counts = {}
    for match in re.finditer(r"^\s*(fakeram_\w+)\s", Path(netlist).read_text(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def shapes_touching(cell, layer, box):
    region = db.Region()
    texts = []
    shapes = cell.begin_shapes_rec_touching(layer, box)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            texts.append((shape.text_string, shape.dbbox().transformed(shapes.dtrans()).center()))
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            region.insert(shape.polygon.transformed(shapes.trans()))
        shapes.next()
    return region, texts


def check_pins(layout, cell, pins, shift, label):
    failures = []
    shift = db.DVector(*shift)
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    for name, rects in pins.items():
        for layer_name, rect in rects:
            if layer_name not in METALS:
                failures.append(f"{name}: layer {layer_name} is not a metal of the kit")
                continue
            box = rect.moved(shift)
            wanted = db.Region(to_dbu * box)
            for datatype in (DRAWING, PIN):
                layer = layout.find_layer(METALS[layer_name], datatype)
                if layer is None:
                    failures.append(f"{name}: no layer {METALS[layer_name]}/{datatype} in the GDS")
                    continue
                region, _ = shapes_touching(cell, layer, box)
                if not (wanted - region).is_empty():
                    failures.append(f"{name}: {layer_name} {datatype} does not cover the pin at {box} in the {label}")
            layer = layout.find_layer(METALS[layer_name], LABEL)
            texts = [] if layer is None else shapes_touching(cell, layer, box)[1]
            if not any(text == name and box.contains(point) for text, point in texts):
                failures.append(f"{name}: no label {name} on the pin at {box} in the {label}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--lef", help="abstract to compare with (default: the views')")
    parser.add_argument("--work", required=True, help="folder for the chip top's GDS")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    name, size, pins = read_lef(arguments.lef or views / "scd_top.lef")
    expected_macros = macro_count(views / "scd_top.v")
    failures = []

    # The block alone
    layout = db.Layout()
    layout.read(str(views / "scd_top.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise SystemExit(f"FAIL gds: top cells {tops}, the abstract names {name}")
    block = layout.cell(name)
    die_layer = layout.find_layer(*DIE_AREA)
    die = block.dbbox_per_layer(die_layer) if die_layer is not None else db.DBox()
    if die != db.DBox(0, 0, *size):
        failures.append(f"die area {die} differs from the abstract's size {size[0]} x {size[1]}")
    if block.dbbox() != db.DBox(0, 0, *size):
        failures.append(f"the block's shapes reach {block.dbbox()}, outside its size {size[0]} x {size[1]}")
    macros = {}
    for instance in block.each_inst():
        if instance.cell.name in expected_macros:
            macros[instance.cell.name] = macros.get(instance.cell.name, 0) + instance.size()
    if macros != expected_macros:
        failures.append(f"macro instances {macros}, the netlist has {expected_macros}")
    failures += check_pins(layout, block, pins, (0, 0), "block")

    # The block placed in a chip top, written and read back
    chip_layout = db.Layout()
    chip_layout.dbu = layout.dbu
    chip = chip_layout.create_cell("scd_chip")
    copy = chip_layout.create_cell(name)
    copy.copy_tree(block)
    chip.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(db.DVector(*OFFSET))))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chip_file = work / "scd_chip.gds"
    chip_layout.write(str(chip_file))

    reread = db.Layout()
    reread.read(str(chip_file))
    chip = reread.cell("scd_chip")
    placed = db.DBox(0, 0, *size).moved(db.DVector(*OFFSET))
    if chip is None or chip.dbbox() != placed:
        failures.append(f"the chip top reads back as {None if chip is None else chip.dbbox()}, not {placed}")
    else:
        failures += check_pins(reread, chip, pins, OFFSET, "chip top")

    for failure in failures[:20]:
        print(f"FAIL gds: {failure}")
    if failures:
        print(f"FAIL gds: {len(failures)} failures")
        return 1
    print(f"gds: {name} {size[0]} x {size[1]} um, {sum(macros.values())} macros, "
          f"{len(pins)} signal pins drawn, pinned and labelled, alone and in the chip top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
