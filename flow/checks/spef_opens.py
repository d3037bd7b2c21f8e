#!/usr/bin/env python3
"""Nets that an extraction shows unrouted or in pieces.

    spef_opens.py SPEF [--nets FILE]
    spef_opens.py --self-test FOLDER

Each *D_NET's resistors join its nodes; the net is whole when every pin of
its *CONN section lies in one group of nodes joined so. A net with two or
more pins that no resistor joins, or whose pins fall into two or more
groups, is listed as "in pieces". With --nets, each net named in FILE (one
name a line: the nets with a driver and a load) that has no *D_NET at all
is listed as "unrouted". Each fault is a line starting with FAIL, and the
last line says PASS or FAIL; the exit status is 1 on any fault.

A line that the parser does not know, a file without a *D_NET, or a *D_NET
that does not end is an error (exit status 2), never a pass.

--self-test writes a whole net, a net cut in two, and a net of a list that
the file lacks into FOLDER, and fails unless the check passes the first and
fails the other two.
"""
import os
import re
import sys

HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}


class SpefError(Exception):
    pass


class Groups:
    """Union-find over node names."""

    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def read(path):
    """Yields (net name, pins, resistor pairs) for each *D_NET, names mapped."""
    names = {}
    section = None
    net = None
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{number}: *D_NET inside net {net[0]}")
                if len(words) < 3:
                    raise SpefError(f"{path}:{number}: short *D_NET line")
                net = (plain(names.get(words[1], words[1])), [], [])
                section = None
                continue
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {key} outside a net")
                section = key
                continue
            if key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                yield net
                net = None
                section = None
                continue
            if net is None:
                if key in HEADER_KEYS:
                    continue
                if section == "map" and len(words) == 2 and key.startswith("*"):
                    names[key] = words[1]
                    continue
                if section == "ports" and (key.startswith("*") or re.match(r"\S+$", key)):
                    continue
                raise SpefError(f"{path}:{number}: line not understood: {line}")
            if section == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3:
                    raise SpefError(f"{path}:{number}: *CONN line not understood: {line}")
                net[1].append(map_node(words[1], names))
            elif section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: *RES line not understood: {line}")
                net[2].append((map_node(words[1], names), map_node(words[2], names)))
            elif section in ("*CAP", "*INDUC"):
                if len(words) not in (3, 4):
                    raise SpefError(f"{path}:{number}: {section} line not understood: {line}")
            else:
                raise SpefError(f"{path}:{number}: line not understood: {line}")
    if net is not None:
        raise SpefError(f"{path}: net {net[0]} has no *END")


def plain(name):
    """A name without SPEF's escapes, as the database writes it unescaped."""
    return name.replace("\\", "")


def map_node(node, names):
    """A node is a mapped name, or a mapped name with ':' and a pin or index."""
    head, sep, tail = node.partition(":")
    return plain(names.get(head, head)) + sep + tail


def faults(path, listed=None):
    faults = []
    seen = set()
    for name, pins, resistors in read(path):
        seen.add(name)
        if len(pins) < 2:
            continue
        groups = Groups()
        for a, b in resistors:
            groups.join(a, b)
        roots = {groups.find(pin) for pin in pins}
        if len(roots) > 1:
            faults.append(f"net {name} in pieces: {len(pins)} pins in {len(roots)} groups")
    if not seen:
        raise SpefError(f"{path}: no *D_NET")
    for name in listed or []:
        if name not in seen:
            faults.append(f"net {name} unrouted: no *D_NET")
    return faults, len(seen)


def check(path, nets_file=None):
    listed = None
    if nets_file is not None:
        with open(nets_file) as names:
            listed = [plain(line.strip()) for line in names if line.strip()]
        if not listed:
            raise SpefError(f"{nets_file}: no net listed")
    found, count = faults(path, listed)
    for line in found:
        print(f"FAIL spef_opens: {line}")
    status = "FAIL" if found else "PASS"
    print(f"{status} spef_opens: {path}: {count} nets, {len(found)} unrouted or in pieces")
    return 1 if found else 0


CASE_HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "cases"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 u1
*3 u2
*4 u3
*5 u_x\\.bus\\[0\\]

*D_NET *5 0.001
*CONN
*I *2:L_LO O
*I *3:B I
*CAP
1 *5:1 0.001
*RES
1 *2:L_LO *5:1 0.1
2 *5:1 *3:B 0.1
*END

"""


def case_net(cut):
    # a tie output u1:L_HI to two inputs; "cut" leaves u3's wire an island
    join = "4 *1:4 *4:A 0.1" if cut else "4 *1:3 *4:A 0.1"
    return f"""*D_NET *1 0.01
*CONN
*I *2:L_HI O
*I *3:A I
*I *4:A I
*CAP
1 *1:1 0.002
2 *1:2 0.003
*RES
1 *2:L_HI *1:1 0.1
2 *1:1 *1:2 0.4
3 *1:2 *1:3 0.5
5 *1:2 *3:A 0.1
{join}
*END

"""


def self_test(folder):
    os.makedirs(folder, exist_ok=True)
    cases = {"whole": case_net(False), "cut": case_net(True)}
    for name, text in cases.items():
        with open(os.path.join(folder, f"{name}.spef"), "w") as out:
            out.write(CASE_HEAD + text)
    listed = os.path.join(folder, "nets.txt")
    with open(listed, "w") as out:
        out.write("n1\nu_x.bus[0]\nn2\n")
    results = {
        "whole": check(os.path.join(folder, "whole.spef")),
        "cut": check(os.path.join(folder, "cut.spef")),
        "unrouted": check(os.path.join(folder, "whole.spef"), listed),
    }
    wanted = {"whole": 0, "cut": 1, "unrouted": 1}
    wrong = [name for name in wanted if results[name] != wanted[name]]
    # the escaped name is found under its plain name; only n2 is missing
    found, _ = faults(os.path.join(folder, "whole.spef"), ["n1", "u_x.bus[0]", "n2"])
    if found != ["net n2 unrouted: no *D_NET"]:
        wrong.append("names")
    try:
        bad = os.path.join(folder, "garbled.spef")
        with open(bad, "w") as out:
            out.write(CASE_HEAD + case_net(False).replace("*RES", "*RESISTORS"))
        check(bad)
        wrong.append("garbled")
    except SpefError:
        pass
    if wrong:
        print(f"FAIL spef_opens self-test: wrong verdict on {', '.join(wrong)}")
        return 1
    print("PASS spef_opens self-test: the whole net passes; the cut net, the unrouted net and a garbled file fail")
    return 0


def main(argv):
    if len(argv) == 3 and argv[1] == "--self-test":
        return self_test(argv[2])
    if len(argv) == 2:
        return check(argv[1])
    if len(argv) == 4 and argv[2] == "--nets":
        return check(argv[1], argv[3])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (SpefError, OSError) as error:
        print(f"FAIL spef_opens: {error}")
        sys.exit(2)
