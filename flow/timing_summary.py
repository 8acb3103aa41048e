#!/usr/bin/env python3
"""Timing summary of one revision from its sign-off report: timing_summary.py REPORT_DIR REVISION OUTPUT"""
import json
import os
import re
import sys


class MissingSection(Exception):
    pass


def check(report, name):
    checks = report.get("checks")
    if not isinstance(checks, dict) or name not in checks:
        raise MissingSection(f"the report has no {name} check (run it without --only, or with {name})")
    return checks[name]


def items(report, name, pattern):
    found = [item for item in check(report, name).get("items", []) if re.fullmatch(pattern, item.get("name", ""))]
    if not found:
        raise MissingSection(f"the {name} check has no item {pattern}")
    return found


def status(item):
    return "open" if item["status"] == "fail" and item.get("pending") else item["status"]


def summary(report_dir, revision):
    path = os.path.join(report_dir, "report.json")
    if not os.path.isfile(path):
        raise MissingSection(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("version", "name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise MissingSection(f"{path} has no {key}")

    # Worst setup and hold of each mode and corner
    slack_items = {item["name"]: item for item in items(report, "slack", r"(setup|hold)/\w+/\w+")}
    slacks = {}
    for name in slack_items:
        kind, mode, corner = name.split("/")
        figure = f"{kind}_slack_{mode}_{corner}_ns"
        if figure not in report["figures"]:
            raise MissingSection(f"the report has no figure {figure}")
        slacks.setdefault((mode, corner), {})[kind] = report["figures"][figure]
    for (mode, corner), pair in sorted(slacks.items()):
        for kind in ("setup", "hold"):
            if kind not in pair:
                raise MissingSection(f"no {kind} slack for {mode} at {corner}")

    # The respin's report also reads the base's layout, as the start of its frozen check
    layouts = [name for name in report["inputs"] if name.endswith((".def", ".odb"))
               and ("/respin/" in name) == (revision == "respin")]
    if not layouts:
        raise MissingSection(f"{path} names no layout among its inputs")
    lines = [
        f"# Timing summary of the {revision} revision, written by flow/timing_summary.py (make handoff-notes) from {path}",
        f"# Sign-off {report['version']} of {report['name']}, verdict {report['verdict']}"
        + (f", checks not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""),
        f"# Layout {layouts[0]}, sha256 {report['inputs'][layouts[0]][:16]}",
        "# Slack in ns on sign-off's own extraction, 5% OCV; open means a miss listed in signoff/pending",
        "",
        "Worst slack by mode and corner",
        "",
        f"{'mode':<6} {'corner':<14} {'setup_ns':>9} {'setup':<6} {'hold_ns':>9} {'hold':<6}",
    ]
    for (mode, corner), pair in slacks.items():
        setup = slack_items[f"setup/{mode}/{corner}"]
        hold = slack_items[f"hold/{mode}/{corner}"]
        lines.append(f"{mode:<6} {corner:<14} {pair['setup']:>9.3f} {status(setup):<6} {pair['hold']:>9.3f} {status(hold):<6}")
    lines += ["", "Worst paths that miss", ""]
    misses = [item for item in slack_items.values() if item["status"] != "pass"]
    lines += [f"{item['name']}: {item['text']}" for item in misses] or ["none"]

    # Port budgets: the constraints hold the specification's budgets, the paths to the outputs meet,
    # and the port registers sit near the mean clock arrival that the budgets count from
    lines += ["", "Port budgets", "", f"{'item':<48} {'status':<6} result"]
    for item in items(report, "sdc", r"(input_delay|output_delay)/\w+"):
        lines.append(f"{'sdc ' + item['name']:<48} {status(item):<6} {item['text']}")
    for item in items(report, "slack", r"(output_setup|output_hold)/\w+/\w+"):
        lines.append(f"{'slack ' + item['name']:<48} {status(item):<6} {item['text']}")
    for item in items(report, "clocks", r"port_skew/\w+/\w+/\w+"):
        lines.append(f"{'clocks ' + item['name']:<48} {status(item):<6} {item['text']}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report_dir, revision, output = sys.argv[1:]
    try:
        text = summary(report_dir, revision)
    except (MissingSection, KeyError, ValueError) as fault:
        sys.exit(f"timing_summary.py: {fault}")
    with open(output + ".new", "w") as handle:
        handle.write(text)
    os.replace(output + ".new", output)
    print(f"timing_summary.py: {output}")


if __name__ == "__main__":
    main()
