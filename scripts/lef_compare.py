# ============================================================================
# lef_compare.py
# Outline and pins of two LEF abstracts
# ============================================================================

# python3 scripts/lef_compare.py REFERENCE.lef BUILT.lef
# Fails when the macro's size, a pin's direction, or a pin's layers and
# rectangles differ. Obstructions and supply pins' straps are not compared.

import re
import sys


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"LEF COMPARE FAIL: {path}: {error}")
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if macro is None:
        sys.exit(f"LEF COMPARE FAIL: {path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        sys.exit(f"LEF COMPARE FAIL: {path} gives no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        name, text = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", text)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                shapes.append((layer, tuple(round(float(value), 3) for value in rect.groups())))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef BUILT.lef")
    reference = read_macro(sys.argv[1])
    built = read_macro(sys.argv[2])
    errors = []
    if reference[0] != built[0]:
        errors.append(f"macro {built[0]} against {reference[0]}")
    if reference[1] != built[1]:
        errors.append(f"size {built[1][0]} x {built[1][1]} against {reference[1][0]} x {reference[1][1]}")
    for name in sorted(set(reference[2]) | set(built[2])):
        if name not in built[2]:
            errors.append(f"pin {name} missing")
        elif name not in reference[2]:
            errors.append(f"pin {name} added")
        elif reference[2][name] != built[2][name]:
            errors.append(f"pin {name}: {built[2][name]} against {reference[2][name]}")
    for error in errors[:20]:
        print(f"error: {error}")
    if errors:
        print(f"LEF COMPARE FAIL {built[0]}: {len(errors)} differences")
        return 1
    print(f"LEF COMPARE PASS {built[0]}: size {built[1][0]} x {built[1][1]} um and "
          f"{len(built[2])} signal pins equal")
    return 0


sys.exit(main())
