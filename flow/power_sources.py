#!/usr/bin/env python3
"""Write the supply feed points of a layout into the sign-off configuration, or check them."""
import argparse
import re
import sys


def read_feeds(path):
    feeds = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"sources\.(VDD|VSS) = \[(.*)\]", line)
            if not match:
                sys.exit(f"power_sources.py: unparsed line in {path}: {line[:60]}")
            feeds[match.group(1)] = line
    for name in ("VDD", "VSS"):
        if name not in feeds:
            sys.exit(f"power_sources.py: no {name} feeds in {path}")
        if feeds[name].count('["met5"') < 2:
            sys.exit(f"power_sources.py: fewer than two {name} feeds in {path}")
    return feeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feeds")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    feeds = read_feeds(args.feeds)
    with open(args.config) as handle:
        lines = handle.read().split("\n")

    # The feed lines follow the [power] table
    stale = []
    for name in ("VDD", "VSS"):
        places = [index for index, line in enumerate(lines) if line.startswith(f"sources.{name} = ")]
        if len(places) != 1:
            sys.exit(f"power_sources.py: {args.config} has {len(places)} sources.{name} lines, not 1")
        if lines[places[0]] != feeds[name]:
            stale.append(name)
            lines[places[0]] = feeds[name]

    if args.check:
        if stale:
            sys.exit(f"power_sources.py: {args.config} feeds {' and '.join(stale)} differ from {args.feeds}")
        print(f"power_sources.py: {args.config} feeds match {args.feeds}")
        return
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_sources.py: wrote {' and '.join(stale) or 'no'} feeds into {args.config}")


if __name__ == "__main__":
    main()
