#!/usr/bin/env python3
# writes the shift testbench's include from the scan chain definition and the
# netlist: chains.py CHAINS_DEF NETLIST OUTPUT
import re
import sys
from collections import Counter

FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
TIES = {"clk": "clk", "axi_clk": "clk", "rst_n": "1'b1", "axi_rst_n": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1", "jtag_trst_n": "1'b0"}


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = []
    inside = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not inside:
            inside = text.startswith("SCANCHAINS")
            continue
        if text == "END SCANCHAINS":
            return chains
        match = re.fullmatch(r"- (\S+)", text)
        if match:
            chains.append({"name": match.group(1), "start": None, "stop": None, "elements": []})
            continue
        if not chains:
            fail(f"{path}:{number}: line outside a chain: {text}")
        chain = chains[-1]
        match = re.fullmatch(r"\+ (START|STOP) PIN (\S+)( ;)?", text)
        if match:
            chain[match.group(1).lower()] = unescape(match.group(2))
            continue
        if text == "+ ORDERED":
            continue
        match = re.fullmatch(r"(\S+) \( IN (\S+) \) \( OUT (\S+) \)", text)
        if match:
            chain["elements"].append((unescape(match.group(1)), match.group(2), match.group(3)))
            continue
        fail(f"{path}:{number}: unparsed line: {text}")
    fail(f"{path}: no complete SCANCHAINS section")


def read_netlist(path, top):
    ports = {}
    cells = {}
    in_top = False
    statement = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("module "):
            in_top = text.split()[1].split("(")[0] == top
            continue
        if not in_top:
            continue
        if text == "endmodule":
            break
        match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+|\S+?)\s*;", text)
        if match:
            ports[unescape(match.group(3).lstrip("\\"))] = (match.group(1), match.group(2))
            continue
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text)
        if match and match.group(1) not in ("wire", "assign", "module"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not ports or not cells:
        fail(f"{path}: module {top} not found or empty")
    return ports, cells


def main():
    if len(sys.argv) != 4:
        fail("usage: chains.py CHAINS_DEF NETLIST OUTPUT")
    chains = read_chains(sys.argv[1])
    ports, cells = read_netlist(sys.argv[2], "ldt")
    if not chains:
        fail("the definition has no chains")

    # chain ends on port bits, elements on scan flops and lockup latches
    lengths = []
    states = []
    inputs = {}
    outputs = {}
    for index, chain in enumerate(chains):
        for end, table in (("start", inputs), ("stop", outputs)):
            pin = chain[end]
            if pin is None or not re.fullmatch(r"scan_(in|out)\[\d+\]", pin):
                fail(f"{chain['name']}: {end} pin {pin} is no scan port bit")
            if pin not in ports and pin.split("[")[0] not in ports:
                fail(f"{chain['name']}: port {pin} not in the netlist")
            table[index] = pin
        position = 0
        for name, pin_in, pin_out in chain["elements"]:
            cell = cells.get(name)
            if cell is None:
                fail(f"{chain['name']}: {name} not in the netlist")
            if FLOP.match(cell) and (pin_in, pin_out) == ("SCD", "Q"):
                states.append(f"  assign state[{index}][{position}] = dut.{reference(name)}.Q;")
                position += 1
            elif not (LOCKUP.match(cell) and (pin_in, pin_out) == ("D", "Q")):
                fail(f"{chain['name']}: {name} is {cell} ( IN {pin_in} ) ( OUT {pin_out} )")
        lengths.append(position)

    # every scan flop of the netlist on exactly one chain
    listed = [name for chain in chains for name, _, _ in chain["elements"]]
    twice = sorted(name for name, count in Counter(listed).items() if count > 1)
    if twice:
        fail(f"listed twice in the definition: {' '.join(twice[:5])}")
    unlisted = sorted(set(name for name, cell in cells.items() if FLOP.match(cell)) - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flops on no chain: {' '.join(unlisted[:5])}")

    # design instance: scan ports by bit, the shift mode's controls, other inputs low
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        bus = re.sub(r"\[\d+\]$", "", name)
        if name in TIES:
            value = TIES[name]
        elif bus in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0" if width else "1'b0"
        else:
            value = ""
        connections.append(f"    .{reference(name)}({value})")
    missing = [name for name in TIES if name not in ports]
    if missing:
        fail(f"netlist lacks the ports {' '.join(missing)}")

    with open(sys.argv[3], "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n\n")
        bits = 1 + max(int(re.search(r"\d+", pin).group()) for pin in [*inputs.values(), *outputs.values()])
        out.write("localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(re.search(r"\d+", inputs[i]).group() for i in range(len(chains))) + "};\n")
        out.write("localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(re.search(r"\d+", outputs[i]).group() for i in range(len(chains))) + "};\n\n")
        out.write(f"logic [{bits - 1}:0] scan_in;\nwire [{bits - 1}:0] scan_out;\n")
        out.write("logic [LONGEST-1:0] state [CHAINS];\n\n")
        out.write("ldt dut (\n" + ",\n".join(connections) + "\n);\n\n")
        out.write("\n".join(states) + "\n")
    print(f"chains {len(chains)}, flops {' '.join(map(str, lengths))}, "
          f"lockup latches {sum(len(c['elements']) for c in chains) - sum(lengths)}")


main()
