"""Power of a sign-off run by kind of cell and by unit, from the per-instance
report of its power check.

    python3 flow/power_table.py INSTANCES_TSV OUT RUN

Clock tree buffers are found by the names that flow/cts.tcl gives them.
"""
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = [
    "flops",
    "clock tree buffers and inverters",
    "clock gates",
    "macros",
    "logic",
    "buffers and delay cells",
    "latches",
]
CLOCK_TREE_NAMES = re.compile(r"(clkbuf|clkload|delaybuf)_")
CELL_KINDS = [
    (re.compile(r"RM_IHPSG13_\w+"), "macros"),
    (re.compile(r"sg13g2_s?df\w+_\d+"), "flops"),
    (re.compile(r"sg13g2_s?lgcp_\d+"), "clock gates"),
    (re.compile(r"sg13g2_dl[hl]\w*_\d+"), "latches"),
    (re.compile(r"sg13g2_(buf|dlygate\w+)_\d+"), "buffers and delay cells"),
    # antenna diodes, ties and fill draw no switching power but stay in the sums
    (re.compile(r"sg13g2_(antennanp|tiehi|tielo|fill_\d+|decap_\d+)"), "buffers and delay cells"),
    (re.compile(r"sg13g2_(inv|nand\d+b?|nor\d+b?|and\d+|or\d+|xor2|xnor2|a\d+oi|a\d+o|o\d+ai|o\d+a|a2bb2oi"
                r"|mux\d|mux\dp|ebufn|einvn)_\d+"), "logic"),
]
TREE_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+")


def fail(message):
    sys.exit(f"power_table: {message}")


def cell_kind(instance, cell):
    if CLOCK_TREE_NAMES.match(instance) and TREE_CELLS.fullmatch(cell):
        return "clock tree buffers and inverters"
    for pattern, kind in CELL_KINDS:
        if pattern.fullmatch(cell):
            return kind
    return None


def unit_of(instance, units):
    head = instance.split(".")[0]
    if head.startswith("u_"):
        return head
    # a clock tree buffer carries the name of the clock net it drives, which
    # names the unit for a gated or macro clock
    if CLOCK_TREE_NAMES.match(instance):
        for unit in re.findall(r"u_[a-z_]+\d*", instance):
            if unit in units:
                return unit
    return "top level"


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: malformed line: {line!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: not a number: {line!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: not a finite number: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total is not the sum of its parts: {line!r}")
        kind = cell_kind(fields[0], fields[1])
        if kind is None:
            fail(f"{path}:{number}: unknown cell kind {fields[1]} of {fields[0]}")
        rows.append((fields[0], fields[1], kind, total))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def table(header, rows, total_row):
    widths = [max(len(row[column]) for row in [header] + rows + [total_row]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [line(total_row), rule]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, out, run = sys.argv[1:]
    rows = read_instances(source)
    total = math.fsum(row[3] for row in rows)
    units = {row[0].split(".")[0] for row in rows if row[0].startswith("u_")}

    kinds = {kind: [0.0, 0] for kind in KINDS}
    for instance, cell, kind, power in rows:
        kinds[kind][0] += power
        kinds[kind][1] += 1

    by_unit = {}
    for instance, cell, kind, power in rows:
        entry = by_unit.setdefault(unit_of(instance, units), {"total": 0.0, "flops": 0.0, "flop_count": 0, "tree": 0.0, "gates": 0})
        entry["total"] += power
        if kind == "flops":
            entry["flops"] += power
            entry["flop_count"] += 1
        elif kind == "clock tree buffers and inverters":
            entry["tree"] += power
        elif kind == "clock gates":
            entry["gates"] += 1

    for label, sums in (("kinds", [value[0] for value in kinds.values()]), ("units", [value["total"] for value in by_unit.values()])):
        if abs(math.fsum(sums) - total) > 1e-9 * abs(total) + 1e-15:
            fail(f"the {label} add up to {math.fsum(sums)} W, not {total} W")

    def mw(watts):
        return f"{1e3 * watts:,.3f}"

    def share(watts):
        return f"{100 * watts / total:.1f}%"

    kind_rows = [[kind, mw(kinds[kind][0]), share(kinds[kind][0]), f"{kinds[kind][1]:,}"] for kind in KINDS]
    kind_lines = table(["Kind", "mW", "Share", "Instances"], kind_rows,
                       ["total", mw(total), share(total), f"{len(rows):,}"])

    order = sorted((unit for unit in by_unit if unit != "top level"), key=lambda unit: -by_unit[unit]["total"])
    if "top level" in by_unit:
        order.append("top level")
    unit_rows = []
    for unit in order:
        entry = by_unit[unit]
        unit_rows.append([unit, mw(entry["total"]), share(entry["total"]), mw(entry["flops"]), f"{entry['flop_count']:,}",
                          mw(entry["tree"]) if entry["tree"] else "", f"{entry['gates']:,}" if entry["gates"] else ""])
    unit_lines = table(["Unit", "mW", "Share", "Flops mW", "Flops", "Clock tree mW", "Clock gates"], unit_rows,
                       ["total", mw(total), share(total), mw(kinds["flops"][0]), f"{kinds['flops'][1]:,}",
                        mw(kinds["clock tree buffers and inverters"][0]), f"{kinds['clock gates'][1]:,}"])

    title = f"Power by kind and unit: {run}"
    lines = [
        title, "=" * len(title), "",
        f"Generated by flow/power_table.py from {source} (run {run}).",
        f"The {len(rows):,} instances draw {mw(total)} mW in all.", "",
        "By kind", "-------", "",
        "Clock tree buffers are the buffers and inverters named by the clock tree stage (flow/cts.tcl),",
        "whose names begin with clkbuf, clkload or delaybuf.",
        "Antenna diodes, ties and fill count among the buffers at their own (near zero) power.", "",
        *kind_lines, "",
        "By unit", "-------", "",
        "A unit is the first component of a u\\_ instance name. Synthesis flattens most logic and the",
        "registers between units to the top level. A clock tree buffer counts for a unit when the clock net",
        "that it drives names the unit (a gated clock or a macro clock), otherwise for the top level.", "",
        *unit_lines,
    ]
    try:
        with open(out, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {out}: {error.strerror}")


if __name__ == "__main__":
    main()
