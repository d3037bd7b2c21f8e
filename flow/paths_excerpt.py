"""Excerpt of a sign-off setup report for runs/: the worst path of each
named path group, with each clock tree cut to its last buffer.

    python3 flow/paths_excerpt.py REPORT HEADER_FILE OUT GROUP [GROUP ...]
"""
import re
import sys


def cut_tree(block):
    # keep the clock port line, the last buffer before the register's clock
    # pin and that pin; drop the tree's other stages
    lines = block.rstrip("\n").split("\n")
    out, i = [], 0
    while i < len(lines):
        out.append(lines[i])
        if lines[i].rstrip().endswith("(in)"):
            j = i + 1
            while j < len(lines) and "/CLK" not in lines[j]:
                j += 1
            if j == len(lines):
                sys.exit(f"no clock pin after the clock port in: {lines[0]}")
            if j - 1 > i:
                out.append(lines[j - 1])
            i = j
            continue
        i += 1
    return "\n".join(out)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, header, out, groups = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    blocks = ["Startpoint:" + b for b in open(report).read().split("Startpoint:")[1:]]
    picked = []
    for group in groups:
        found = [b for b in blocks if re.search(r"Path Group: (\S+)", b).group(1) == group]
        if not found:
            sys.exit(f"no path of group {group} in {report}")
        picked.append(cut_tree(found[0]))
    with open(out, "w") as f:
        f.write(open(header).read() + "\n" + "\n\n\n".join(picked) + "\n")


if __name__ == "__main__":
    main()
