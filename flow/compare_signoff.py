import argparse
import json
import sys

ROWS = [
    ("setup slack, func SS (ns)", "setup_slack_func_SS_ns", "{:+.3f}"),
    ("setup slack, func TT (ns)", "setup_slack_func_TT_ns", "{:+.3f}"),
    ("setup slack, func FF (ns)", "setup_slack_func_FF_ns", "{:+.3f}"),
    ("hold slack, func SS (ns)", "hold_slack_func_SS_ns", "{:+.3f}"),
    ("hold slack, func TT (ns)", "hold_slack_func_TT_ns", "{:+.3f}"),
    ("hold slack, func FF (ns)", "hold_slack_func_FF_ns", "{:+.3f}"),
    ("setup slack, shift SS (ns)", "setup_slack_shift_SS_ns", "{:+.3f}"),
    ("hold slack, shift FF (ns)", "hold_slack_shift_FF_ns", "{:+.3f}"),
    ("clk_core mean arrival, SS (ps)", "clock_arrival_clk_core_func_SS_ns", "ps"),
    ("clk_core mean arrival, FF (ps)", "clock_arrival_clk_core_func_FF_ns", "ps"),
    ("cells placed", "placed_cells", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.1f}"),
    ("wire length (um)", "wire_length_um", "{:,.0f}"),
    ("router violations", "router_violations", "{:.0f}"),
    ("workload power at TT (mW)", "power_mw", "{:.2f}"),
    ("leakage at TT (mW)", "leakage_power_mw", "{:.3f}"),
    ("clock power (mW)", "clock_power_mw", "{:.2f}"),
    ("macro power (mW)", "macro_power_mw", "{:.2f}"),
    ("static IR drop, worst rail (%)", "ir_drop_pct", "{:.2f}"),
    ("DRC violations", "drc_violations", "{:.0f}"),
]


def load(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_signoff: cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"compare_signoff: {path} has no figures")
    return report, figures


def cell(figures, key, form, path):
    if key not in figures or figures[key] is None:
        sys.exit(f"compare_signoff: {path} has no figure {key}")
    value = figures[key]
    if form == "ps":
        return f"{value * 1000:.1f}"
    return form.format(value)


def main():
    parser = argparse.ArgumentParser(description="Main sign-off figures of two runs side by side, as a reStructuredText table.")
    parser.add_argument("before", help="report.json of the first run")
    parser.add_argument("after", help="report.json of the second run")
    parser.add_argument("--titles", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before_report, before = load(args.before)
    after_report, after = load(args.after)
    lines = [("verdict", before_report.get("verdict", "?"), after_report.get("verdict", "?"))]
    lines.append(("clk_core period (ns)", f"{before.get('period_clk_core_ns', 0):.3f}", f"{after.get('period_clk_core_ns', 0):.3f}"))
    for title, key, form in ROWS:
        lines.append((title, cell(before, key, form, args.before), cell(after, key, form, args.after)))

    widths = [max(len(str(row[index])) for row in lines + [("figure", *args.titles)]) for index in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("figure", *args.titles), widths)))
    print(rule)
    for row in lines:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
