#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports, "
                                 "or with the data of one flop inverted.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop-port", action="append", default=[], metavar="PORT")
parser.add_argument("--invert-data", metavar="CELL",
                    help="inverter cell, with pins A and Y, put before the first flop's D pin")
parser.add_argument("--flop", metavar="TEXT", default="",
                    help="the inverted flop is the first whose instance name holds this text")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()
head, semicolon, body = text.partition(";")
if not semicolon or "module" not in head:
    sys.exit(f"{args.netlist}: no module header")

# dropped ports stay as wires
open_paren = head.index("(")
ports = [port.strip() for port in head[open_paren + 1:head.rindex(")")].split(",")]
for port in args.drop_port:
    if port not in ports:
        sys.exit(f"{args.netlist}: no port {port}")
    ports.remove(port)
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: {port} is not declared as an output")
head = head[:open_paren + 1] + ",\n    ".join(ports) + ")"

# inverted flop data
if args.invert_data:
    pin = None
    for candidate in re.finditer(r"\.D\(([^()]+)\)", body):
        start = body.rindex(";", 0, candidate.start()) + 1
        if args.flop in body[start:candidate.start()].split("(")[0]:
            pin = candidate
            break
    if not pin:
        sys.exit(f"{args.netlist}: no flop with a D pin whose name holds '{args.flop}'")
    net = pin.group(1).strip()
    if net.startswith("\\"):
        net += " "
    start = body.rindex(";", 0, pin.start()) + 1
    flop = body[start:pin.start()].split("(")[0].split(None, 1)[1].strip()
    body = (body[:pin.start()] + ".D(inverted_data)" + body[pin.end():])
    body = body.replace("endmodule",
                        f" {args.invert_data} inverted_data_driver (.A({net}), .Y(inverted_data));\n"
                        "endmodule", 1)
    body = "\n wire inverted_data;" + body
    print(f"{args.output}: data of {flop} inverted")

with open(args.output, "w") as copy:
    copy.write(head + semicolon + body)
