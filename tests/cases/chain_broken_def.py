#!/usr/bin/env python3
"""Writes a copy of a stitched DEF with the scan input of one flop in mid-chain taken off its net."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
connections = [match for match in re.finditer(r"\( (\S+) SI \)", text)]
if len(connections) < 100:
    sys.exit(f"{source}: only {len(connections)} scan inputs, so the chains are not stitched")
cut = connections[len(connections) // 2]
print(f"scan input of {cut.group(1)} taken off its net")
open(target, "w").write(text[:cut.start()] + text[cut.end():])
