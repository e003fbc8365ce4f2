#!/usr/bin/env python3
"""Timing summary of one sign-off run, short enough to commit under runs/.

Reads the report.json that `signoff run` writes and prints an RST section: setup
and hold slack by mode and corner, clock arrival, skew, port skew and clock slew,
and the clocks check's items on port skew and slew. A figure that the report lacks
stops the script, so that a summary never shows a blank as a pass.

    python3 scripts/timing_summary.py build/signoff/ccs_aligner/report.json --commit 1e3786b
"""
import argparse
import json
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def figure(figures, key):
    if key not in figures:
        sys.exit(f"timing_summary: the report has no figure {key}")
    return figures[key]


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--commit", required=True, help="commit of the layout and scripts that the run judged")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
    name = report["name"]
    title = f"{name}, sign-off of {args.commit}"
    out = [title, "-" * len(title), "",
           f"Written by scripts/timing_summary.py from the run's report. Verdict {report['verdict']} "
           f"(signoff {report['version']}). Slack in ps, the worst path of each mode and corner.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figure(figures, f"setup_slack_{mode}_{corner}_ns") * 1000
            hold = figure(figures, f"hold_slack_{mode}_{corner}_ns") * 1000
            rows.append([mode, corner, f"{setup:+.1f}", f"{hold:+.1f}"])
    out += [table(rows, ["Mode", "Corner", "Setup", "Hold"]), ""]
    prefix, suffix = "clock_arrival_", "_func_SS_ns"
    clocks = sorted(key[len(prefix):-len(suffix)] for key in figures if key.startswith(prefix) and key.endswith(suffix))
    if not clocks:
        sys.exit("timing_summary: the report has no clock arrival")
    rows = []
    for clock in clocks:
        rows.append([clock] + [f"{figure(figures, f'clock_arrival_{clock}_func_{corner}_ns') * 1000:.1f}" for corner in CORNERS])
    out += [table(rows, ["Clock", "Mean arrival SS", "TT", "FF"]), ""]
    out.append(f"Register clock skew {figure(figures, 'clock_skew_ns') * 1000:.1f} ps, port skew "
               f"{figure(figures, 'port_skew_ns') * 1000:.1f} ps, clock slew {figure(figures, 'clock_slew_ps'):.1f} ps "
               f"(worst of the clocks check).")
    out.append("")
    items = [item for item in report["checks"].get("clocks", {}).get("items", [])
             if item["name"].startswith(("port_skew/func", "slew/func"))]
    if not items:
        sys.exit("timing_summary: the report has no clocks items")
    for item in items:
        out.append(f"- {item['name']}: {item['status']}, {item['text']}")
    out.append("")
    slack = report["checks"].get("slack", {}).get("items", [])
    ports = [item for item in slack if "port" in item["name"] or "input" in item["name"] or "output" in item["name"]]
    for item in ports:
        out.append(f"- {item['name']}: {item['status']}, {item['text']}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
