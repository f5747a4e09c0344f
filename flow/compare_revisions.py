import argparse
import fnmatch
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


# DEF READER
# Only the header, the pins, the components of the named masters and the wires
# of the special nets are kept. Coordinates are converted to nanometres.
def read_def(path, macro_masters):
    layout = {"units": None, "die": None, "pins": {}, "macros": {}, "grid": Counter()}
    section = None
    statement = []
    seen = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = points(words[1:], layout["units"], path)
                elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    seen.add(section)
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "NETS":
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "PINS":
                name, pin = read_pin(statement, layout["units"], path)
                layout["pins"][name] = pin
            elif section == "COMPONENTS":
                if any(fnmatch.fnmatchcase(statement[2], master) for master in macro_masters):
                    name, macro = read_component(statement, layout["units"], path)
                    layout["macros"][name] = macro
            else:
                for wire in special_wires(statement):
                    layout["grid"][wire] += 1
            statement = []
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    for what in ("units", "die"):
        if layout[what] is None:
            raise DefError(f"{path}: no {what.upper()} line")
    for what in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if what not in seen:
            raise DefError(f"{path}: no {what} section")
    return layout


def to_nm(value, units, path):
    try:
        return round(float(value) * 1000 / units)
    except (TypeError, ValueError) as error:
        raise DefError(f"{path}: cannot read the coordinate '{value}'") from error


def points(words, units, path):
    found = []
    i = 0
    while i < len(words) and words[i] == "(":
        found.append((to_nm(words[i + 1], units, path), to_nm(words[i + 2], units, path)))
        i += 4
    if not found:
        raise DefError(f"{path}: no points in '{' '.join(words[:8])}'")
    return tuple(found)


def read_pin(words, units, path):
    if words[0] != "-":
        raise DefError(f"{path}: pin statement '{' '.join(words[:6])}' does not start with '-'")
    name = words[1]
    pin = {"direction": None, "ports": []}
    port = None
    i = 2
    while i < len(words):
        word = words[i]
        if word == "DIRECTION":
            pin["direction"] = words[i + 1]
        elif word == "PORT" or (word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER") and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if word == "PORT":
                i += 1
                continue
        if word in ("LAYER", "POLYGON"):
            layer = words[i + 1]
            j = i + 2
            while words[j] != "(":
                j += 1
            end = j
            while end < len(words) and words[end] == "(":
                end += 4
            port["shapes"].append((word, layer, points(words[j:end], units, path)))
            i = end
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            location = points(words[i + 1:i + 5], units, path)[0]
            port["place"] = (location, words[i + 5])
            i += 6
            continue
        i += 1
    if not pin["ports"]:
        raise DefError(f"{path}: pin {name} has no shape or place")
    pin["ports"] = sorted((tuple(sorted(p["shapes"])), p["place"]) for p in pin["ports"])
    return name, pin


def read_component(words, units, path):
    name, master = words[1], words[2]
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = points(words[i + 1:i + 5], units, path)[0]
            return name, (master, location, words[i + 5])
    raise DefError(f"{path}: component {name} ({master}) is not placed")


# The instances that a special net connects differ between revisions, so only
# its wires are compared, each as its own normalised text.
def special_wires(words):
    text = " ".join(words).rstrip(" ;")
    net = words[1]
    for key in (" + ROUTED ", " + FIXED ", " + COVER ", " + SHIELD "):
        start = text.find(key)
        if start >= 0:
            return [f"{net} {wire.strip()}" for wire in re.split(r" NEW ", text[start + 3:])]
    return []


# COMPARISON
def um(point):
    return f"({point[0] / 1000:.3f}, {point[1] / 1000:.3f})"


def pin_place(pin):
    places = [place for shapes, place in pin["ports"] if place is not None]
    if not places:
        return "no place"
    return ", ".join(f"{um(location)} {orient}" for location, orient in places)


def compare(base, other, names):
    results = []

    same = base["die"] == other["die"]
    detail = " ".join(um(p) for p in base["die"])
    if not same:
        detail += f" in {names[0]}, {' '.join(um(p) for p in other['die'])} in {names[1]}"
    results.append((same, "die_area", detail))

    problems = []
    for name in sorted(set(base["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            problems.append(f"{name} only in {names[0]}")
        elif name not in base["pins"]:
            problems.append(f"{name} only in {names[1]}")
        elif base["pins"][name] != other["pins"][name]:
            problems.append(f"{name} at {pin_place(base['pins'][name])} in {names[0]}, "
                            f"{pin_place(other['pins'][name])} in {names[1]}")
    count = len(base["pins"])
    results.append((count > 0 and not problems, "pins",
                    f"{count} pins, {len(problems)} differ" + (f", first {problems[0]}" if problems else "")))

    problems = []
    for name in sorted(set(base["macros"]) | set(other["macros"])):
        if name not in other["macros"]:
            problems.append(f"{name} only in {names[0]}")
        elif name not in base["macros"]:
            problems.append(f"{name} only in {names[1]}")
        elif base["macros"][name] != other["macros"][name]:
            a, b = base["macros"][name], other["macros"][name]
            problems.append(f"{name} {a[0]} at {um(a[1])} {a[2]} in {names[0]}, {b[0]} at {um(b[1])} {b[2]} in {names[1]}")
    count = len(base["macros"])
    results.append((count > 0 and not problems, "macros",
                    f"{count} macros, {len(problems)} differ" + (f", first {problems[0]}" if problems else "")))

    only_base = base["grid"] - other["grid"]
    only_other = other["grid"] - base["grid"]
    count = sum(base["grid"].values())
    detail = f"{count} special wires, {sum(only_base.values())} only in {names[0]}, {sum(only_other.values())} only in {names[1]}"
    if only_base or only_other:
        first = next(iter(only_base or only_other))
        detail += f", first {first[:120]}"
    results.append((count > 0 and not only_base and not only_other, "power_grid", detail))
    return results


# PIN ORDER FILES
# Each line holds a pin, its edge and layer and its centre in um, in order
# along the edges. The final revision must repeat the base's file line for line.
def read_pin_order(path):
    pins = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise DefError(f"{path}:{number}: expected pin, edge, layer, x and y, got '{line.strip()}'")
            try:
                x, y = float(words[3]), float(words[4])
            except ValueError as error:
                raise DefError(f"{path}:{number}: cannot read the centre in '{line.strip()}'") from error
            pins.append((number, (words[0], words[1], words[2], x, y)))
    if not pins:
        raise DefError(f"{path}: no pins")
    return pins


def compare_pin_order(base, other, names):
    problems = []
    for (base_line, a), (other_line, b) in zip(base, other):
        if a != b:
            problems.append(f"line {base_line} of {names[0]} has {' '.join(map(str, a))}, "
                            f"line {other_line} of {names[1]} has {' '.join(map(str, b))}")
    if len(base) != len(other):
        problems.append(f"{len(base)} pins in {names[0]}, {len(other)} in {names[1]}")
    detail = f"{len(base)} pins, {len(problems)} differences" + (f", first {problems[0]}" if problems else "")
    return not problems, "pin_order", detail


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins, macros and power grid of two routed DEFs, "
                                                 "and the pin order files of two revisions.")
    parser.add_argument("base", nargs="?", help="DEF of the base revision")
    parser.add_argument("other", nargs="?", help="DEF of the revision laid out on the same floorplan")
    parser.add_argument("--macro", action="append", default=[], help="master name or glob of a macro")
    parser.add_argument("--pins", nargs=2, metavar=("BASE", "OTHER"), help="pin order files of the two revisions")
    args = parser.parse_args()
    if (args.base is None) != (args.other is None):
        parser.error("give both DEFs or neither")
    if args.base is None and args.pins is None:
        parser.error("give two DEFs, two pin order files, or both")
    if args.base is not None and not args.macro:
        parser.error("--macro is required with DEFs")

    names = ("base", "other")
    results = []
    compared = []
    if args.base is not None:
        layouts = []
        for path in (args.base, args.other):
            try:
                layouts.append(read_def(path, args.macro))
            except (OSError, DefError, IndexError, ValueError) as error:
                print(f"FAIL read: {error}")
                print("compare_revisions: could not read both layouts")
                return 1
        results.extend(compare(layouts[0], layouts[1], names))
        compared.append(f"{args.base} against {args.other}")
    if args.pins is not None:
        orders = []
        for path in args.pins:
            try:
                orders.append(read_pin_order(path))
            except (OSError, DefError, UnicodeDecodeError) as error:
                print(f"FAIL read: {error}")
                print("compare_revisions: could not read both pin order files")
                return 1
        results.append(compare_pin_order(orders[0], orders[1], names))
        compared.append(f"{args.pins[0]} against {args.pins[1]}")

    failed = 0
    for ok, name, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"compare_revisions: {failed} failed ({', '.join(compared)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
