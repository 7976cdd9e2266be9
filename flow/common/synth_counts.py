# ============================================================================
# synth_counts.py
# Cells per module from a hierarchical Yosys stat report
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

MODULE_LINE = re.compile(r"^=== (.+) ===$")
CELL_LINE   = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\w+)$")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as report:
        for line in report:
            header = MODULE_LINE.match(line.strip())
            if header:
                current = header.group(1)
                if current == "design hierarchy":
                    current = None
                else:
                    modules[current] = defaultdict(float)
                continue
            if current is None:
                continue
            cell = CELL_LINE.match(line)
            if cell and cell.group(2) != "-" and cell.group(3) != "cells":
                count = int(cell.group(1))
                name = cell.group(3)
                modules[current]["cells"] += count
                modules[current]["area"] += float(cell.group(2))
                if re.match(r".*_buf_\d+$", name):
                    modules[current]["buffers"] += count
                    modules[current]["buffer_area"] += float(cell.group(2))
                if re.match(r".*_s?df\w*$", name):
                    modules[current]["flops"] += count
    return modules


def main():
    parser = argparse.ArgumentParser(description="Cells per module from Yosys stat")
    parser.add_argument("stat", help="synth_stat.txt of a hierarchical synthesis")
    arguments = parser.parse_args()

    modules = read_modules(arguments.stat)
    if not modules:
        sys.exit(f"no module found in {arguments.stat}")

    # Instances of one module are uniquified as NAME$PATH: fold them by name.
    folded = defaultdict(lambda: defaultdict(float))
    for name, figures in modules.items():
        base = name.split("$")[0]
        folded[base]["instances"] += 1
        for key, value in figures.items():
            folded[base][key] += value

    rows = []
    totals = defaultdict(float)
    for base in sorted(folded, key=lambda name: -folded[name]["cells"]):
        figures = folded[base]
        cells = int(figures["cells"])
        buffers = int(figures["buffers"])
        rows.append((base, int(figures["instances"]), cells, buffers, cells - buffers,
                     int(figures["flops"]), figures["area"], figures["area"] - figures["buffer_area"]))
        for key in ("cells", "buffers", "flops", "area", "buffer_area"):
            totals[key] += figures[key]
    rows.append(("total", "", int(totals["cells"]), int(totals["buffers"]),
                 int(totals["cells"] - totals["buffers"]), int(totals["flops"]), totals["area"],
                 totals["area"] - totals["buffer_area"]))

    header = ("Module", "Instances", "Cells", "Buffers", "Without buffers", "Flops", "Area um2", "Area without buffers")
    table = [header] + [tuple(str(value) if not isinstance(value, float) else f"{value:.0f}"
                              for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(table[0], widths)))
    print(rule)
    for row in table[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
