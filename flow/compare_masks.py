"""Compares two GDS files layer by layer, flattened, and lists every layer whose shapes differ.

A metal-only change must leave every layer below the first metal named by --base-below
equal; the run fails otherwise, and on a missing file, an unreadable GDS or an empty layout.
"""
import argparse
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(tech):
    """Names of GDS layers from the technology's layer map and its layer properties."""
    names = {}
    text = open(tech).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    lyp = re.sub(r"\.lyt$", ".lyp", tech)
    try:
        root = ElementTree.parse(lyp).getroot()
    except (OSError, ElementTree.ParseError):
        return names
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
        if match and label:
            names.setdefault((int(match.group(1)), int(match.group(2))), label.replace(" ", "_"))
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL masks: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


LAYOUTS = {}


def start_worker(before_path, after_path):
    LAYOUTS["before"] = load(before_path)
    LAYOUTS["after"] = load(after_path)


def compare_layer(key):
    regions = []
    for side in ("before", "after"):
        layout, top = LAYOUTS[side]
        index = layout.find_layer(db.LayerInfo(*key))
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS["before"][0].dbu
    return key, regions[0].count(), regions[1].count(), difference.count(), difference.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--base-below", default="M1", help="the first metal of the back end")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    names = layer_names(args.tech)
    metal = re.compile(r"^[MV](\d+)\b")
    first = int(re.match(r"M(\d+)$", args.base_below).group(1))

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    keys = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = True
    if not keys:
        sys.exit("FAIL masks: no layers in either GDS")

    # The largest layers first, so that the workers finish together.
    def local_shapes(key):
        index = before.find_layer(db.LayerInfo(*key))
        if index is None:
            return 0
        return sum(before.cell(cell).shapes(index).size() for cell in range(before.cells()))

    order = sorted(keys, key=local_shapes, reverse=True)
    del before, after, before_top, after_top
    with multiprocessing.Pool(args.jobs, start_worker, (args.before, args.after)) as pool:
        results = dict((result[0], result[1:]) for result in pool.imap_unordered(compare_layer, order))

    rows = []
    failures = []
    for key in sorted(keys):
        name = names.get(key, f"{key[0]}/{key[1]}")
        count_before, count_after, count_xor, area = results[key]
        changed = count_xor > 0
        match = metal.match(name)
        base = not match or int(match.group(1)) < first
        rows.append((name, key, count_before, count_after, count_xor, area, changed, base))
        if changed and base:
            failures.append(name)

    with open(args.out, "w") as report:
        report.write(f"{'layer':<16} {'gds':>7} {'before':>9} {'after':>9} {'xor':>7} {'xor um2':>10}  result\n")
        for name, key, count_before, count_after, count_xor, area, changed, base in rows:
            result = ("CHANGED" if changed else "equal") + (" (base layer)" if base else "")
            report.write(f"{name:<16} {key[0]:>4}/{key[1]:<2} {count_before:>9} {count_after:>9} "
                         f"{count_xor:>7} {area:>10.3f}  {result}\n")
        changed_names = [row[0] for row in rows if row[6]]
        report.write(f"changed layers: {len(changed_names)} ({', '.join(changed_names) or 'none'})\n")
    print(open(args.out).read(), end="")
    if failures:
        print(f"FAIL masks: layers below {args.base_below} differ: {', '.join(failures)}")
        return 1
    print(f"PASS masks: every layer below {args.base_below} is equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
