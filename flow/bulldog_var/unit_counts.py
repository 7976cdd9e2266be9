# ============================================================================
# unit_counts.py
# Top cell counts per unit from the synthesis statistics
# ============================================================================

import re
import sys

UNITS = [
    ("u_ingest", "Ingest"),
    ("u_sram_", "Store (SRAM ties)"),
    ("u_feeder", "Feeder"),
    ("u_reduction", "Center reduction"),
    ("u_fifo", "Output FIFO"),
    ("", "Top level (spine registers, reset synchronizers)"),
]

SECTION = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
MACRO = re.compile(r"^\s+(\d+)\s+\S+\s+(resolver_tile|RM_IHPSG13_\S+)$")


def unit_of(module):
    path = module.split("$", 1)[1] if "$" in module else ""
    inside = path.split(".", 1)[1] if "." in path else ""
    for prefix, name in UNITS:
        if inside.startswith(prefix):
            return name
    return UNITS[-1][1]


def read_counts(path):
    cells = {}
    macros = {}
    stat_lines = []
    module = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                module = match.group(1)
                continue
            if module is None or module == "design hierarchy":
                continue
            match = CELLS.match(line)
            if match:
                cells[module] = int(match.group(1))
                stat_lines.append(f"{module}: {line.strip()}")
                continue
            match = MACRO.match(line)
            if match:
                macros[module] = macros.get(module, 0) + int(match.group(1))
                if match.group(2) == "resolver_tile":
                    stat_lines.append(f"{module}: {line.strip()}")
    return cells, macros, stat_lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_counts.py synth_stat.txt")
    cells, macros, stat_lines = read_counts(sys.argv[1])
    if not cells:
        sys.exit(f"unit_counts.py: no cell counts in {sys.argv[1]}")

    totals = {name: [0, 0] for _, name in UNITS}
    for module, count in cells.items():
        totals[unit_of(module)][0] += count - macros.get(module, 0)
        if module != "bulldog_var":
            totals[unit_of(module)][1] += macros.get(module, 0)

    width = max(len(name) for _, name in UNITS)
    rule = "=" * width + "  " + "=" * 11 + "  " + "=" * 6
    print(rule)
    print(f"{'Unit':<{width}}  {'Std. cells':>11}  {'SRAMs':>6}")
    print(rule)
    for _, name in UNITS:
        count, srams = totals[name]
        print(f"{name:<{width}}  {count:>11,}  {srams:>6}")
    print(f"{'Total':<{width}}  {sum(t[0] for t in totals.values()):>11,}  "
          f"{sum(t[1] for t in totals.values()):>6}")
    print(rule)
    print()
    for line in stat_lines:
        print("   " + line)


if __name__ == "__main__":
    main()
