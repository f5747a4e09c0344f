import argparse
import fnmatch
import re
import sys
from collections import Counter


class DefError(Exception):
    pass


# DEF READER
# Only the units, the components of the named masters and the wires of the
# special nets are kept. Coordinates are converted to nanometres.
def read_def(path, macro_masters):
    layout = {"units": None, "macros": {}, "grid": Counter()}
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
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    seen.add(section)
                elif words[0] in ("PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section in ("PINS", "NETS"):
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                if any(fnmatch.fnmatchcase(statement[2], master) for master in macro_masters):
                    name, macro = read_component(statement, layout["units"], path)
                    layout["macros"][name] = macro
            else:
                for wire in special_wires(statement):
                    layout["grid"][wire] += 1
            statement = []
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    if layout["units"] is None:
        raise DefError(f"{path}: no UNITS line")
    for what in ("COMPONENTS", "SPECIALNETS"):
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


def compare(base, other, names):
    results = []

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


def main():
    parser = argparse.ArgumentParser(description="Compare the SRAM places and the power grid of two routed DEFs.")
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("other", help="DEF of the revision laid out on the same floorplan")
    parser.add_argument("--macro", action="append", required=True, help="master name or glob of a macro")
    args = parser.parse_args()

    names = ("base", "other")
    layouts = []
    for path in (args.base, args.other):
        try:
            layouts.append(read_def(path, args.macro))
        except (OSError, DefError, IndexError, ValueError) as error:
            print(f"FAIL read: {error}")
            print("compare_revisions: could not read both layouts")
            return 1
    results = compare(layouts[0], layouts[1], names)

    failed = 0
    for ok, name, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"compare_revisions: {failed} failed ({args.base} against {args.other})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
