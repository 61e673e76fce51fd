#!/usr/bin/env python3
"""Writes short timing excerpts from a sign-off run's own reports, for runs/.

Usage: scripts/timing_excerpt.py SIGNOFF_OUT RUN_NAME OUTPUT_RST

SIGNOFF_OUT is the folder that 'signoff run --out' filled (build/signoff/lydney_mc-a). For every
mode and corner under its timing/ folder the excerpt gives, from the endpoint slacks in sta.tsv,
the worst slack, the total negative slack and the failing endpoints of the max (setup, recovery,
output) and min (hold, removal) checks, and then the worst setup path of each mode at the slow
corner, copied from that run's setup.rpt. It measures nothing itself: every figure is the sign-off
command's. A missing folder, file or slack line ends it with an error.
"""
import os
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def read_slacks(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}: unparsed slack line: {line.strip()}")
            kind, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            entry = figures.setdefault(kind, {"count": 0, "failing": 0, "tns": 0.0, "worst": None})
            entry["count"] += 1
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, check, startpoint, endpoint)
    for kind in ("max", "min"):
        if kind not in figures:
            raise ValueError(f"{path}: no {kind} slack lines")
    return figures


def worst_path(path):
    blocks, block = [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:") and block:
                blocks.append(block)
                block = []
            block.append(line.rstrip("\n"))
    if block:
        blocks.append(block)
    best = None
    for lines in blocks:
        slack_lines = [line for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
        group = [line for line in lines if line.startswith("Path Group:")]
        if not slack_lines or (group and "asynchronous" in group[0]):
            continue
        slack = float(slack_lines[0].split()[0])
        if best is None or slack < best[0]:
            best = (slack, lines)
    if best is None:
        raise ValueError(f"{path}: no path with a slack line")
    return [line for line in best[1] if line.strip()]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    root, run, target = sys.argv[1], sys.argv[2], sys.argv[3]
    out = [f"Timing by mode and corner, {run}", "=" * len(f"Timing by mode and corner, {run}"), ""]
    out += [f"Written by ``scripts/timing_excerpt.py`` from the sign-off reports of {run}",
            "(``timing/MODE/CORNER/sta.tsv`` and ``setup.rpt``). Max checks are setup, recovery and output",
            "setup; min checks are hold, removal and output hold. Slacks in ns.", ""]
    header = ("Mode", "Corner", "Setup WNS", "Setup TNS", "Setup fails", "Hold WNS", "Hold TNS", "Hold fails", "Worst setup endpoint")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = read_slacks(os.path.join(root, "timing", mode, corner, "sta.tsv"))
            setup, hold = figures["max"], figures["min"]
            rows.append((mode, corner, f"{setup['worst'][0]:+.3f}", f"{setup['tns']:.3f}", f"{setup['failing']} of {setup['count']}",
                         f"{hold['worst'][0]:+.3f}", f"{hold['tns']:.3f}", f"{hold['failing']} of {hold['count']}",
                         f"{setup['worst'][3]} ({setup['worst'][1]})"))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out += [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out += [rule, ""]
    for mode in MODES:
        lines = worst_path(os.path.join(root, "timing", mode, CORNERS[0], "setup.rpt"))
        title = f"Worst setup path, {mode}, {CORNERS[0]}"
        out += [title, "-" * len(title), "", "::", ""] + ["    " + line for line in lines] + [""]
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"timing_excerpt: {len(rows)} mode and corner rows written to {target}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"timing_excerpt: {error}")
