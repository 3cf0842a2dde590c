#!/usr/bin/env python3
"""Writes a copy of a placed DEF whose die is one site wider than the frozen outline."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
if not die:
    sys.exit(f"{source}: no DIEAREA")
points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
right = max(int(x) for x, _ in points)
moved = " ".join(f"( {int(x) + 54 if int(x) == right else x} {y} )" for x, y in points)
print(f"die widened by 54 units at x = {right}")
open(target, "w").write(text[:die.start(1)] + moved + " " + text[die.end(1):])
