import argparse
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+(\S+)\s*\(")
FLAVOURS = ("R", "L", "SL")


def kind(master, instance):
    if instance.startswith(("clkbuf_", "clk_")) or master.startswith("ICG"):
        return "clock tree"
    if master.startswith(("DFF", "SDF")):
        return "flip-flops"
    if master.startswith("HB") or instance.startswith(("hold", "port_hold")):
        return "hold buffers"
    if master.startswith(("BUF", "INV")):
        return "buffers and inverters"
    return "logic"


def unit(instance):
    name = instance.replace("\\", "")
    match = re.match(r"(g_link\[\d+\]\.)?(u_[a-z_]+)", name)
    if not match:
        return "top and repair"
    return match.group(2)


def read_netlist(path):
    cells = []
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"report_thresholds: cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            match = CELL.match(line)
            if match:
                master, flavour, instance = match.groups()
                cells.append((master, flavour, instance))
    if not cells:
        sys.exit(f"report_thresholds: no ASAP7 cells in {path}")
    return cells


# LEAKAGE AND POWER BY FLAVOUR
# The sign-off power run's per-instance table, in watts.
def read_power(path):
    power = defaultdict(lambda: [0.0, 0.0])
    rows = 0
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"report_thresholds: cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        try:
            cell_column = header.index("cell")
            leakage_column = header.index("leakage_w")
            total_column = header.index("total_w")
        except ValueError:
            sys.exit(f"report_thresholds: {path} has no cell, leakage_w and total_w columns")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", fields[cell_column])
            group = match.group(1) if match else "macros"
            power[group][0] += float(fields[leakage_column])
            power[group][1] += float(fields[total_column])
            rows += 1
    if not rows:
        sys.exit(f"report_thresholds: no rows in {path}")
    return power


def main():
    parser = argparse.ArgumentParser(description="Threshold flavours of a routed netlist, by kind of cell and by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--power", help="instances.tsv of a sign-off power run")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    by_kind = defaultdict(Counter)
    by_unit = defaultdict(Counter)
    for master, flavour, instance in cells:
        by_kind[kind(master, instance)][flavour] += 1
        by_unit[unit(instance)][flavour] += 1

    total = Counter(flavour for _, flavour, _ in cells)
    print(f"{args.netlist}: {len(cells)} cells, " + ", ".join(
        f"{flavour}VT {total[flavour]} ({100.0 * total[flavour] / len(cells):.2f}%)" for flavour in FLAVOURS))
    for title, table in (("kind", by_kind), ("unit", by_unit)):
        print()
        print(f"{title:<24} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7}")
        for name in sorted(table, key=lambda key: -sum(table[key].values())):
            counts = table[name]
            print(f"{name:<24} {sum(counts.values()):>7} " + " ".join(f"{counts[flavour]:>7}" for flavour in FLAVOURS))

    if args.power:
        power = read_power(args.power)
        print()
        print(f"{'flavour':<24} {'leakage_mw':>11} {'total_mw':>10}")
        for group in ("R", "L", "SL", "macros"):
            leakage, whole = power.get(group, (0.0, 0.0))
            print(f"{group:<24} {leakage * 1e3:>11.4f} {whole * 1e3:>10.3f}")
        leakage = sum(value[0] for value in power.values())
        whole = sum(value[1] for value in power.values())
        print(f"{'all':<24} {leakage * 1e3:>11.4f} {whole * 1e3:>10.3f}")


if __name__ == "__main__":
    main()
