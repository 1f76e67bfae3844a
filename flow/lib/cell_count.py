#!/usr/bin/env python3
# ============================================================================
# cell_count.py : logic cell count from a Yosys stat report
# ============================================================================
"""usage: cell_count.py STAT LEVEL

Prints logic_cells (standard cells, memories and partitions left out), the
flops, the clock gates and the share of each threshold flavour."""

import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main(path, level):
    counts = {}
    section = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"=== (\S+) ===", line.strip())
            if header:
                section = header.group(1)
                continue
            row = re.match(r"\s+(\d+)\s+(?!-\s)\S+\s+(\S+)$", line)
            if section == level and row and not row.group(2).startswith("cells"):
                counts[row.group(2)] = int(row.group(1))
    if not counts:
        sys.exit(f"{path}: no cell counts for {level}")

    logic = {name: n for name, n in counts.items() if FLAVOR.search(name)}
    others = {name: n for name, n in counts.items() if name not in logic}
    total = sum(logic.values())
    flavors = {"R": 0, "L": 0, "SL": 0}
    for name, n in logic.items():
        flavors[FLAVOR.search(name).group(1)] += n
    flops = sum(n for name, n in logic.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in logic.items() if name.startswith("ICG"))

    print(f"level        {level}")
    print(f"logic_cells  {total}")
    print(f"flops        {flops}")
    print(f"clock_gates  {gates}")
    for flavor, n in flavors.items():
        print(f"vt_{flavor:<9} {n} ({100.0 * n / total:.1f}%)")
    for name, n in sorted(others.items()):
        print(f"other        {name} {n}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
