#!/usr/bin/env python3
"""Copy a routed netlist with one flop cut out of a scan chain."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains", help="stitching record, one 'chain index instance' a line")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
args = parser.parse_args()

# middle of the chain
members = {}
with open(args.chains) as record:
    for line in record:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        if int(chain) == args.chain:
            members[int(position)] = name
if len(members) < 3:
    sys.exit(f"chain {args.chain} has {len(members)} flops in {args.chains}")
middle = len(members) // 2


def verilog_name(name):
    # The database escapes brackets, which an escaped Verilog identifier holds as they are.
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


with open(args.netlist) as netlist:
    text = netlist.read()


def scan_input(name):
    header = re.compile(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit(f"{len(found)} scan flops named {name} in {args.netlist}")
    end = text.index(");", found[0].end())
    pin = re.compile(r"\.SI\((.*?)\)", re.S).search(text, found[0].end(), end)
    if pin is None:
        sys.exit(f"{name} has no SI connection")
    return pin


# bypass
skipped = scan_input(members[middle])
taken = scan_input(members[middle + 1])
text = text[:taken.start(1)] + skipped.group(1) + text[taken.end(1):]
with open(args.output, "w") as output:
    output.write(text)
print(f"chain {args.chain}: flop {middle + 1} ({members[middle + 1]}) takes SI net '{skipped.group(1).strip()}'"
      f" of flop {middle} ({members[middle]}) in place of '{taken.group(1).strip()}'")
