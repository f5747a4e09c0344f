#!/usr/bin/env python3
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Change one component or one special wire of a DEF, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--component", help="instance name, without the DEF escapes")
    parser.add_argument("--shift-um", type=float, default=0.0, help="move the component east by this much")
    parser.add_argument("--drop-wire", metavar="NET", help="remove the first continued wire of this special net")
    parser.add_argument("--layer", help="the wire to remove is on this layer")
    args = parser.parse_args()
    if (args.component is None) == (args.drop_wire is None):
        parser.error("give --component or --drop-wire")

    with open(args.def_file) as stream:
        lines = stream.readlines()

    units = None
    section = None
    net = None
    changed = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and args.component and words[0] == "-" and plain(words[1]) == args.component:
            place = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
            x = int(words[place + 2]) + round(args.shift_um * units)
            words[place + 2] = str(x)
            lines[number] = line[:len(line) - len(line.lstrip())] + " ".join(words) + "\n"
            changed.append(f"{args.component}: {line.strip()} -> {lines[number].strip()}")
        elif section == "SPECIALNETS" and args.drop_wire:
            if words[0] == "-":
                net = words[1]
            elif net == args.drop_wire and words[0] == "NEW" and args.layer in (None, words[1]) and not changed:
                changed.append(f"{net}: removed {line.strip()}")
                lines[number] = ""

    if len(changed) != 1:
        sys.exit(f"edit_def.py: {len(changed)} changes in {args.def_file}, expected one")
    with open(args.def_file, "w") as stream:
        stream.writelines(lines)
    print(changed[0])


if __name__ == "__main__":
    main()
