#!/usr/bin/env python3
"""Endpoints of flow/endpoint_slack.tcl sorted by path class and by unit.

endpoint_classes.py REPORT [--bound NS]
Prints, for each path class and then for each unit that the report holds, the endpoints under the
bound (0 by default), the worst slack, the total negative slack and the worst path with its logic depth (cells, then
buffers). Fails on a report without endpoint lines or with a line it can't read.
"""
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(-?\d+\.\d+) (\S+) (\S+) (\S+) (\d+) (\d+)$")


def unit(name):
    """Top-level instance of a pin name, or 'port' for a port."""
    if "/" not in name and "." not in name:
        return "port"
    return re.split(r"[./]", name, maxsplit=1)[0]


def path_class(end, start):
    pin = end.rsplit("/", 1)[-1] if "/" in end else ""
    start_unit, end_unit = unit(start), unit(end)
    if pin == "SCD":
        return "scan data (timed in shift)"
    if pin in ("RESET_B", "SET_B") or start_unit == "u_reset_sync":
        return "reset release"
    if "u_registers" in (start_unit, end_unit) or "u_sample_registers" in (start_unit, end_unit):
        return "AHB and crossings"
    if "u_macro/" in start:
        return "SRAM reads"
    if start_unit == "port":
        return "input ports"
    if end_unit == "port":
        return "output ports"
    if pin == "GATE":
        return "clock gate enables"
    if end_unit == "u_fft":
        return "FFT twiddle multipliers" if ".u_twiddle" in end else "FFT butterflies and delays"
    return {
        "u_resampler": "resampler taps",
        "u_unpack": "unpack window",
        "u_ifft_a": "IFFTs",
        "u_ifft_b": "IFFTs",
        "u_estimator": "estimator chain",
        "u_combiner": "combiner",
    }.get(end_unit, f"other ({end_unit})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bound", type=float, default=0.0)
    args = parser.parse_args()
    rows = []
    header = []
    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line)
                continue
            found = LINE.match(line)
            if not found:
                sys.exit(f"endpoint_classes: {args.report}:{number}: can't read '{line}'")
            slack, end, start, clock, cells, buffers = found.groups()
            rows.append((float(slack), end, start, clock, int(cells), int(buffers)))
    if not rows:
        sys.exit(f"endpoint_classes: {args.report} has no endpoint lines")
    print(header[0].lstrip("# ") if header else args.report)
    print(f"endpoints with setup slack under {args.bound:.2f} ns: "
          f"{sum(1 for row in rows if row[0] < args.bound)} of the {len(rows)} in the report")
    for title, key in (("path class", lambda row: path_class(row[1], row[2])),
                       ("unit of the endpoint", lambda row: unit(row[1]))):
        groups = defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        print()
        print(f"by {title}: endpoints under the bound, worst slack, total under the bound, worst path "
              f"(cells/buffers)")
        for name, members in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
            worst = min(members)
            under = [row for row in members if row[0] < args.bound]
            total = sum(row[0] - args.bound for row in under)
            print(f"  {name:34s} {len(under):5d} {worst[0]:8.3f} {total:10.2f}  "
                  f"{worst[2]} -> {worst[1]} ({worst[4]}/{worst[5]})")


if __name__ == "__main__":
    main()
