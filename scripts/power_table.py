#!/usr/bin/env python3
"""Workload power by part and static drop from a sign-off report, beside a
reference release's figures.

The sign-off measures power and drop in one mode, the mode of its locked
[power] table, on a workload that runs clk_core on clk_a. The other rate mode
is estimated from it: every part but leakage scales with the clk_core rate,
since the workload does the same work in every cycle, and the drop scales with
the total current.
"""

import argparse
import csv
import json
import sys

PARTS = ["macro", "clock", "sequential", "combinational"]


def fail(message):
    print(f"power table: {message}")
    sys.exit(1)


def report_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    return figures


def reference_figures(path, name, recorded):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == name:
                figures[row["figure"]] = float(row["value"])
    for item in recorded:
        key, _, value = item.partition("=")
        figures[key] = float(value)
    return figures


def need(figures, key, source):
    if key not in figures:
        fail(f"{source} has no {key}")
    return float(figures[key])


def column(figures, source, period_ns, mode_b_period_ns):
    total = need(figures, "power_mw", source)
    leakage = need(figures, "leakage_power_mw", source)
    parts = {part: need(figures, f"{part}_power_mw", source) for part in PARTS}
    if abs(sum(parts.values()) - total) > 0.02 * total:
        fail(f"{source}: the parts add up to {sum(parts.values()):.2f} mW, not {total:.2f} mW")
    ratio = period_ns / mode_b_period_ns
    total_b = (total - leakage) * ratio + leakage
    result = {
        "power_mw": total,
        "leakage_power_mw": leakage,
        "macro_share_pct": 100.0 * parts["macro"] / total,
        "power_b_mw": total_b,
        "macro_b_mw": parts["macro"] * ratio,
        "macro_b_share_pct": 100.0 * parts["macro"] * ratio / total_b,
    }
    result.update({f"{part}_power_mw": value for part, value in parts.items()})
    drop = figures.get("ir_drop_pct")
    if drop is not None:
        result["ir_drop_pct"] = float(drop)
        result["ir_drop_b_pct"] = float(drop) * total_b / total
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the grade's sign-off report.json")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_a of the grade")
    parser.add_argument("--mode-b-period-ns", type=float, required=True, help="clk_b")
    parser.add_argument("--reference", required=True, help="recorded sign-off figures (runs/signoff.csv)")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--release", default="release 3.0", help="the grade's column heading")
    parser.add_argument("--reference-release", default="release 2.1", help="the reference's column heading")
    parser.add_argument("--reference-period-ns", type=float, required=True)
    parser.add_argument("--recorded", nargs="*", default=[],
                        help="FIGURE=VALUE of the reference run that the table does not hold")
    args = parser.parse_args()

    grade = column(report_figures(args.report), args.report, args.period_ns, args.mode_b_period_ns)
    reference = column(reference_figures(args.reference, args.reference_name, args.recorded),
                       args.reference_name, args.reference_period_ns, args.mode_b_period_ns)

    rows = [
        ("workload power, func_A (mW)", "power_mw", "{:.2f}"),
        ("  SRAMs (mW)", "macro_power_mw", "{:.2f}"),
        ("  clock network (mW)", "clock_power_mw", "{:.2f}"),
        ("  registers (mW)", "sequential_power_mw", "{:.2f}"),
        ("  logic (mW)", "combinational_power_mw", "{:.2f}"),
        ("  leakage, within the above (mW)", "leakage_power_mw", "{:.2f}"),
        ("SRAM share, func_A (%)", "macro_share_pct", "{:.1f}"),
        ("power, func_B, estimate (mW)", "power_b_mw", "{:.2f}"),
        ("  SRAMs, func_B, estimate (mW)", "macro_b_mw", "{:.2f}"),
        ("SRAM share, func_B, estimate (%)", "macro_b_share_pct", "{:.1f}"),
        ("worst static drop, func_A (%)", "ir_drop_pct", "{:.2f}"),
        ("worst static drop, func_B, estimate (%)", "ir_drop_b_pct", "{:.2f}"),
    ]
    print(f"{'figure':42} {args.release:>12} {args.reference_release:>12}")
    for label, key, form in rows:
        cells = [form.format(col[key]) if key in col else "not recorded" for col in (grade, reference)]
        print(f"{label:42} {cells[0]:>12} {cells[1]:>12}")
    for key in ("power_mw", "macro_share_pct", "power_b_mw", "macro_b_share_pct", "ir_drop_pct", "ir_drop_b_pct"):
        if key in grade:
            print(f"FIGURE power {key} {grade[key]:.3f}")
    if "ir_drop_pct" not in grade:
        fail(f"{args.report} has no ir_drop_pct")


if __name__ == "__main__":
    main()
