"""Excerpt of sign-off timing reports for runs/: the worst path of each
named path group, with each clock tree cut to its last buffer.

    python3 flow/paths_excerpt.py HEADER_FILE OUT REPORT:GROUP[,GROUP] [REPORT:GROUP[,GROUP] ...]

Reports are OpenSTA report_checks -format full_clock_expanded output. Paths
are written in the order of the arguments.
"""
import re
import sys

ROW = re.compile(r" *(?:-?\d+(?:\.\d+)? +)*(?:([v^]) )?([A-Za-z_\\].*)")
PIN = re.compile(r"(\S+) \(.+\)")
MESSAGE = re.compile(r"\[(WARNING|INFO) [A-Z]+-\d+\] ")


class Misplaced(Exception):
    pass


def read(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as error:
        sys.exit(f"paths_excerpt: cannot read {path}: {error.strerror}")


def instance(name):
    return name.rpartition("/")[0]


def cut_tree(section, stages):
    # the stages of a clock tree must run unbroken to the section's last line,
    # the clock pin; a section without stages is an ideal or absent clock
    tree = [i for i in section if i in stages]
    if not tree:
        return section
    if tree != list(range(tree[0], section[-1] + 1)):
        raise Misplaced(tree[0], "clock tree does not run unbroken to a clock pin")
    if len(tree) <= 3:
        return section
    return [i for i in section if i <= tree[0]] + tree[-2:]


def cut_path(lines, top, bottom):
    # path header
    i, names = top, {}
    for key in ("Startpoint", "Endpoint"):
        m = re.fullmatch(key + r": (\S+)( \(.+\))?", lines[i]) if i < bottom else None
        if not m:
            raise Misplaced(i, f"no {key} line")
        names[key] = m.group(1)
        if not m.group(2):
            i += 1
            if i == bottom or not re.fullmatch(r" +\(.+\)", lines[i]):
                raise Misplaced(i, f"no kind of {key.lower()} {names[key]}")
        i += 1
    fields = []
    for pattern in (r"Path Group: (.+)", r"Path Type: (max|min)", r"()", r"(.* Description)", r"(-+)"):
        m = re.fullmatch(pattern, lines[i]) if i < bottom else None
        if not m:
            raise Misplaced(i, f"not the header line {pattern}")
        fields.append(m.group(1))
        i += 1
    start, end, group = names["Startpoint"], names["Endpoint"], fields[0]

    # report rows
    rows, stages, pins = {}, set(), {}
    for j in range(i, bottom):
        m = ROW.fullmatch(lines[j])
        if m:
            rows[j] = m.group(2)
            if m.group(1):
                stages.add(j)
                pin = PIN.fullmatch(m.group(2))
                if pin:
                    pins[j] = pin.group(1)
    arrivals = [j for j in rows if rows[j] == "data arrival time"]
    slacks = [j for j in rows if re.fullmatch(r" *-?\d+\.\d+ +slack \(.+\)", lines[j])]
    if not arrivals or not slacks or slacks[0] < arrivals[0]:
        raise Misplaced(top, "path without a data arrival time followed by a slack")
    arrival, slack = arrivals[0], slacks[0]
    launch = range(i, arrival + 1)
    capture = range(arrival + 2, slack + 1)

    # every line placed
    for j in range(i, bottom):
        if j in stages and j not in pins and rows[j] != "input external delay":
            raise Misplaced(j, "stage without a pin and cell")
        if j in launch and j in rows:
            continue
        if j in capture and (j in rows or re.fullmatch(r"-+", lines[j])):
            continue
        if (j == arrival + 1 or j > slack) and not lines[j].strip():
            continue
        raise Misplaced(j, "line out of place in the path")

    # launch clock and data path
    ports = [j for j in launch if pins.get(j) == start]
    own = [j for j in launch if j in pins and instance(pins[j]) == start]
    if ports:
        data = ports[-1]
        if rows.get(data - 1) == "input external delay":
            data -= 1
    elif len(own) >= 2 and own[1] == own[0] + 1:
        data = own[0] + 1
    else:
        raise Misplaced(top, f"no clock pin of startpoint {start} followed by its output")
    last = pins.get(arrival - 1)
    if last is None or end not in (last, instance(last)):
        raise Misplaced(arrival - 1, f"data path does not end at endpoint {end}")
    kept = [*range(top, i), *cut_tree(launch[:data - i], stages), *launch[data - i:], arrival + 1]

    # capture clock and the rest
    tree = [j for j in capture if j in stages]
    if tree:
        clock = capture[:tree[-1] - capture[0] + 1]
        kept += [*cut_tree(clock, stages), *capture[len(clock):]]
        if instance(last) == end and instance(pins.get(tree[-1], "")) != end:
            raise Misplaced(tree[-1], f"capture clock does not end at a pin of endpoint {end}")
    else:
        kept += capture

    return group, float(lines[slack].split()[0]), "\n".join(lines[j] for j in kept)


def read_paths(report):
    lines = read(report).split("\n")
    tops = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not tops:
        sys.exit(f"paths_excerpt: {report}: no path in the report")
    paths = []
    try:
        for i in range(tops[0]):
            if lines[i].strip() and not MESSAGE.match(lines[i]):
                raise Misplaced(i, "line before the first path")
        for top, bottom in zip(tops, tops[1:] + [len(lines)]):
            paths.append(cut_path(lines, top, bottom))
    except Misplaced as error:
        i, message = error.args
        line = lines[i] if i < len(lines) else "(end of file)"
        sys.exit(f"paths_excerpt: {report}:{i + 1}: {message}:\n{line}")
    return paths


def main():
    if len(sys.argv) < 4 or any(":" not in a for a in sys.argv[3:]):
        sys.exit(__doc__)
    header, out = sys.argv[1], sys.argv[2]

    # worst path of each group
    picked = []
    for argument in sys.argv[3:]:
        report, groups = argument.rsplit(":", 1)
        paths = read_paths(report)
        for group in groups.split(","):
            found = [p for p in paths if p[0] == group]
            if not found:
                known = ", ".join(sorted({p[0] for p in paths}))
                sys.exit(f"paths_excerpt: {report}: no path of group {group!r} (groups: {known})")
            picked.append(min(found, key=lambda p: p[1])[2])

    # header and paths
    text = read(header)
    if not text.strip():
        sys.exit(f"paths_excerpt: {header}: empty header")
    with open(out, "w") as f:
        f.write(text + "\n" + "\n\n\n".join(picked) + "\n")


if __name__ == "__main__":
    main()
