#!/usr/bin/env python3
"""Writes a copy of a block's Liberty model with every value of one pin's timing table moved."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the moved group, such as setup_rising")
parser.add_argument("--add", type=float, required=True, help="ps added to each value")
args = parser.parse_args()

text = open(args.source).read()
pin = re.search(rf'pin\("{re.escape(args.pin)}"\)\s*\{{', text)
if not pin:
    sys.exit(f"{args.source} has no pin {args.pin}")
group = re.compile(rf"timing_type\s*:\s*{args.type}\s*;")
found = group.search(text, pin.end())
following = text.find('pin("', pin.end())
if not found or (following >= 0 and found.start() > following):
    sys.exit(f"pin {args.pin} has no {args.type} group")
end = text.find("\n      }\n", found.end())
block = text[found.end():end]
number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
moved = re.sub(r"values\(.*?\);",
               lambda table: number.sub(lambda value: f"{float(value.group()) + args.add:g}", table.group()),
               block, flags=re.S)
if moved == block:
    sys.exit(f"the {args.type} group of {args.pin} holds no values")
open(args.target, "w").write(text[:found.end()] + moved + text[end:])
print(f"{args.type} of {args.pin} moved by {args.add:g} ps")
