#!/usr/bin/env python3
"""Copies a DEF with the first placed standard cell moved one site east."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
inside = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and not moved:
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and "FILLER" not in line and "TAPCELL" not in line:
                x = int(match.group(2)) + 54
                line = line[:match.start(2)] + str(x) + line[match.end(2):]
                moved = True
        writer.write(line)
if not moved:
    sys.exit("def_cell_moved: no placed cell was found")
