#!/usr/bin/env python3
"""Antenna check on the final GDS, counting a driver or diode only from the
metal that joins it.

The kit's KLayout antenna deck counts a diode for every layer of a net once
the diode joins the net at any layer, so a gate that charges on Metal2
before a diode is joined on Metal3 passes it. This check derives a stricter
deck from the kit's at run time (nothing of the kit is kept in the
repository): the ratio of each layer counts only where no diode (or driver
diffusion) joins the gate through the layers up to that one, and the deck's
diode flag is cleared, so every gate is held to the limit without a diode
(Ant.b, Ant.d). Gates and wire inside the SRAM macros are in the GDS and are
measured with the rest.

A cumulative metal ratio up to 220 (the limit of 200 and a tenth) stands and
is listed; a higher one, or an item of any other rule, fails the check.

    antenna_strict.py GDS TOPCELL DEF WORK [THREADS]
    antenna_strict.py --self-test WORK

--self-test writes three small layouts (flow/checks/antenna_cases.py) and
expects the check to fail on a gate with a large plate and no diode, to
fail on a gate whose diode joins only above the plate, and to pass on a
gate whose diode joins on Metal1.

A missing deck or tool, a substitution that does not apply to the kit's
deck, a crash, a time-out or a report that cannot be read fails the check.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METAL_STANDING = 220.0
TIMEOUT_SECONDS = 5400

# (pattern, replacement, expected count) on the kit's deck
SUBSTITUTIONS = [
    # the diode flag is never set: every gate is held to the no-diode limits
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # the diode net is measured beside each layer as it is connected
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # a layer's area counts only where no diode joins the gate up to it
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def derive_deck(work):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    for pattern, replacement, expected in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's deck has {count} matches of /{pattern}/, not {expected}: it has changed")
    # the rule values are read beside the kit's deck
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text,
                          flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, not 1")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as out:
        out.write("# derived at run time from the kit's antenna.drc by flow/checks/antenna_strict.py\n")
        out.write(text)
    return deck


def run_deck(deck, gds, topcell, report, threads):
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    if os.path.exists(report):
        os.remove(report)
    log = report + ".log"
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS).returncode
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {TIMEOUT_SECONDS} s on {gds}")
    if status != 0:
        fail(f"klayout ended with status {status} on {gds} (log {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report for {gds}")


def read_items(report):
    """(category, (cell, gate polygon), {tag: value}) for each item of the
    report; the polygon is in the coordinates of the cell that the deck
    reports it in, which is the top cell or the cell that holds the gate"""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} cannot be read: {error}")
    items_node = root.find("items")
    if items_node is None:
        fail(f"report {report} has no items section")
    items = []
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
            else:
                fail(f"report {report}: unread value '{text}' in an item of {category}")
        if not category or not cell or polygon is None:
            fail(f"report {report}: an item without a category, a cell or a gate polygon")
        items.append((category, (cell, tuple(polygon)), values))
    return items


METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def judge(items):
    """per gate polygon: the worst metal ratio and its layer; other items"""
    gates = {}
    others = []
    for category, polygon, values in items:
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if match and match.group(1) in METAL_RATIO:
            tag = METAL_RATIO[match.group(1)]
            if tag not in values:
                fail(f"an item of {category} has no value {tag}")
            key = polygon
            ratio = values[tag]
            if key not in gates or ratio > gates[key][0]:
                gates[key] = (ratio, match.group(1))
        else:
            others.append((category, polygon, values))
    return gates, others


def read_placement(def_path):
    """component name, master and origin from the DEF, with its units"""
    placed = []
    if not def_path:
        return placed, 1.0
    units = 1.0
    in_components = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    placed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    return placed, units


def locate(gds, topcell, def_path, points):
    """the placed instance (DEF name and master) that holds each point: of
    the GDS instances whose box holds it, the largest (a macro before the
    cells over its edge), named by the DEF component of the same master
    whose box centre is nearest to the instance's"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        fail(f"no cell {topcell} in {gds}")
    placed, units = read_placement(def_path)
    by_master = {}
    for name, master, x, y in placed:
        by_master.setdefault(master, []).append((name, x / units, y / units))
    found = {}
    for point in points:
        probe = db.DPoint(*point)
        holders = [inst for inst in top.each_inst() if inst.dbbox().contains(probe)]
        if not holders:
            found[point] = "no instance"
            continue
        inst = max(holders, key=lambda each: each.dbbox().area())
        master = inst.cell.name
        box = inst.dbbox()
        size = inst.cell.dbbox()
        name = "an unnamed instance"
        best = None
        for candidate, x, y in by_master.get(master, []):
            gap = abs(x + size.width() / 2 - box.center().x) + abs(y + size.height() / 2 - box.center().y)
            if best is None or gap < best:
                best, name = gap, candidate
        found[point] = f"{name} ({master})"
    return found


def check(gds, topcell, def_path, work, threads):
    # klayout reads a relative report path from the GDS's folder
    gds, work = os.path.abspath(gds), os.path.abspath(work)
    deck = derive_deck(work)
    report = os.path.join(work, f"{topcell}_antenna.lyrdb")
    run_deck(deck, gds, topcell, report, threads)
    items = read_items(report)
    gates, others = judge(items)

    def centre(key):
        _, polygon = key
        return (sum(x for x, _ in polygon) / len(polygon), sum(y for _, y in polygon) / len(polygon))

    top_points = sorted({centre(key) for key in list(gates) + [key for _, key, _ in others] if key[0] == topcell})
    names = locate(gds, topcell, def_path, top_points) if top_points else {}

    def where(key):
        x, y = centre(key)
        if key[0] == topcell:
            return f"gate at ({x:.2f}, {y:.2f}) in {names[(x, y)]}"
        return f"gate at ({x:.2f}, {y:.2f}) of cell {key[0]}"

    failed = 0
    standing = 0
    for key, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        if ratio > METAL_STANDING:
            print(f"FAIL antenna_strict: {where(key)}: metal ratio {ratio:.1f} up to {layer}, over {METAL_STANDING:.0f}")
            failed += 1
        else:
            print(f"NOTE antenna_strict: {where(key)}: metal ratio {ratio:.1f} up to {layer}, over 200, stands up to {METAL_STANDING:.0f}")
            standing += 1
    for category, key, _ in others:
        print(f"FAIL antenna_strict: {category} {where(key)}")
        failed += 1
    summary = f"{len(items)} items, {len(gates)} gates over the metal ratio of 200 ({standing} up to {METAL_STANDING:.0f}), {len(others)} items of other rules"
    if failed:
        print(f"FAIL antenna_strict: {gds}: {failed} faults; {summary}")
        return 1
    print(f"PASS antenna_strict: {gds}: {summary}")
    return 0


def self_test(work):
    os.makedirs(work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    made = subprocess.run([sys.executable, os.path.join(here, "antenna_cases.py"), work])
    if made.returncode != 0:
        fail("the test layouts were not written")
    expected = {"bad": 1, "late": 1, "good": 0}
    wrong = 0
    for case, status in expected.items():
        print(f"-- case {case}")
        result = check(os.path.join(work, f"{case}.gds"), f"ant_{case}", None, os.path.join(work, case), 2)
        if result != status:
            print(f"FAIL antenna_strict self-test: case {case} gave {'a fault' if result else 'no fault'}")
            wrong += 1
    if wrong:
        return 1
    print("PASS antenna_strict self-test: fails on a gate without a diode and on one whose diode joins above its plate, passes with a diode on Metal1")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
        sys.exit(self_test(sys.argv[2]))
    if len(sys.argv) not in (5, 6):
        fail("usage: antenna_strict.py GDS TOPCELL DEF WORK [THREADS] | --self-test WORK")
    sys.exit(check(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]) if len(sys.argv) == 6 else 4))
