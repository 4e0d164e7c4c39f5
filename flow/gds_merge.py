"""GDS of a routed block: the DEF streamed with KLayout, with the kit's cell layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_out")
    parser.add_argument("technology", help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout and stay empty")
    args = parser.parse_args()

    # Layer map and reader options from the kit's technology, with the LEFs
    # named here. The technology's own LEF paths are relative to where the
    # DEF was written, and a DEF read from elsewhere silently loses its vias.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.via_cellname_prefix = "VIA_"
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.cells:
        library.read(path)
    library_cells = {cell.name: cell for cell in library.each_cell()}

    # Each cell placed by the DEF takes its layout from the kit. A macro
    # without one stays an empty black box of its own name.
    replaced = 0
    missing = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.name in args.black_box:
            cell.clear()
            continue
        source = library_cells.get(cell.name)
        if source is None:
            missing.add(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

    # Pin shapes are copied to the drawn metal of their layer, so that the
    # block's ports are metal in their own right at the level above.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0 or copied == 0:
        sys.exit(f"gds_merge: the DEF gave {vias} via cells and {copied} pin shapes")

    layout.write(args.gds_out)
    print(f"gds_merge: {replaced} cell layouts merged, {len(args.black_box)} black boxes, "
          f"{vias} via cells, {copied} pin shapes copied to metal, written to {args.gds_out}")


if __name__ == "__main__":
    main()
