#!/usr/bin/env python3
"""Writes a copy of a synthesized netlist with flops added, which takes the utilization over the freeze's."""

import re
import sys

source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"{source}: no endmodule")
added = "".join(f"  DFFHQNx1_ASAP7_75t_L grown_{index} ( );\n" for index in range(count))
print(f"{count} flops added")
open(target, "w").write(text[:end] + added + text[end:])
