#!/usr/bin/env python3
# writes a module ldt with bus ports around a netlist whose ports are single
# bits (the netlist's module renamed to ldt_netlist): bus_wrapper.py NETLIST OUTPUT
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bus_wrapper.py NETLIST OUTPUT")

ports = {}
in_top = False
for line in open(sys.argv[1]):
    text = line.strip()
    if text.startswith("module "):
        in_top = re.match(r"module\s+ldt\b", text) is not None
        continue
    if not in_top:
        continue
    if text == "endmodule":
        break
    match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?\\?([A-Za-z_]\w*)(\[(\d+)\])?\s*;", text)
    if match:
        direction, _, high, low, name, _, bit = match.groups()
        entry = ports.setdefault(name, [direction, set(), bit is not None])
        if bit is not None:
            entry[1].add(int(bit))
        elif high is not None:
            entry[1].update(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    elif re.match(r"(input|output|inout)\b", text):
        sys.exit(f"ERROR: unparsed port line: {text}")
if not ports:
    sys.exit(f"ERROR: no module ldt with ports in {sys.argv[1]}")

declarations = []
connections = []
for name, (direction, bits, by_bit) in sorted(ports.items()):
    kind = "wire" if direction != "input" else "logic"
    if bits:
        declarations.append(f"  {direction} {kind} [{max(bits)}:0] {name}")
    if by_bit:
        connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in sorted(bits)]
    else:
        if not bits:
            declarations.append(f"  {direction} {kind} {name}")
        connections.append(f"    .{name}({name})")

with open(sys.argv[2], "w") as out:
    out.write("module ldt (\n" + ",\n".join(declarations) + "\n);\n\n")
    out.write("  ldt_netlist netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
