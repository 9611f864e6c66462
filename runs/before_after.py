# -----------------------------------------------------------------------------
# before_after.py
# Table of sign-off figures from two report.json files
# -----------------------------------------------------------------------------

import argparse
import json
import sys

FIGURES = [
    ("setup slack", "setup_slack_ns", lambda value: f"{1000 * value:+.1f} ps"),
    ("hold slack", "hold_slack_ns", lambda value: f"{1000 * value:+.1f} ps"),
    ("placed cells", "placed_cells", lambda value: f"{int(value):,}"),
    ("utilization", "utilisation_pct", lambda value: f"{value:.1f}%"),
    ("wire", "wire_length_um", lambda value: f"{value:,.0f} um"),
    ("power", "power_mw", lambda value: f"{value:.1f} mW"),
    ("static drop", "ir_drop_pct", lambda value: f"{value:.2f}%"),
    ("clock-pin slew, TT", "clock_slew_ps", lambda value: f"{value:.1f} ps"),
]


def read(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise SystemExit(f"{path}: no figures")
    return report


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures before and after, as an RST table")
    parser.add_argument("--before", required=True, help="report.json of the earlier run")
    parser.add_argument("--after", required=True, help="report.json of the later run")
    parser.add_argument("--names", nargs=2, default=("before", "after"), help="column titles")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    rows = [("Figure", *args.names)]
    for title, key, shown in FIGURES:
        values = []
        for report in (before, after):
            value = report["figures"].get(key)
            if value is None:
                raise SystemExit(f"figure {key} missing")
            values.append(shown(value))
        rows.append((title, *values))
    rows.append(("verdict", before["verdict"], after["verdict"]))

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
