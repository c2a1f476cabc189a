#!/usr/bin/env python3
import argparse
import json
import sys
import textwrap

CHANGES = [
    ("cells_added", "cells added", "max_added"),
    ("cells_removed", "cells removed", None),
    ("cells_resized", "cells resized", None),
    ("cells_moved", "cells moved", "max_moved"),
    ("nets_rerouted", "nets rerouted", None),
]

# name, label, digits, scale
FIGURES = [
    ("setup_slack_ns", "setup slack (ps)", 1, 1000.0),
    ("hold_slack_ns", "hold slack (ps)", 1, 1000.0),
    ("ir_drop_pct", "IR drop (%)", 2, 1.0),
    ("power_mw", "power (mW)", 2, 1.0),
]


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {path}: {error}")
    if not isinstance(report.get("figures"), dict):
        sys.exit(f"FAIL {path}: no figures")
    return report


def figure(report, path, name, missing):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        missing.append(f"{path}: {name}")
        return None
    return float(value)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved", type=int, default=400)
    args = parser.parse_args()
    limits = {"max_added": args.max_added, "max_moved": args.max_moved}

    base = read_report(args.base)
    eco = read_report(args.eco)
    missing = []
    changes = {name: figure(eco, args.eco, name, missing) for name, _, _ in CHANGES}
    before = {name: figure(base, args.base, name, missing) for name, _, _, _ in FIGURES}
    after = {name: figure(eco, args.eco, name, missing) for name, _, _, _ in FIGURES}
    if missing:
        for item in missing:
            print(f"FAIL missing figure {item}")
        sys.exit(1)

    over = []
    change_rows = []
    for name, label, limit in CHANGES:
        count = int(changes[name])
        if limit is None:
            change_rows.append([label, f"{count:,}", "none", "-"])
            continue
        within = count <= limits[limit]
        if not within:
            over.append(f"{label}: {count} over {limits[limit]}")
        change_rows.append([label, f"{count:,}", f"{limits[limit]:,}", "within" if within else "over"])

    figure_rows = []
    for name, label, digits, scale in FIGURES:
        old = before[name] * scale
        new = after[name] * scale
        figure_rows.append([label, f"{old:.{digits}f}", f"{new:.{digits}f}", f"{new - old:+.{digits}f}"])

    base_name = base.get("name", args.base)
    eco_name = eco.get("name", args.eco)
    title = "ECO delta"
    opening = (
        f"The ``eco`` revision of the band partition is compared with ``base`` from the sign-off runs "
        f"``{base_name}`` (verdict {base.get('verdict', 'unknown')}) and ``{eco_name}`` "
        f"(verdict {eco.get('verdict', 'unknown')}). The counts are those of one partition against its "
        "routed base database, and each of the four instances at the top carries the same change. "
        "The limits are those of the specification, Revisions."
    )
    lines = [title, "=" * len(title), "", textwrap.fill(opening, 78), ""]
    lines += table(["Change", "Count", "Limit", "Result"], change_rows)
    lines += [
        "Slack is the worst over both modes and the three corners. The SRAMs have a",
        "typical view only, so a slack whose path starts or ends at an SRAM is an",
        "estimate at SS and FF. Power and IR drop rest on that view and on the",
        "SRAMs' assumed power, so they are estimates too.",
        "",
    ]
    lines += table(["Figure", "base", "eco", "Change"], figure_rows)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))

    for item in over:
        print(f"FAIL {item}")
    if over:
        sys.exit(1)
    print(f"PASS {args.out}: every change within its limit")


if __name__ == "__main__":
    main()
