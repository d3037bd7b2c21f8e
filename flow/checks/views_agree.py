#!/usr/bin/env python3
# views_agree.py VIEWS_DIR: the hand-off views name the same ports, with the
# same directions and bus widths, each SDC stands alone, and the scan chain
# files agree with them
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "mbist")
# mbist is timed with the func models
MODEL_MODES = ("func", "shift", "capture")
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
EDGES = ("west", "south", "east", "north")
BIT = re.compile(r"(.+)\[(\d+)\]$")
failures = []


class Unreadable(Exception):
    pass


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path.name} is missing or empty")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path.name}: {error}")


def first_lines(path, marker):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path.name} is missing or empty")
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(marker):
                return lines
            lines.append(line.rstrip("\n"))
    raise Unreadable(f"{path.name}: no {marker} line")


def buses(bits, source):
    """{port: (direction, msb, lsb)} from {bit name: direction}"""
    groups = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append((index, direction))
    ports = {}
    for base, members in groups.items():
        directions = {direction for _, direction in members}
        indices = [index for index, _ in members]
        if len(directions) != 1:
            fail(f"{source}: bits of {base} differ in direction")
        if None in indices:
            if len(indices) != 1:
                fail(f"{source}: {base} is both a bit and a bus")
            ports[base] = (directions.pop(), None, None)
            continue
        if sorted(indices) != list(range(min(indices), max(indices) + 1)):
            fail(f"{source}: bits of {base} are not contiguous")
        ports[base] = (directions.pop(), max(indices), min(indices))
    return ports


def read_lef(path):
    signals, supplies, size = {}, {}, None
    pin, direction, use, ports = None, None, None, 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if pin is None:
            if key == "PIN":
                pin, direction, use, ports = words[1], None, "SIGNAL", 0
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO",
                             "FOREIGN", "CLASS", "OBS", "LAYER", "RECT"):
                raise Unreadable(f"{path.name}:{number}: unparsed line: {line.strip()}")
            continue
        if key == "DIRECTION":
            direction = words[1].lower()
        elif key == "USE":
            use = words[1]
        elif key == "PORT":
            ports += 1
        elif key == "END" and len(words) > 1 and words[1] == pin:
            if direction is None or not ports:
                raise Unreadable(f"{path.name}: pin {pin} has no direction or no shape")
            if use in ("POWER", "GROUND"):
                supplies[pin] = ports
            else:
                signals[pin] = direction
            pin = None
        elif key not in ("LAYER", "RECT", "END", "SHAPE") and not key.startswith("ANTENNA"):
            raise Unreadable(f"{path.name}:{number}: unparsed line in pin {pin}: {line.strip()}")
    if pin is not None or size is None or not signals:
        raise Unreadable(f"{path.name}: incomplete macro")
    return signals, supplies, size


def read_verilog(path):
    text = read_text(path)
    match = re.search(r"^module ldt \(([^;]*)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path.name}: no module ldt")
    listed = {name.strip().lstrip("\\") for name in match.group(1).split(",")}
    ports, instances = {}, set()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.fullmatch(r"\[(\d+):(\d+)\]", words[1]) if len(words) == 3 else None
            if len(words) not in (2, 3) or (len(words) == 3 and not width):
                raise Unreadable(f"{path.name}: unparsed port declaration: {statement.strip()}")
            msb, lsb = (int(width.group(1)), int(width.group(2))) if width else (None, None)
            ports[words[-1].lstrip("\\")] = (words[0], msb, lsb)
        elif words[0] not in ("wire", "assign", "supply0", "supply1") and len(words) > 1:
            instances.add(words[1].lstrip("\\"))
    if set(ports) != listed:
        fail(f"{path.name}: the header and the declarations list different ports")
    return ports, instances


def read_pins(path):
    bits, along, orders = {}, {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            edge, order, name, direction, layer = words[:5]
            x, y, width, height = (float(word) for word in words[5:])
            order = int(order)
        except ValueError:
            raise Unreadable(f"{path.name}:{number}: unparsed line: {line}")
        if edge not in EDGES or direction not in ("input", "output", "inout") or name in bits:
            raise Unreadable(f"{path.name}:{number}: bad row: {line}")
        bits[name] = direction
        orders.setdefault(edge, []).append(order)
        along.setdefault(edge, []).append(y if edge in ("west", "east") else x)
    for edge, indices in orders.items():
        if indices != list(range(len(indices))) or along[edge] != sorted(along[edge]):
            fail(f"{path.name}: the {edge} edge is not in order")
    if not bits:
        raise Unreadable(f"{path.name}: no pins")
    return bits


def read_taps(path):
    taps = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            [float(word) for word in words[3:]]
        except ValueError:
            words = []
        if len(words) != 7 or words[1] not in ("north", "south"):
            raise Unreadable(f"{path.name}:{number}: unparsed line: {line}")
        taps[words[0]] = taps.get(words[0], 0) + 1
    return taps


def liberty_groups(text, source):
    """nested (kind, name, attributes, children) from Liberty text"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(?P<open>[\w.]+\s*\((?P<args>[^()]*)\)\s*\{)|(?P<close>\})|'
                       r'(?P<attribute>[\w.]+\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;?\s*\n)|'
                       r'(?P<complex>[\w.]+\s*\([^()]*\)\s*;))')
    root = ("root", "", {}, [])
    stack = [root]
    at = 0
    while at < len(text):
        if not text[at:].strip():
            break
        match = token.match(text, at)
        if not match:
            line = text[:at].count("\n") + 1
            raise Unreadable(f"{source}:{line}: unparsed Liberty: {text[at:at + 60].strip()}")
        at = match.end()
        if match.group("open"):
            kind = match.group("open").split("(")[0].strip()
            group = (kind, match.group("args").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise Unreadable(f"{source}: unbalanced braces")
        elif match.group("attribute"):
            name = match.group("attribute").split(":")[0].strip()
            stack[-1][2][name] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise Unreadable(f"{source}: unbalanced braces")
    return root


def read_liberty(path):
    root = liberty_groups(read_text(path), path.name)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path.name}: no single library")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == "ldt"]
    if len(cells) != 1:
        raise Unreadable(f"{path.name}: no cell ldt")
    ports, supplies = {}, set()
    for kind, name, attributes, children in cells[0][3]:
        if kind == "pin":
            ports[name] = (attributes.get("direction"), None, None)
        elif kind == "pg_pin":
            supplies.add(name)
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path.name}: bus {name} has no type")
            msb, lsb = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            if int(bus_type["bit_width"]) != abs(msb - lsb) + 1:
                fail(f"{path.name}: type of {name} has a wrong width")
            members = {child[1] for child in children if child[0] == "pin"}
            if members != {f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)}:
                fail(f"{path.name}: bus {name} lists other bits than its type")
            ports[name] = (attributes.get("direction"), msb, lsb)
    return library[1], ports, supplies


def sdc_commands(path):
    """(line, words, nested) for every command of a Tcl script, bracketed ones too"""
    text = read_text(path)
    commands = []

    def braced(at):
        depth, end = 1, at + 1
        while end < len(text) and depth:
            if text[end] == "\\":
                end += 2
                continue
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        if depth:
            raise Unreadable(f"{path.name}:{text.count(chr(10), 0, at) + 1}: unbalanced braces")
        return text[at + 1:end - 1], end

    def command(at, nested):
        line = text.count("\n", 0, at) + 1
        words = []
        while at < len(text):
            character = text[at]
            if text.startswith("\\\n", at) or character in " \t":
                at += 2 if character == "\\" else 1
            elif character in "\n;" and not nested:
                at += 1
                break
            elif character == "\n":
                at += 1
            elif character == "]":
                if not nested:
                    raise Unreadable(f"{path.name}:{line}: unmatched ]")
                commands.append((line, words, True))
                return at + 1
            elif character == "#" and not words and not nested:
                at = text.find("\n", at)
                at = len(text) if at < 0 else at
            elif character == "{":
                word, at = braced(at)
                words.append(word)
            elif character == '"':
                end = text.find('"', at + 1)
                if end < 0 or "[" in text[at:end]:
                    raise Unreadable(f"{path.name}:{line}: unparsed quoted word")
                words.append(text[at + 1:end])
                at = end + 1
            else:
                word = ""
                while at < len(text) and text[at] not in " \t\n;" and not (nested and text[at] == "]"):
                    if text.startswith("\\\n", at):
                        break
                    if text[at] == "[":
                        at = command(at + 1, True)
                        word += "[]"
                    elif text[at] == "\\":
                        word += text[at + 1:at + 2]
                        at += 2
                    else:
                        word += text[at]
                        at += 1
                words.append(word)
        if nested:
            raise Unreadable(f"{path.name}:{line}: unclosed [")
        if words:
            commands.append((line, words, False))
        return at

    at = 0
    while at < len(text):
        at = command(at, False)
    return commands


def check_sdc(path, netlist, instances):
    """plain SDC on the netlist's own ports and pins, sourcing nothing"""
    clocks = 0
    for line, words, nested in sdc_commands(path):
        name = words[0]
        where = f"{path.name}:{line}"
        if name == "source":
            fail(f"{where}: sources {' '.join(words[1:])}, so the view does not stand alone")
        elif name not in (SDC_QUERIES if nested else SDC_COMMANDS):
            fail(f"{where}: {name} is no SDC {'object query' if nested else 'command'}")
        clocks += name == "create_clock"
        for argument in words[1:] if name in ("get_ports", "get_pins") else ():
            if argument.startswith("-"):
                fail(f"{where}: unparsed option {argument} of {name}")
                continue
            for item in argument.split():
                if name == "get_ports":
                    base = BIT.match(item).group(1) if BIT.match(item) else item
                    if base not in netlist:
                        fail(f"{where}: port {item} not in the netlist")
                elif "/" not in item or item.rsplit("/", 1)[0] not in instances:
                    fail(f"{where}: pin {item} not in the netlist")
    if not clocks:
        fail(f"{path.name}: no clocks")


def read_spef_ports(path):
    lines = first_lines(path, "*D_NET")
    names, bits, section = {}, {}, None
    for line in lines:
        words = line.split()
        if not words or line.startswith("//"):
            continue
        if words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            continue
        if section == "*NAME_MAP" and len(words) == 2:
            names[words[0]] = words[1]
        elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
            name = names.get(words[0], words[0]).replace("\\", "")
            bits[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
        elif section in ("*PORTS", "*NAME_MAP"):
            raise Unreadable(f"{path.name}: unparsed line: {line}")
    if not bits:
        raise Unreadable(f"{path.name}: no *PORTS section")
    return bits


def read_chains(path):
    chains, inside = [], False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not inside:
            inside = text.startswith("SCANCHAINS")
            continue
        if text == "END SCANCHAINS":
            return chains
        if text.startswith("- "):
            chains.append({"start": None, "stop": None, "flops": [], "latches": []})
        elif not chains:
            raise Unreadable(f"{path.name}:{number}: line outside a chain")
        elif re.fullmatch(r"\+ (START|STOP) PIN \S+( ;)?", text):
            words = text.split()
            chains[-1][words[1].lower()] = words[3].replace("\\", "")
        elif text == "+ ORDERED":
            continue
        elif re.fullmatch(r"\S+ \( IN SCD \) \( OUT Q \)", text):
            chains[-1]["flops"].append(text.split()[0].replace("\\", ""))
        elif re.fullmatch(r"\S+ \( IN D \) \( OUT Q \)", text):
            chains[-1]["latches"].append((text.split()[0].replace("\\", ""), len(chains[-1]["flops"]) - 1))
        else:
            raise Unreadable(f"{path.name}:{number}: unparsed line: {text}")
    raise Unreadable(f"{path.name}: no complete SCANCHAINS section")


def read_chain_table(path):
    table, latches = {}, []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 5 and words[0].isdigit():
            table[int(words[0])] = (words[1], words[2], int(words[3]), int(words[4]))
        elif len(words) == 5 and words[1].isdigit() and words[2].isdigit():
            latches.append((words[0], int(words[1]), int(words[2])))
        else:
            raise Unreadable(f"{path.name}:{number}: unparsed line: {line}")
    return table, latches


def compare(reference, name, ports):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing:
        fail(f"{name}: missing ports {' '.join(missing)}")
    if extra:
        fail(f"{name}: extra ports {' '.join(extra)}")
    for port in sorted(set(reference) & set(ports)):
        if ports[port] != reference[port]:
            fail(f"{name}: {port} is {format_port(ports[port])}, the netlist has {format_port(reference[port])}")


def format_port(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def main():
    if len(sys.argv) != 2:
        print("usage: views_agree.py VIEWS_DIR")
        sys.exit(2)
    views = Path(sys.argv[1])

    # netlists are the reference
    netlist, instances = read_verilog(views / "ldt.v")
    powered, _ = read_verilog(views / "ldt_pg.v")
    supplies = {name for name, port in powered.items() if name not in netlist}
    compare(netlist, "ldt_pg.v", {name: port for name, port in powered.items() if name in netlist})
    print(f"netlist: {len(netlist)} ports, {sum(1 if p[1] is None else abs(p[1] - p[2]) + 1 for p in netlist.values())} bits,"
          f" supplies {' '.join(sorted(supplies))}")
    if not supplies or any(powered[name][0] != "inout" for name in supplies):
        fail(f"ldt_pg.v: supply ports {sorted(supplies)} missing or not inout")
    # views that list single bits give a bus as its highest and lowest bit
    ranges = {name: (port[0], max(port[1], port[2]), min(port[1], port[2])) if port[1] is not None else port
              for name, port in netlist.items()}

    # abstract, pin order, supply taps
    lef_bits, lef_supplies, size = read_lef(views / "ldt.lef")
    compare(ranges, "ldt.lef", buses(lef_bits, "ldt.lef"))
    compare(ranges, "ldt_pins.txt", buses(read_pins(views / "ldt_pins.txt"), "ldt_pins.txt"))
    taps = read_taps(views / "ldt_supply_taps.txt")
    if set(lef_supplies) != supplies or taps != lef_supplies:
        fail(f"supplies: ldt_pg.v {sorted(supplies)}, ldt.lef {lef_supplies}, ldt_supply_taps.txt {taps}")
    print(f"abstract: {size[0]} x {size[1]} um, {len(lef_bits)} signal pins, taps {taps}")

    # timing models by mode and corner, parasitics by corner
    for corner in CORNERS:
        for mode in MODEL_MODES:
            name = f"ldt_{mode}_{corner}.lib"
            library, ports, pg_pins = read_liberty(views / name)
            if library != name.removesuffix(".lib"):
                fail(f"{name}: library {library}")
            compare(netlist, name, ports)
            if pg_pins != supplies:
                fail(f"{name}: supply pins {sorted(pg_pins)}, the netlist has {sorted(supplies)}")
        name = f"ldt_{corner}.spef"
        compare(ranges, name, buses(read_spef_ports(views / name), name))
    print(f"timing models: {len(MODEL_MODES) * len(CORNERS)}, modes {' '.join(MODEL_MODES)}")

    # constraints: each mode's SDC alone, naming only the netlist's ports and pins
    for mode in MODES:
        check_sdc(views / f"ldt_{mode}.sdc", netlist, instances)
    expected = {f"ldt_{mode}_{corner}.lib" for mode in MODEL_MODES for corner in CORNERS}
    expected |= {f"ldt_{mode}.sdc" for mode in MODES}
    found = {path.name for path in views.iterdir() if path.suffix in (".lib", ".sdc")}
    if found != expected:
        fail(f"unexpected Liberty or SDC files: {' '.join(sorted(found - expected))}"
             f" missing: {' '.join(sorted(expected - found))}")

    # scan chains: ends on scan ports, the table agrees with the definition
    chains = read_chains(views / "ldt_scan_chains.def")
    table, latches = read_chain_table(views / "ldt_scan_chains.txt")
    if len(table) != len(chains):
        fail(f"ldt_scan_chains.txt has {len(table)} chains, the definition {len(chains)}")
    listed_latches = []
    for index, chain in enumerate(chains):
        for end, direction in (("start", "input"), ("stop", "output")):
            pin = chain[end] or ""
            base = BIT.match(pin).group(1) if BIT.match(pin) else pin
            if base not in netlist or netlist[base][0] != direction:
                fail(f"chain {index}: {end} pin {pin} is no {direction} port")
        row = (chain["start"], chain["stop"], len(chain["flops"]), len(chain["latches"]))
        if table.get(index) != row:
            fail(f"chain {index}: table {table.get(index)}, definition {row}")
        for element in chain["flops"] + [name for name, _ in chain["latches"]]:
            if element not in instances:
                fail(f"chain {index}: {element} not in the netlist")
        listed_latches += [(name, index, after) for name, after in chain["latches"]]
    if sorted(listed_latches) != sorted(latches):
        fail("ldt_scan_chains.txt and the definition place the lockup latches differently")
    print(f"scan: {len(chains)} chains, flops {' '.join(str(len(c['flops'])) for c in chains)},"
          f" lockup latches {len(latches)}")

    # layout
    gds = views / "ldt.gds"
    if not gds.is_file() or gds.open("rb").read(4) != b"\x00\x06\x00\x02":
        raise Unreadable("ldt.gds is missing or no GDSII stream")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")
    if failures:
        print(f"FAIL views disagree: {len(failures)} findings")
        sys.exit(1)
    print("PASS views agree")
