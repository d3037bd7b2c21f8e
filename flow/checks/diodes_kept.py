#!/usr/bin/env python3
"""Every macro antenna diode of the final layout stands where global
routing placed it.

    diodes_kept.py PLACED FINAL     two listings of flow/checks/diode_places.tcl
    diodes_kept.py --self-test FOLDER

A diode that moved, turned or is missing in FINAL is a FAIL
line; the last line says PASS or FAIL, and the exit status is 1 on any
fault. An empty listing or a line that is not five fields is an error
(exit status 2), never a pass. The net is listed for reading only: a
repair may give the pin that a diode guards a new net. --self-test needs a
pass on an unchanged listing and a fail on a moved diode, a turned one and
a missing one.
"""
import os
import sys


class ListingError(Exception):
    pass


def read(path):
    diodes = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ListingError(f"{path}:{number}: not five fields: {line.strip()}")
            name, x, y, orient, net = fields
            diodes[name] = (float(x), float(y), orient, net)
    if not diodes:
        raise ListingError(f"{path}: no macro antenna diode listed")
    return diodes


def faults(placed, final):
    found = []
    for name, (x, y, orient, net) in sorted(placed.items()):
        if name not in final:
            found.append(f"{name} missing in the final layout")
            continue
        fx, fy, forient, fnet = final[name]
        if abs(fx - x) > 0.0005 or abs(fy - y) > 0.0005 or forient != orient:
            found.append(f"{name} moved from ({x:.3f}, {y:.3f}) {orient} to ({fx:.3f}, {fy:.3f}) {forient}")
    return found


def check(placed_path, final_path):
    placed = read(placed_path)
    found = faults(placed, read(final_path))
    for line in found:
        print(f"FAIL diodes_kept: {line}")
    status = "FAIL" if found else "PASS"
    print(f"{status} diodes_kept: {len(placed)} macro antenna diodes, {len(found)} moved, turned or missing")
    return 1 if found else 0


def self_test(folder):
    os.makedirs(folder, exist_ok=True)
    base = ["antenna_macro_0 10.080 5.040 R0 net1", "antenna_macro_1 20.160 8.820 MX net2"]
    cases = {
        "same": (base, 0),
        "moved": ([base[0], "antenna_macro_1 20.640 8.820 MX net2"], 1),
        "turned": ([base[0], "antenna_macro_1 20.160 8.820 R0 net2"], 1),
        "missing": ([base[0]], 1),
    }
    with open(os.path.join(folder, "placed.txt"), "w") as out:
        out.write("\n".join(base) + "\n")
    wrong = []
    for name, (lines, wanted) in cases.items():
        path = os.path.join(folder, f"{name}.txt")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        if check(os.path.join(folder, "placed.txt"), path) != wanted:
            wrong.append(name)
    if wrong:
        print(f"FAIL diodes_kept self-test: wrong verdict on {', '.join(wrong)}")
        return 1
    print("PASS diodes_kept self-test: the unchanged listing passes; a moved diode, a turned one and a missing one fail")
    return 0


if __name__ == "__main__":
    try:
        if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
            sys.exit(self_test(sys.argv[2]))
        if len(sys.argv) == 3:
            sys.exit(check(sys.argv[1], sys.argv[2]))
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    except (ListingError, OSError, ValueError) as error:
        print(f"FAIL diodes_kept: {error}")
        sys.exit(2)
