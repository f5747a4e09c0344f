import argparse
import os
import re
import sys
from collections import defaultdict, deque

CLASSES = ("scan", "sram clock", "clock", "other")
SCAN_PARTS = ("links", "enable", "ports")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_PORT = re.compile(r"^scan_(in|out|en|mode)\b")
ROTATED = {"E", "W", "FE", "FW"}
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class DefError(Exception):
    pass


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise DefError("no MACRO sizes in the LEF files given")
    return sizes


# ROUTED PATHS
# A path gives its layer, then points, patches and a via. Only a via that ends the
# path is taken, since the layer that a path would go on with after one is not written.
def read_path(words, where):
    layer = words[0]
    segments = []
    vias = []
    last = None
    drawn = True
    index = 1
    after_via = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or after_via:
                raise DefError(f"{where}: cannot read point {' '.join(words[index:close + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and drawn and (x, y) != last:
                if x != last[0] and y != last[1]:
                    raise DefError(f"{where}: diagonal wire from {last} to {(x, y)}")
                segments.append((layer, last, (x, y)))
            last, drawn = (x, y), True
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise DefError(f"{where}: cannot read RECT")
            index += 7
        elif word == "VIRTUAL":
            drawn = False
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif re.match(r"^[A-Za-z]\w*$", word) and last is not None and not after_via:
            vias.append((layer, last, word))
            after_via = True
            index += 1
        else:
            raise DefError(f"{where}: cannot read '{word}'")
    return segments, vias


# DEF READER
def read_def(path):
    if not os.path.isfile(path):
        raise DefError(f"no such DEF file: {path}")
    layout = {
        "units": None, "components": {}, "nets": {}, "uses": {},
        "lengths": defaultdict(lambda: defaultdict(int)), "wires": defaultdict(list),
    }
    declared = None
    section = None
    net = None
    head = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            try:
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        layout["units"] = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        if section == "NETS":
                            declared = int(words[1])
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if net is not None:
                        raise DefError(f"{where}: net {net} has no closing ';'")
                    section = None
                    continue
                if section == "COMPONENTS":
                    if words[0] == "-":
                        place = words.index("(") if "(" in words else None
                        spot = None
                        if place is not None:
                            spot = (int(words[place + 1]), int(words[place + 2]), words[place + 4])
                        layout["components"][words[1]] = (words[2], spot)
                    continue

                # NETS
                closing = words[-1] == ";"
                if closing:
                    words = words[:-1]
                if words and words[0] == "-":
                    if net is not None:
                        raise DefError(f"{where}: net {words[1]} starts before {net} is closed")
                    net = words[1]
                    if net in layout["nets"]:
                        raise DefError(f"{where}: net {net} given twice")
                    layout["nets"][net] = []
                    layout["uses"][net] = "SIGNAL"
                    head = True
                    words = words[2:]
                elif net is None:
                    raise DefError(f"{where}: cannot read line outside a net: {line.strip()[:80]}")
                if words and words[0] in ("NEW", "+") and len(words) > 1 and (
                        words[0] == "NEW" or words[1] in ("ROUTED", "FIXED", "COVER")):
                    if words[0] == "NEW" and head:
                        raise DefError(f"{where}: NEW before any routing of net {net}")
                    head = False
                    segments, vias = read_path(words[1 if words[0] == "NEW" else 2:], where)
                    for layer, start, end in segments:
                        layout["lengths"][net][layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
                    layout["wires"][net].append((segments, vias))
                elif head:
                    index = 0
                    while index < len(words):
                        if words[index] == "(":
                            close = words.index(")", index)
                            if close != index + 3:
                                raise DefError(f"{where}: cannot read connection {' '.join(words[index:close + 1])}")
                            layout["nets"][net].append((words[index + 1], words[index + 2]))
                            index = close + 1
                        elif words[index] == "+" and index + 2 < len(words) and words[index + 1] in (
                                "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                            if words[index + 1] == "USE":
                                layout["uses"][net] = words[index + 2]
                            index += 3
                        else:
                            raise DefError(f"{where}: cannot read '{words[index]}' in net {net}")
                elif words:
                    raise DefError(f"{where}: cannot read line: {line.strip()[:80]}")
                if closing:
                    net = None
                    head = False
            except (ValueError, IndexError, TypeError):
                raise DefError(f"{where}: cannot read line: {line.strip()[:80]}") from None

    if layout["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise DefError(f"{path}: no NETS section")
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    if len(layout["nets"]) != declared:
        raise DefError(f"{path}: NETS declares {declared} nets, {len(layout['nets'])} read")
    return layout


# CLASSES BY CONNECTION
def classify(layout, clock_ports, sram_pin):
    components = layout["components"]
    pins_of = defaultdict(dict)
    port_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                pins_of[inst][pin] = net

    def master(inst):
        if inst not in components:
            raise DefError(f"net connects {inst}, which is no component")
        return components[inst][0]

    def buffer_out(inst, pin):
        cell = master(inst)
        if BUFFER.match(cell) and pin == "A":
            return pins_of[inst].get("Y")
        if CLOCK_GATE.match(cell) and pin == "CLK":
            return pins_of[inst].get("GCLK")
        return None

    def forward(starts, through_gates):
        found = set()
        front = deque(starts)
        while front:
            net = front.popleft()
            if net is None or net in found:
                continue
            found.add(net)
            for inst, pin in layout["nets"][net]:
                if inst == "PIN":
                    continue
                if not through_gates and not BUFFER.match(master(inst)):
                    continue
                front.append(buffer_out(inst, pin))
        return found

    def backward(net):
        found = set()
        while net is not None and net not in found:
            found.add(net)
            driver = None
            for inst, pin in layout["nets"][net]:
                if inst != "PIN" and pin == "Y" and BUFFER.match(master(inst)):
                    driver = inst
            net = pins_of[driver].get("A") if driver else None
        return found

    # Clock tree from the clock ports through buffers, inverters and clock gates
    missing = [port for port in clock_ports if port not in port_net]
    if missing:
        raise DefError(f"no net on clock port {', '.join(missing)}")
    clock = forward([port_net[port] for port in clock_ports], True)
    sram = {net for net in clock
            if any(inst != "PIN" and pin == sram_pin and master(inst).startswith("fakeram")
                   for inst, pin in layout["nets"][net])}

    # Scan paths from the scan ports and back from every SI and SE pin
    scan = forward([net for port, net in port_net.items()
                    if SCAN_PORT.match(port) and not port.startswith("scan_out")], False)
    for port, net in port_net.items():
        if port.startswith("scan_out"):
            scan |= backward(net)
    for inst, pins in pins_of.items():
        for pin in ("SI", "SE"):
            if pin in pins:
                scan |= backward(pins[pin])
    scan -= clock
    enable = forward([net for port, net in port_net.items() if port in ("scan_en", "scan_mode")], False)

    classes = {}
    for net in layout["nets"]:
        if layout["uses"][net] in ("POWER", "GROUND"):
            continue
        classes[net] = ("sram clock" if net in sram else "clock" if net in clock
                        else "scan" if net in scan else "other")

    # Loads on a net of another class that go on to the scan paths or to an SRAM clock pin.
    # A scan net with any other load is shared, and a buffer leads into the scan paths only
    # where its own output net is not shared, so sharing is settled over the whole set.
    def scan_load(inst, pin):
        if inst == "PIN":
            return bool(SCAN_PORT.match(pin))
        if pin in ("SI", "SE"):
            return True
        after = buffer_out(inst, pin) if BUFFER.match(master(inst)) else None
        return after is not None and classes.get(after) == "scan"

    def loads_of(net):
        return [(inst, pin) for inst, pin in layout["nets"][net] if inst != "PIN" and pin not in OUTPUTS]

    changed = True
    while changed:
        changed = False
        for net, kind in classes.items():
            if kind == "scan" and not all(scan_load(inst, pin) for inst, pin in loads_of(net)):
                classes[net] = "other"
                changed = True

    shared = {}
    for net, kind in classes.items():
        if kind == "clock":
            loads = [(inst, pin) for inst, pin in layout["nets"][net]
                     if inst != "PIN" and pin == "A" and classes.get(buffer_out(inst, pin)) == "sram clock"]
            if loads:
                shared[net] = ("sram clock", loads)
        elif kind == "other" and net in scan:
            loads = [(inst, pin) for inst, pin in loads_of(net) if scan_load(inst, pin)]
            shared[net] = ("scan", loads)
    return classes, shared, clock, enable


# BRANCHES OF SHARED NETS
# The wire that a set of loads alone needs is what would be left hanging if
# their pins were taken off the net: the leaves of the routed tree inside the
# cells of those loads, and the wire back to the first point where another
# branch joins.
def branch_length(layout, net, loads, sizes):
    units = layout["units"]
    components = layout["components"]
    edges = defaultdict(list)
    points = defaultdict(set)
    layers = {}
    segments = []
    for path_segments, vias in layout["wires"][net]:
        for layer, start, end in path_segments:
            segments.append((layer, start, end))
            points[layer].update((start, end))
        for layer, point, name in vias:
            match = re.match(r"^VIA(\d)(\d)$", name)
            if not match or layer != f"M{match[1]}":
                raise DefError(f"net {net}: via {name} on {layer} is not a via to the next layer")
            upper = f"M{match[2]}"
            points[layer].add(point)
            points[upper].add(point)
            edges[(layer, point)].append(((upper, point), 0, None))
            edges[(upper, point)].append(((layer, point), 0, None))
    for layer, start, end in segments:
        low, high = min(start, end), max(start, end)
        axis = 0 if low[1] == high[1] else 1
        stops = sorted({point for point in points[layer]
                        if point[1 - axis] == low[1 - axis] and low[axis] <= point[axis] <= high[axis]})
        for first, second in zip(stops, stops[1:]):
            length = second[axis] - first[axis]
            edges[(layer, first)].append(((layer, second), length, layer))
            edges[(layer, second)].append(((layer, first), length, layer))

    def box(inst):
        cell, spot = components[inst]
        if spot is None or cell not in sizes:
            raise DefError(f"net {net}: no place or size for {inst} ({cell})")
        width, height = (round(value * units) for value in sizes[cell])
        if spot[2] in ROTATED:
            width, height = height, width
        return spot[0], spot[1], spot[0] + width, spot[1] + height

    def inside(node, area):
        return area[0] < node[1][0] < area[2] and area[1] < node[1][1] < area[3]

    taken = {inst for inst, _ in loads}
    kept = {inst for inst, pin in layout["nets"][net] if inst != "PIN" and (inst, pin) not in loads}
    taken_boxes = [box(inst) for inst in taken - kept]
    kept_boxes = [box(inst) for inst in kept]
    degree = {node: len(links) for node, links in edges.items()}
    terminal = {node for node in edges if node[0] == "M1" and any(inside(node, area) for area in kept_boxes)}
    front = deque(node for node in edges
                  if degree[node] == 1 and node not in terminal and any(inside(node, area) for area in taken_boxes))
    removed = set()
    by_layer = defaultdict(int)
    while front:
        node = front.popleft()
        if node in removed or node in terminal or degree[node] != 1:
            continue
        removed.add(node)
        for other, length, layer in edges[node]:
            if other in removed:
                continue
            if layer:
                by_layer[layer] += length
            degree[other] -= 1
            if degree[other] == 1:
                front.append(other)
    return by_layer


# MEASURE
def measure(path, sizes, clock_ports, sram_pin):
    layout = read_def(path)
    classes, shared, clock, enable = classify(layout, clock_ports, sram_pin)
    units = layout["units"]
    totals = {kind: defaultdict(int) for kind in CLASSES}
    counts = dict.fromkeys(CLASSES, 0)
    parts = dict.fromkeys(SCAN_PARTS, 0)
    for net, kind in classes.items():
        counts[kind] += 1
        for layer, length in layout["lengths"][net].items():
            totals[kind][layer] += length
        if kind == "scan":
            part = ("ports" if any(inst == "PIN" and SCAN_PORT.match(pin) for inst, pin in layout["nets"][net])
                    else "enable" if net in enable else "links")
            parts[part] += sum(layout["lengths"][net].values())
    branches = dict.fromkeys(CLASSES, 0)
    for net, (kind, loads) in shared.items():
        if not loads:
            continue
        donor = classes[net]
        for layer, length in branch_length(layout, net, loads, sizes).items():
            totals[kind][layer] += length
            totals[donor][layer] -= length
            branches[kind] += length
            if kind == "scan":
                parts["links"] += length
    unclassed = [net for net in clock if layout["uses"].get(net) != "CLOCK"]
    stray = [net for net, use in layout["uses"].items() if use == "CLOCK" and net not in clock]
    result = {
        "path": path, "units": units, "counts": counts, "branches": branches,
        "parts": {part: length / units for part, length in parts.items()},
        "totals": {kind: {layer: length / units for layer, length in by_layer.items()}
                   for kind, by_layer in totals.items()},
        "all": sum(sum(by_layer.values()) for by_layer in layout["lengths"].values()
                   if by_layer) / units,
        "shared": {kind: sum(1 for item in shared.values() if item[0] == kind and item[1]) for kind in CLASSES},
        "clock notes": (len(unclassed), len(stray)),
    }
    for kind in CLASSES:
        if counts[kind] == 0 or sum(totals[kind].values()) <= 0:
            raise DefError(f"{path}: class '{kind}' is empty")
    return result


# REPORT
def report(results, names, per_layer):
    layers = sorted({layer for result in results for by_layer in result["totals"].values() for layer in by_layer},
                    key=lambda name: (len(name), name))
    print(f"{'class':<12}" + "".join(f"{name:>16}" for name in names)
          + ("  change" if len(results) == 2 else ""))
    rows = []
    for kind in CLASSES:
        rows.append((kind, [sum(result["totals"][kind].values()) for result in results]))
        if kind == "scan":
            rows += [(f"  {part}", [result["parts"][part] for result in results]) for part in SCAN_PARTS]
    rows.append(("total", [sum(sum(by_layer.values()) for by_layer in result["totals"].values())
                           for result in results]))
    for label, values in rows:
        line = f"{label:<12}" + "".join(f"{value:>16,.0f}" for value in values)
        if len(values) == 2:
            line += f"  {values[1] - values[0]:+,.0f} ({(values[1] / values[0] - 1) * 100:+.1f}%)"
        print(line)
    for name, result in zip(names, results):
        print(f"\n{name}: {result['path']}")
        print(f"  nets by class: " + ", ".join(f"{kind} {result['counts'][kind]:,}" for kind in CLASSES))
        print(f"  shared nets split by branch: scan {result['shared']['scan']:,} "
              f"({result['branches']['scan'] / result['units']:,.0f} um), "
              f"sram clock {result['shared']['sram clock']:,} "
              f"({result['branches']['sram clock'] / result['units']:,.0f} um)")
        print(f"  all nets' wire {result['all']:,.0f} um; tree nets not marked CLOCK {result['clock notes'][0]}, "
              f"CLOCK nets off the tree {result['clock notes'][1]}")
        if per_layer:
            print(f"  {'layer':<8}" + "".join(f"{kind:>12}" for kind in CLASSES))
            for layer in layers:
                print(f"  {layer:<8}" + "".join(f"{result['totals'][kind].get(layer, 0):>12,.0f}" for kind in CLASSES))


def main():
    parser = argparse.ArgumentParser(description="Routed wire length of a DEF by class of net.")
    parser.add_argument("defs", nargs="+", metavar="[NAME=]DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell sizes (repeat)")
    parser.add_argument("--clock-port", action="append", default=[], help="default clk_core and clk_reg")
    parser.add_argument("--sram-clock-pin", default="clk")
    parser.add_argument("--layers", action="store_true", help="also each class by layer")
    args = parser.parse_args()
    names, paths = [], []
    for item in args.defs:
        name, _, path = item.rpartition("=")
        names.append(name or os.path.basename(path))
        paths.append(path)
    try:
        if not args.lef:
            raise DefError("give the cell LEF files with --lef")
        for lef in args.lef:
            if not os.path.isfile(lef):
                raise DefError(f"no such LEF file: {lef}")
        sizes = read_sizes(args.lef)
        results = [measure(path, sizes, args.clock_port or ["clk_core", "clk_reg"], args.sram_clock_pin)
                   for path in paths]
    except (DefError, OSError) as error:
        sys.exit(f"wire_by_class: {error}")
    report(results, names, args.layers)


if __name__ == "__main__":
    main()
