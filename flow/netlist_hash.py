#!/usr/bin/env python3
"""sha256 of a netlist against a recorded one: netlist_hash.py --check FILE NETLIST, or --write FILE --label TEXT."""
import argparse
import hashlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--check")
parser.add_argument("--write")
parser.add_argument("--label", help="what the recorded netlist is, for --write")
parser.add_argument("netlist")
args = parser.parse_args()
digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()
if args.write:
    if not args.label:
        sys.exit("netlist_hash.py: --write needs --label")
    with open(args.write, "w") as out:
        out.write(f"{digest}  {args.label}\n")
    sys.exit(0)
if not args.check:
    sys.exit("netlist_hash.py: --check or --write")
recorded = open(args.check).read().split()
if not recorded or len(recorded[0]) != 64:
    sys.exit(f"netlist_hash: {args.check} holds no sha256")
if digest != recorded[0]:
    print(f"netlist_hash: FAIL {args.netlist} is {digest}, not {recorded[0]}")
    sys.exit(1)
print(f"netlist_hash: {args.netlist} equals the recorded netlist ({digest[:16]})")
