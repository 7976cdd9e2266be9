# ============================================================================
# keepout_table.py
# Keep-out table of the integration notes
# ============================================================================

import os
import re
import sys
import textwrap

import odb

MACROS = ["tile0", "tile1", "tile2", "tile3", "s0", "s1", "s2", "s3", "s4", "s5", "s6", "s7", "d"]
PLACE_WIDTH = 32
ROWS_WIDTH = 42


def fail(message):
    sys.exit(f"KEEPOUT TABLE FAIL: {message}")


class Layout:
    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        rows = block.getRows()
        if not rows:
            fail("the database has no rows")
        self.row = rows[0].getSite().getHeight()

        # Macros by short name (tile0, s0, d)
        self.outlines = {}
        for instance in block.getInsts():
            if not instance.getMaster().isBlock():
                continue
            name = instance.getName()
            tile = re.fullmatch(r"u_tile(\d+)", name)
            sram = re.fullmatch(r"u_sram_(\w+)/u_macro", name)
            if tile:
                short = f"tile{tile.group(1)}"
            elif sram:
                short = sram.group(1)
            else:
                fail(f"macro {name} is neither a tile nor an SRAM")
            if short in self.outlines:
                fail(f"two macros named {short}")
            self.outlines[short] = instance.getBBox()
        missing = [macro for macro in MACROS if macro not in self.outlines]
        extra = [macro for macro in self.outlines if macro not in MACROS]
        if missing or extra:
            fail(f"macros missing: {missing or 'none'}, unexpected: {extra or 'none'}")

        # Every placement blockage must enclose exactly one macro
        self.blockages = {}
        self.count = 0
        self.hard = 0
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.count += 1
            if not blockage.isSoft():
                self.hard += 1
            held = [macro for macro, outline in self.outlines.items()
                    if box.xMin() <= outline.xMin() and box.yMin() <= outline.yMin()
                    and box.xMax() >= outline.xMax() and box.yMax() >= outline.yMax()]
            if len(held) != 1:
                fail(f"blockage {self.point(box.xMin(), box.yMin())} to {self.point(box.xMax(), box.yMax())} "
                     f"encloses {len(held)} macros")
            if held[0] in self.blockages:
                fail(f"{held[0]} has two blockages")
            if blockage.isSoft():
                fail(f"the blockage of {held[0]} is soft")
            self.blockages[held[0]] = box
        unblocked = [macro for macro in MACROS if macro not in self.blockages]
        if unblocked:
            fail(f"no placement blockage on {', '.join(unblocked)}")

    def um(self, value):
        return f"{value / self.dbu:,.2f}"

    def point(self, x, y):
        return f"({self.um(x)}, {self.um(y)})"

    def box(self, macro, side):
        return getattr(self.blockages[macro], side)()

    def outline(self, macro, side):
        return getattr(self.outlines[macro], side)()

    # Gap between two stacked macros, and what the blockages leave of it
    def free(self, lower, upper):
        gap = self.outline(upper, "yMin") - self.outline(lower, "yMax")
        left = self.box(upper, "yMin") - self.box(lower, "yMax")
        return gap, left

    # Reach beyond the macros of a kind, sides at the core edge left out
    def reach(self, kind):
        core = self.core
        reaches = set()
        for macro, outline in self.outlines.items():
            if macro.startswith("tile") != (kind == "tile"):
                continue
            box = self.blockages[macro]
            for outer, inner, edge in [
                    (box.xMin(), outline.xMin(), core.xMin()), (outline.xMax(), box.xMax(), core.xMax()),
                    (box.yMin(), outline.yMin(), core.yMin()), (outline.yMax(), box.yMax(), core.yMax())]:
                if edge not in (outer, inner):
                    reaches.add(abs(inner - outer))
        return " and ".join(self.um(value) for value in sorted(reaches))


def rows(layout):
    um = layout.um
    found = []

    # Tile columns
    channels = [layout.free("tile0", "tile1"), layout.free("tile2", "tile3")]
    if all(left <= 0 for _, left in channels):
        gaps = sorted({gap for gap, _ in channels})
        text = " and ".join(um(gap) for gap in gaps)
        found.append(("Between the tiles of a column",
                      f"none (the {text} um channel{'s are' if len(gaps) > 1 else ' is'} blocked)"))
    else:
        found.append(("Between the tiles of a column",
                      ", ".join(f"{um(left)} um of {um(gap)} um" for gap, left in channels)))

    # Central column and spine
    west = max(layout.box(macro, "xMax") for macro in ("s0", "s1", "s2", "s3"))
    east = min(layout.box(macro, "xMin") for macro in ("s4", "s5", "s6", "s7"))
    floor = layout.box("d", "yMax")
    tiles = min(layout.box("tile0", "yMin"), layout.box("tile2", "yMin"))
    found.append(("Central column",
                  f"x = {um(west)} to {um(east)} um from y = {um(floor)} to {um(tiles)}, then "
                  f"x = {um(layout.box('tile0', 'xMax'))} to {um(layout.box('tile2', 'xMin'))} um "
                  f"(spine and its channels) up to the core's top edge at y = {um(layout.core.yMax())}"))

    # SRAM pin channels
    pairs = [("s0", "s1"), ("s2", "s3"), ("s4", "s5"), ("s6", "s7")]
    channels = {pair: layout.free(*pair) for pair in pairs}
    names = ", ".join(f"{lower.upper()} and {upper.upper()}" for lower, upper in pairs)
    if len(set(channels.values())) == 1:
        gap, left = next(iter(channels.values()))
        found.append(("SRAM pin channels",
                      f"{um(left)} um of each {um(gap)} um channel ({names}), across the stack's width"))
    else:
        found.append(("SRAM pin channels", ", ".join(
            f"{um(left)} um of {um(gap)} um ({lower.upper()} and {upper.upper()})"
            for (lower, upper), (gap, left) in channels.items())))

    # SRAM backs and SRAM to tile
    backs = {layout.free(*pair)[1] for pair in (("s1", "s2"), ("s5", "s6"))}
    to_tile = {layout.free(*pair)[1] for pair in (("s3", "tile0"), ("s7", "tile2"))}
    left = sorted(backs) + sorted(to_tile - backs)
    if all(value < layout.row for value in left):
        found.append(("SRAM backs, SRAM to tile",
                      f"none ({' and '.join(um(value) for value in left)} um are left, less than one row "
                      f"of {um(layout.row)} um)"))
    else:
        found.append(("SRAM backs, SRAM to tile",
                      f"{' and '.join(um(value) for value in left)} um, rows of {um(layout.row)} um"))

    # Routing gaps beside D
    found.append(("Gaps beside D",
                  f"x = {um(layout.box('s0', 'xMax'))} to {um(layout.box('d', 'xMin'))} and "
                  f"{um(layout.box('d', 'xMax'))} to {um(layout.box('s4', 'xMin'))} um, "
                  f"below y = {um(layout.box('d', 'yMax'))}"))
    return found


def table(found):
    rule = "=" * PLACE_WIDTH + "  " + "=" * ROWS_WIDTH
    lines = [rule, f"{'Place':<{PLACE_WIDTH}}  Rows left for cells", rule]
    for place, text in found:
        wrapped = textwrap.wrap(text, ROWS_WIDTH, break_on_hyphens=False)
        if len(place) > PLACE_WIDTH or any(len(line) > ROWS_WIDTH for line in wrapped):
            fail(f"row '{place}' does not fit its columns")
        lines.append(f"{place:<{PLACE_WIDTH}}  {wrapped[0]}")
        lines += [" " * (PLACE_WIDTH + 2) + line for line in wrapped[1:]]
    lines.append(rule)
    return lines


def section(document):
    try:
        text = open(document).read()
    except OSError as error:
        fail(f"{document}: {error}")
    start = text.find("\n3 Keep-outs\n")
    end = text.find("\n4 Supply\n", start + 1)
    if start < 0 or end < 0:
        fail(f"{document} has no section 3 Keep-outs ending at 4 Supply")
    return text[start:end]


def main():
    arguments = sys.argv[1:]
    check = None
    if len(arguments) == 3 and arguments[1] == "--check":
        check = arguments[2]
    elif len(arguments) != 1:
        fail("usage: openroad -python -exit scripts/keepout_table.py FINAL.odb [--check integration.rst]")
    database = arguments[0]

    if not os.path.isfile(database):
        fail(f"{database}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
    except Exception as error:
        fail(f"{database}: {error}")
    if db.getChip() is None:
        fail(f"{database} holds no design")
    layout = Layout(db.getChip().getBlock())

    print(f"keepout_table: {layout.count} placement blockages, {layout.hard} hard, "
          f"reaching {layout.reach('tile')} um beyond a tile and {layout.reach('sram')} um beyond an SRAM")
    lines = table(rows(layout))
    print("\n".join(lines))

    if check is not None:
        if "\n".join(lines) not in section(check):
            fail(f"the table of section 3 in {check} differs from the one above")
        print(f"KEEPOUT TABLE PASS: section 3 of {check} holds the table of {database}")


main()
