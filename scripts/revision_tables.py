#!/usr/bin/env python3
"""Tables of the revision note from sign-off reports and the flow's reports.

usage: scripts/revision_tables.py --out doc/revision_tables.rst \
           --revision "134.4 MHz base:base12:COMMIT:build/signoff/aisd:build/aisd" \
           --revision "134.4 MHz flight:flight12:COMMIT:build/signoff/aisd_flight:build/aisd_flight" \
           --core-slew "134.4 MHz base:build/slew/aisd" --core-slew "134.4 MHz flight:build/slew/aisd_flight"
"""
import argparse
import csv
import filecmp
import glob
import json
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SETUP_KINDS = ["setup", "output_setup", "recovery"]
HOLD_KINDS = ["hold", "output_hold", "removal"]
CORE_SLEW_FIELDS = ["mode", "corner", "sdc_max_transition", "core_pin", "core_net", "core_slew", "core_limit", "database",
                    "parasitics"]


def fail(message):
    print(f"revision_tables: {message}", file=sys.stderr)
    sys.exit(1)


def items(report, check):
    if check not in report["checks"]:
        fail(f"no check {check} in the report")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def number(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        fail(f"cannot read {what} from '{text}'")
    return float(match.group(1))


def worst(slack_items, kinds, mode, corner):
    values = []
    for kind in kinds:
        name = f"{kind}/{mode}/{corner}"
        if name not in slack_items:
            fail(f"no slack item {name}")
        values.append(number(slack_items[name]["text"], r"^(-?[0-9.e-]+) ns", name))
    return min(values)


def hold_share(build):
    path = f"{build}/reports/6_final.hold.txt"
    try:
        text = open(path).read()
    except OSError:
        fail(f"cannot read {path}")
    match = re.search(r"hold cells (\d+), (\d+) um2, ([0-9.]+)% of", text)
    if not match:
        fail(f"cannot read the hold share from {path}")
    return int(match.group(1)), int(match.group(2)), float(match.group(3))


def core_slews(directory, signoff_dir, build):
    found = {}
    databases = set()
    for path in sorted(glob.glob(f"{directory}/*.tsv")):
        with open(path, newline="") as handle:
            lines = list(csv.DictReader(handle, delimiter="\t"))
        if len(lines) != 1 or any(field not in lines[0] or not lines[0][field] for field in CORE_SLEW_FIELDS):
            fail(f"{path} is not one line of scripts/core_slew.tcl")
        line = lines[0]
        key = (line["mode"], line["corner"])
        if key in found:
            fail(f"{path} repeats {key[0]} {key[1]}")
        parasitics = os.path.realpath(os.path.join(signoff_dir, "parasitics"))
        if os.path.dirname(os.path.realpath(line["parasitics"])) != parasitics:
            fail(f"{path} was timed on {line['parasitics']}, not on an extraction in {parasitics}")
        databases.add(line["database"])
        try:
            for field in ("sdc_max_transition", "core_slew", "core_limit"):
                line[field] = float(line[field])
        except ValueError:
            fail(f"cannot read the figures of {path}")
        found[key] = line
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in found]
    if missing:
        fail(f"no core-net transition in {directory} for {', '.join(missing)}")
    for database in databases:
        try:
            same = filecmp.cmp(database, f"{build}/6_final.odb", shallow=False)
        except OSError as error:
            fail(f"cannot compare the databases: {error}")
        if not same:
            fail(f"{directory} was timed on {database}, which differs from {build}/6_final.odb")
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def revision(spec, slew_dirs):
    try:
        label, run, commit, signoff_dir, build = spec.split(":")
    except ValueError:
        fail(f"a revision is LABEL:RUN:COMMIT:SIGNOFF_DIR:BUILD, not '{spec}'")
    if label not in slew_dirs:
        fail(f"no --core-slew for {label}")
    core = core_slews(slew_dirs[label], signoff_dir, build)
    try:
        report = json.load(open(f"{signoff_dir}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {signoff_dir}/report.json: {error}")
    slack_items = items(report, "slack")
    electrical = items(report, "electrical")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            slew_item = electrical.get(f"slew/{mode}/{corner}")
            if slew_item is None:
                fail(f"no electrical item slew/{mode}/{corner}")
            over = int(number(slew_item["text"], r"^(\d+) pins over", "slew pins over"))
            slew = number(slew_item["text"], r"worst \S+ ([0-9.]+) ns", "worst slew")
            limit = number(slew_item["text"], r"\(at most ([0-9.]+)\)", "slew limit")
            line = core[(mode, corner)]
            rows.append([mode, corner.split("_")[0], f"{worst(slack_items, SETUP_KINDS, mode, corner):+.3f}",
                         f"{worst(slack_items, HOLD_KINDS, mode, corner):+.3f}",
                         f"{line['core_slew']:.3f} of {line['core_limit']:.3f}", f"{slew:.3f} of {limit:.3f}", over])
    count, area, share = hold_share(build)
    worst_core = min((core[(mode, corner)] for mode in MODES for corner in CORNERS),
                     key=lambda line: line["core_limit"] - line["core_slew"])
    heading = f"{label[:1].upper()}{label[1:]} revision"
    lines = [heading, "-" * len(heading), "",
             f"Sign-off run ``{run}`` at commit {commit}, verdict {report.get('verdict')}. Hold cells: {count}, "
             f"{area:,} um2, {share:.2f}% of the cell area.", "",
             f"The worst transition on a core net is {worst_core['core_slew']:.3f} ns against the constraint of "
             f"{worst_core['sdc_max_transition']:g} ns, in {worst_core['mode']} mode at the "
             f"{worst_core['corner'].split('_')[0]} corner (pin ``{worst_core['core_pin']}``, net "
             f"``{worst_core['core_net']}``). It is timed by ``scripts/core_slew.tcl`` on the final database with the "
             f"extraction of ``{run}``.", "",
             table(["Mode", "Corner", "Setup WNS (ns)", "Hold WNS (ns)", "Core-net transition (ns)",
                    "Transition nearest its limit (ns)", "Pins over"], rows)]
    figures = report.get("figures", {})
    if "cells_added" in figures:
        base = figures.get("placed_cells")
        changes = [[name, int(figures[name])] for name in ("cells_added", "cells_resized", "cells_moved", "cells_removed")
                   if name in figures]
        if len(changes) < 3:
            fail("the change figures are incomplete")
        lines += ["", "Change against the base:", "", table(["Figure", "Cells"], changes)]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", action="append", required=True)
    parser.add_argument("--core-slew", action="append", required=True)
    arguments = parser.parse_args()
    slew_dirs = {}
    for spec in arguments.core_slew:
        label, _, directory = spec.partition(":")
        if not directory:
            fail(f"a core-slew folder is LABEL:DIR, not '{spec}'")
        slew_dirs[label] = directory
    text = (".. generated by scripts/revision_tables.py from the sign-off reports, the flow's hold report and the "
            "tables of scripts/core_slew.tcl\n\n")
    text += "\n\n".join(revision(spec, slew_dirs) for spec in arguments.revision) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
