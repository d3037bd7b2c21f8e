"""Cells that each stage and command of the flow adds, by kind, from the
instance lists that flow/cell_list.tcl writes of each stage's database.

    python3 flow/added_cells.py LIST_DIR OUT TITLE [LAST_STAGE]

LIST_DIR holds STAGE.txt for every stage below, up to LAST_STAGE (eco if
not given). Fill and decap cells are left out, as in the utilization.
"""
import re
import sys

STAGES = ["floorplan", "scan", "global", "stitch", "placed", "cts", "groute", "route", "eco"]
STAGE_NAMES = {
    "floorplan": "synthesis",
    "scan": "scan replacement",
    "global": "global placement",
    "stitch": "scan stitching",
    "placed": "placement",
    "cts": "tree stage",
    "groute": "global route",
    "route": "detailed route",
    "eco": "ECO",
}
ECO_TAGS = {
    "design": "ECO design_hold round",
    "final": "ECO electrical round",
    "again": "ECO electrical_again round",
    "margin": "ECO electrical_margin round",
    "last": "ECO electrical_last round",
    "setup_last": "ECO setup_last round",
}
CLOCKS = {"clk", "axi_clk", "jtag_tck"}
TEST_NETS = {"scan_en", "test_mode"}
REPAIR_NAMES = re.compile(r"(place|wire|fanout|max_cap|load_slew|rebuffer|split|gain)\d+$")


def read_list(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"added_cells: cannot read {path}: {error.strerror}")
    if not lines or not re.fullmatch(r"core \d+(\.\d+)?", lines[0]):
        sys.exit(f"added_cells: {path}: no core area on the first line")
    core = float(lines[0].split()[1])
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[3] not in "01":
            sys.exit(f"added_cells: {path}:{number}: line out of place: {line}")
        name, master, area, block, root = fields
        cells[name] = (master, float(area), block == "1", root)
    if not cells:
        sys.exit(f"added_cells: {path}: no cells")
    return core, cells


def kind(stage, name, master, root):
    if master.startswith("sg13g2_antennanp"):
        if stage == "groute":
            return "antenna diodes at the macros" if name.startswith("antenna_macro_") else "antenna repair at global route"
        return "antenna repair after detailed route" if stage == "route" else "antenna repair in the ECO"
    if stage == "eco":
        match = re.match(r"eco_(design|final|again|margin|last|setup_last)_", name)
        if match:
            return ECO_TAGS[match.group(1)]
        # hold repair runs in the design_hold and hold rounds, repair_design
        # in design_hold alone
        if master.startswith("sg13g2_dlygate") or re.fullmatch(r"hold\d+", name):
            return "ECO hold repair (design_hold and hold rounds)"
        if REPAIR_NAMES.fullmatch(name):
            return ECO_TAGS["design"]
        return "ECO other"
    if name.startswith(("clkbuf_", "delaybuf_")) or root in CLOCKS:
        return "clock trees"
    if name.startswith("reset_"):
        return "reset trees"
    if name.startswith("scan_lockup_"):
        return "scan lockup latches and their ties"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if master.startswith("sg13g2_dlygate") or re.fullmatch(r"hold\d+", name):
        return "hold"
    if root in TEST_NETS:
        return "scan_en and test_mode trees"
    if stage in ("global", "placed") and REPAIR_NAMES.fullmatch(name):
        return "placement repair"
    if stage == "cts" and REPAIR_NAMES.fullmatch(name):
        return "tree-stage repair"
    if stage == "floorplan":
        return "synthesized cells"
    return "other"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    folder, out, title = sys.argv[1:4]
    last = sys.argv[4] if len(sys.argv) == 5 else STAGES[-1]
    if last not in STAGES:
        sys.exit(f"added_cells: no stage {last}")
    rows = []
    previous = {}
    core = None
    totals = []
    for stage in STAGES[:STAGES.index(last) + 1]:
        stage_core, cells = read_list(f"{folder}/{stage}.txt")
        if core is None:
            core = stage_core
        elif abs(stage_core - core) > 0.01:
            sys.exit(f"added_cells: {stage}: core area {stage_core} differs from {core}")
        added, resized, removed = {}, [0, 0.0], [0, 0.0]
        for name, (master, area, block, root) in cells.items():
            if name in previous:
                if previous[name][0] != master:
                    resized[0] += 1
                    resized[1] += area - previous[name][1]
                continue
            key = "macros" if block else kind(stage, name, master, root)
            count, total = added.get(key, (0, 0.0))
            added[key] = (count + 1, total + area)
        for name, (master, area, block, root) in previous.items():
            if name not in cells:
                removed[0] += 1
                removed[1] -= area
        for key in sorted(added, key=lambda k: -added[k][1]):
            rows.append((STAGE_NAMES[stage], key, added[key][0], added[key][1]))
        if resized[0]:
            rows.append((STAGE_NAMES[stage], "resized (area change)", resized[0], resized[1]))
        if removed[0]:
            rows.append((STAGE_NAMES[stage], "removed", -removed[0], removed[1]))
        used = sum(area for master, area, block, root in cells.values())
        totals.append((STAGE_NAMES[stage], sum(1 for c in cells.values() if not c[2]), used))
        previous = cells

    width = max(len(r[1]) for r in rows)
    stage_width = max(len(r[0]) for r in rows)
    rule = f"{'=' * stage_width}  {'=' * width}  =======  ==========  ======"
    lines = [title, "=" * len(title), "",
             f"Generated by flow/added_cells.py from each stage's database; core {core:,.0f} um2.",
             "Points are of the core. Fill and decap cells are left out.", "", rule,
             f"{'Stage':<{stage_width}}  {'Kind':<{width}}  {'Cells':>7}  {'Area um2':>10}  {'Points':>6}", rule]
    for stage, key, count, area in rows:
        lines.append(f"{stage:<{stage_width}}  {key:<{width}}  {count:>7,}  {area:>10,.0f}  {100 * area / core:>6.2f}")
    lines += [rule, "", "=" * stage_width + "  =======  ===========", f"{'Stage':<{stage_width}}  {'Cells':>7}  {'Utilization':>11}",
              "=" * stage_width + "  =======  ==========="]
    for stage, count, used in totals:
        lines.append(f"{stage:<{stage_width}}  {count:>7,}  {100 * used / core:>10.2f}%")
    lines.append("=" * stage_width + "  =======  ===========")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
