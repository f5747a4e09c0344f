"""Stream a routed DEF to GDS with the platform's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", default="^$", help="cells that keep their LEF view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder. They are
    # given here by full path, so the DEF can be streamed from anywhere without
    # losing its vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    merged = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{path}: database unit {library.dbu} differs from the DEF's {layout.dbu}")
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index() or cell.name in merged:
                continue
            target.clear()
            target.copy_tree(cell)
            merged.add(cell.name)

    # Every placed cell needs a layout, except the black boxes. Vias of the DEF
    # are cells too, and are not looked for.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    black_box = re.compile(args.black_box)
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    missing = sorted(name for name in used - merged if not black_box.match(name))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    kept = sorted(name for name in used - merged)
    print(f"merged {len(merged & used)} cell layouts; kept as black boxes: {' '.join(kept) or 'none'}")

    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
