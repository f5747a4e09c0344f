import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NM = 1000  # coordinates are compared in whole nm, the grid of the abstract


class ReadError(Exception):
    pass


def read_layer_map(tech_path):
    """LEF layer purposes (M4.PIN, M4.LABEL, DIEAREA) to GDS (layer, datatype)."""
    try:
        root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"{tech_path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    layer_map = {
        name: (int(layer), int(datatype))
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    }
    if "DIEAREA" not in layer_map or not any(name.endswith(".PIN") for name in layer_map):
        raise ReadError(f"{tech_path}: no DIEAREA or pin layers in the LEF/DEF layer map")
    return layer_map


def read_lef(path):
    """The macro's name, outline and pin rectangles, in nm from the macro's origin.

    Only the statements that an abstract of this flow holds are understood, so a
    line of any other kind stops the check instead of being passed over.
    """
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")

    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    pin = None
    layer = None
    block = None  # UNITS, PORT or OBS
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"

        if block == "UNITS":
            if keyword == "END" and words[1:] == ["UNITS"]:
                block = None
            elif keyword != "DATABASE":
                raise ReadError(f"{where}: not understood in UNITS: {line}")
            continue
        if block == "OBS":
            if keyword == "END":
                block = None
            elif keyword not in ("LAYER", "RECT", "POLYGON"):
                raise ReadError(f"{where}: not understood in OBS: {line}")
            continue
        if block == "PORT":
            if keyword == "END":
                block = None
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise ReadError(f"{where}: rectangle without a layer or with {len(words) - 1} numbers")
                x1, y1, x2, y2 = (round(float(value) * NM) for value in words[1:])
                pins[pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise ReadError(f"{where}: not understood in a pin's PORT: {line}")
            continue

        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if keyword == "UNITS":
            block = "UNITS"
        elif keyword == "MACRO":
            if macro is not None:
                raise ReadError(f"{where}: a second macro, {words[1]}")
            macro = words[1]
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and macro and pin is None:
            continue
        elif keyword == "ORIGIN" and pin is None:
            origin = (round(float(words[1]) * NM), round(float(words[2]) * NM))
        elif keyword == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise ReadError(f"{where}: SIZE not understood: {line}")
            size = (round(float(words[1]) * NM), round(float(words[3]) * NM))
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise ReadError(f"{where}: pin {pin} given twice")
            pins[pin] = []
        elif keyword in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            continue
        elif keyword == "PORT" and pin is not None:
            block = "PORT"
        elif keyword == "OBS" and pin is None:
            block = "OBS"
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 2 and words[1] in (macro, "LIBRARY"):
            continue
        else:
            raise ReadError(f"{where}: not understood: {line}")

    if macro is None or size is None:
        raise ReadError(f"{path}: no MACRO with a SIZE")
    if pin is not None or block is not None:
        raise ReadError(f"{path}: ends inside {pin or block}")
    ox, oy = origin
    pins = {
        name: [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)) for layer, (x1, y1, x2, y2) in shapes]
        for name, shapes in pins.items()
    }
    return macro, (0, 0, size[0], size[1]), pins


def read_gds(path, layer_map):
    """The top cell's name and extent, its die boxes, pin boxes and labels."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells, {' '.join(cell.name for cell in tops)}")
    top = tops[0]

    purpose = {gds: name for name, gds in layer_map.items()}
    die_boxes = []
    pin_boxes = []  # (layer, box, net property)
    labels = []  # (layer, text, x, y)
    odd_shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = purpose.get((info.layer, info.datatype))
        if name is None:
            continue
        for shape in top.shapes(index).each():
            if name == "DIEAREA":
                if shape.is_box() or (shape.is_polygon() and shape.dpolygon.is_box()):
                    die_boxes.append(rounded(shape.dbbox()))
                else:
                    odd_shapes.append(f"die area shape {shape}")
            elif name.endswith(".PIN"):
                if shape.is_box() or (shape.is_polygon() and shape.dpolygon.is_box()):
                    pin_boxes.append((name[:-4], rounded(shape.dbbox()), shape.property(1)))
                elif not shape.is_text():
                    odd_shapes.append(f"{name} shape {shape}")
            elif name.endswith(".LABEL") and shape.is_text():
                text = shape.dtext
                labels.append((name[:-6], text.string, text.x * NM, text.y * NM))
    return top.name, rounded(top.dbbox()), die_boxes, pin_boxes, labels, odd_shapes


def rounded(box):
    return tuple(round(value * NM) for value in (box.left, box.bottom, box.right, box.top))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def um(box):
    return "(" + ", ".join(f"{value / NM:.3f}" for value in box) + ")"


def report(ok, check, text):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
    return ok


def listed(items, count=5):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return "; ".join(items[:count]) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    args = parser.parse_args()

    try:
        layer_map = read_layer_map(args.tech)
        macro, outline, lef_pins = read_lef(args.lef)
        top_name, extent, die_boxes, pin_boxes, labels, odd_shapes = read_gds(args.gds, layer_map)
    except (ReadError, ValueError, IndexError) as error:
        report(False, "read", str(error))
        return 1

    results = []
    results.append(report(top_name == macro, "top cell", f"GDS top cell {top_name}, LEF macro {macro}"))

    # OUTLINE
    width, height = outline[2], outline[3]
    if len(die_boxes) != 1:
        results.append(report(False, "outline", f"{len(die_boxes)} die area boxes in the GDS"))
    else:
        die = die_boxes[0]
        results.append(report(
            die == outline, "outline",
            f"GDS die {um(die)}, LEF size {width / NM:.3f} x {height / NM:.3f} um"))
    results.append(report(
        inside(extent[0], extent[1], outline) and inside(extent[2], extent[3], outline), "extent",
        f"GDS shapes span {um(extent)}"))
    if odd_shapes:
        results.append(report(False, "shapes", f"{len(odd_shapes)} pin or die shapes that are no rectangle: "
                                              f"{listed(odd_shapes)}"))

    # PIN SHAPES
    # Each LEF rectangle must have a GDS pin box on the same layer and place, and
    # each GDS pin box a LEF rectangle. The box's net property, where the
    # stream has one, must name the same pin.
    unmatched = {}
    for layer, box, net in pin_boxes:
        unmatched.setdefault((layer, box), []).append(net)
    missing = []
    wrong_net = []
    shapes = 0
    for name, rectangles in sorted(lef_pins.items()):
        for layer, box in rectangles:
            shapes += 1
            key = (layer, box)
            nets = unmatched.get(key)
            if not nets:
                missing.append(f"{name} {layer} {um(box)}")
                continue
            net = nets.pop()
            if not nets:
                del unmatched[key]
            if net is not None and net != name:
                wrong_net.append(f"{name} {layer} box carries net {net}")
    extra = [f"{', '.join(str(net) for net in nets)} {layer} {um(box)}"
             for (layer, box), nets in sorted(unmatched.items())]
    results.append(report(not missing, "LEF pin shapes in the GDS",
                          f"{shapes - len(missing)} of {shapes} found" + (f", missing {listed(missing)}" if missing else "")))
    results.append(report(not extra, "GDS pin shapes in the LEF",
                          f"{len(pin_boxes) - len(extra)} of {len(pin_boxes)} found"
                          + (f", not in the LEF {listed(extra)}" if extra else "")))
    if wrong_net:
        results.append(report(False, "pin nets", f"{len(wrong_net)} boxes name another net: {listed(wrong_net)}"))

    # LABELS
    # Every pin needs a label of its name on one of its shapes, and every label
    # must stand on a shape of the pin it names, on that shape's layer.
    labelled = set()
    stray = []
    for layer, text, x, y in labels:
        rectangles = lef_pins.get(text, [])
        if any(shape_layer == layer and inside(x, y, box) for shape_layer, box in rectangles):
            labelled.add(text)
        else:
            stray.append(f"{text} on {layer} at ({x / NM:.3f}, {y / NM:.3f})")
    unlabelled = sorted(set(lef_pins) - labelled)
    results.append(report(not unlabelled, "labels of LEF pins",
                          f"{len(labelled)} of {len(lef_pins)} pins labelled"
                          + (f", no label on {listed(unlabelled)}" if unlabelled else "")))
    results.append(report(not stray, "GDS labels on their pins",
                          f"{len(labels) - len(stray)} of {len(labels)} labels on a shape of their pin"
                          + (f", off their pin {listed(stray)}" if stray else "")))

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
