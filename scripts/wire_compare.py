# ============================================================================
# wire_compare.py
# Unchanged wiring of two DEFs outside the changed nets
# ============================================================================

# python3 scripts/wire_compare.py --before A.def --after B.def --changed FILE
#     [--added FILE] [--removed FILE] [--report OUT]
# FILE lists one net name a line, as the DEF writes it. Exit 0 when every
# other net, the special nets, the components and the pins are equal, 1 on
# a difference, 2 when a DEF cannot be read or holds a line not parsed.

import argparse
import collections
import re
import sys
import time

SHOWN_NETS = 10
SHOWN_LINES = 6

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')

# ============================================================================
# Statement grammar
# ============================================================================

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
          "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}

# Sections of "- ... ;" statements compared as they stand
PLAIN_SECTIONS = {"BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                  "STYLES", "SLOTS", "PINPROPERTIES"}
# Sections of definitions by name: the after DEF may add some
DEFINITIONS = {"VIAS", "NONDEFAULTRULES"}

COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED",
                     "HALO", "ROUTEHALO", "WEIGHT", "REGION", "MASKSHIFT", "PROPERTY"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "USE", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
               "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
               "PORT", "LAYER", "POLYGON", "VIA", "COVER", "FIXED", "PLACED"}
NET_OPTIONS = {"SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP",
               "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SPECIAL_OPTIONS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN",
                   "ESTCAP", "WEIGHT", "PROPERTY", "WIDTH"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class ParseError(Exception):
    pass


class Statement:
    """Tokens of one statement and the line it starts on."""

    def __init__(self, path, line, tokens):
        self.path = path
        self.line = line
        self.tokens = tokens
        self.position = 0

    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.position - 3):self.position + 4])
        raise ParseError(f"{self.path}: statement from line {self.line}: {message} (near '{near}')")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.position -= 1
            self.fail(f"expected '{token}'")

    def integer(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.position -= 1
            self.fail(f"expected an integer, found '{token}'")

    def point(self, previous):
        """( x y [ext] ) with * for the previous point's value."""
        self.expect("(")
        values = []
        while self.peek() != ")":
            if len(values) == 3:
                self.fail("a point holds more than three values")
            token = self.take()
            if token == "*" and len(values) < 2:
                if previous is None:
                    self.fail("'*' in a first point")
                values.append(previous[len(values)])
            else:
                try:
                    values.append(int(token))
                except ValueError:
                    self.position -= 1
                    self.fail(f"'{token}' is not a coordinate")
        self.take()
        if len(values) < 2:
            self.fail("a point needs x and y")
        return (values[0], values[1], str(values[2]) if len(values) == 3 else "")

    def arguments(self):
        """Tokens up to the next option or the end of the statement."""
        start = self.position
        while self.peek() not in ("+", ";"):
            self.take()
        return tuple(self.tokens[start:self.position])

    def finish(self):
        if self.position != len(self.tokens) - 1 or self.tokens[-1] != ";":
            self.fail("tokens left after the statement")


# ============================================================================
# Wiring
# ============================================================================

def wiring(statement, status, special, elements):
    """Wires, vias, patches and virtual joins of one wiring option, NEW included.

    Every element carries its statement's status, layer and rule, so that a
    difference in any of them shows as a changed element."""
    while True:
        layer = statement.take()
        settings = [status, layer]
        if special:
            settings.append(str(statement.integer()))
            while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE", "MASK"):
                statement.take()
                settings.append(statement.take() + " " + statement.take())
        else:
            if statement.peek() == "TAPER":
                settings.append(statement.take())
            elif statement.peek() == "TAPERRULE":
                settings.append(statement.take() + " " + statement.take())
            if statement.peek() == "STYLE":
                settings.append(statement.take() + " " + statement.take())
        settings = " ".join(settings)

        # Routing points. A via changes the layer of the points after it,
        # which the context string follows without the via's layer list.
        context = layer
        current = statement.point(None)
        mask = ""
        while True:
            token = statement.peek()
            if token == "(":
                following = statement.point(current)
                elements.append(("wire", settings, context, mask) + tuple(sorted((current, following))))
                current = following
                mask = ""
            elif token == "MASK":
                statement.take()
                mask = "MASK " + statement.take()
            elif token == "RECT":
                statement.take()
                statement.expect("(")
                corners = [statement.integer() for _ in range(4)]
                statement.expect(")")
                x, y = current[0], current[1]
                box = (x + corners[0], y + corners[1], x + corners[2], y + corners[3])
                elements.append(("rect", settings, context, mask, box))
                mask = ""
            elif token == "VIRTUAL":
                statement.take()
                following = statement.point(current)
                elements.append(("virtual", settings, context, mask) + tuple(sorted((current, following))))
                current = following
                mask = ""
            elif token in ("NEW", "+", ";"):
                break
            elif token is None:
                statement.fail("statement ends inside a wire")
            else:
                via = statement.take()
                orient = statement.take() if statement.peek() in ORIENTS else ""
                array = ""
                if special and statement.peek() == "DO":
                    statement.take()
                    columns = statement.integer()
                    statement.expect("BY")
                    rows = statement.integer()
                    statement.expect("STEP")
                    array = f"DO {columns} BY {rows} STEP {statement.integer()} {statement.integer()}"
                elements.append(("via", settings, context, mask, via, orient, array, current[:2]))
                context = f"{context}>{via}"
                mask = ""
        if statement.peek() != "NEW":
            return
        statement.take()


def special_shape(statement, keyword, elements):
    """+ RECT, + POLYGON and + VIA of a special net."""
    if keyword == "VIA":
        via = statement.take()
    else:
        layer = statement.take()
    mask = ""
    if statement.peek() == "+" and statement.peek(1) == "MASK":
        statement.take()
        statement.take()
        mask = "MASK " + statement.take()
    if keyword == "VIA":
        orient = statement.take() if statement.peek() in ORIENTS else ""
        points = []
        while statement.peek() == "(":
            points.append(statement.point(points[-1] if points else None)[:2])
        if not points:
            statement.fail("a via without a point")
        for point in points:
            elements.append(("via", "+ VIA", "", mask, via, orient, "", point))
        return
    points = []
    while statement.peek() == "(":
        points.append(statement.point(points[-1] if points else None)[:2])
    if keyword == "RECT" and len(points) != 2:
        statement.fail("a rectangle needs two points")
    if keyword == "POLYGON" and len(points) < 3:
        statement.fail("a polygon needs three points or more")
    if keyword == "RECT":
        points = sorted(points)
    elements.append(("shape", "+ " + keyword, layer, mask, tuple(points)))


# ============================================================================
# Sections
# ============================================================================

def parse_net(statement, special):
    statement.expect("-")
    name = statement.take()
    connections = collections.Counter()
    while statement.peek() in ("(", "MUSTJOIN"):
        kind = ""
        if statement.peek() == "MUSTJOIN":
            kind = statement.take()
        statement.expect("(")
        instance = statement.take()
        pin = statement.take()
        if statement.peek() == "+":
            statement.take()
            kind += " " + statement.take()
        statement.expect(")")
        connections[(instance, pin, kind.strip())] += 1

    elements = collections.Counter()
    options = []
    found = []
    routing = SPECIAL_WIRING if special else WIRING
    allowed = SPECIAL_OPTIONS if special else NET_OPTIONS
    while statement.peek() == "+":
        statement.take()
        keyword = statement.take()
        if keyword in routing:
            status = keyword
            if keyword == "SHIELD":
                status += " " + statement.take()
            wiring(statement, status, special, found)
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            special_shape(statement, keyword, found)
        elif keyword in allowed:
            options.append((keyword,) + statement.arguments())
        else:
            statement.position -= 1
            statement.fail(f"net option '{keyword}' is not handled")
    statement.finish()
    elements.update(found)
    return name, (connections, tuple(sorted(options)), elements)


def parse_component(statement):
    statement.expect("-")
    name = statement.take()
    model = statement.take()
    options = []
    while statement.peek() == "+":
        statement.take()
        keyword = statement.take()
        if keyword not in COMPONENT_OPTIONS:
            statement.position -= 1
            statement.fail(f"component option '{keyword}' is not handled")
        options.append((keyword,) + statement.arguments())
    statement.finish()
    return name, (model, tuple(sorted(options)))


def parse_pin(statement):
    statement.expect("-")
    name = statement.take()
    groups = [[]]
    while statement.peek() == "+":
        statement.take()
        keyword = statement.take()
        if keyword not in PIN_OPTIONS:
            statement.position -= 1
            statement.fail(f"pin option '{keyword}' is not handled")
        if keyword == "PORT":
            groups.append([])
            continue
        groups[-1].append((keyword,) + statement.arguments())
    statement.finish()
    attributes = tuple(sorted(groups[0]))
    ports = tuple(sorted(tuple(sorted(group)) for group in groups[1:]))
    return name, (attributes, ports)


# ============================================================================
# Reading
# ============================================================================

class Design:
    def __init__(self):
        self.header = collections.Counter()
        self.plain = collections.Counter()
        self.definitions = {}
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}


def tokens_of(line):
    return QUOTED.findall(line) if '"' in line else line.split()


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"{path}: {error}")
    design = Design()
    section = None
    declared = 0
    statements = 0
    pending = None
    header_tokens = None
    ended = False

    def close(tokens, line):
        nonlocal statements
        statements += 1
        statement = Statement(path, line, tokens)
        if section == "NETS":
            store(design.nets, *parse_net(statement, False), statement)
        elif section == "SPECIALNETS":
            store(design.special, *parse_net(statement, True), statement)
        elif section == "COMPONENTS":
            store(design.components, *parse_component(statement), statement)
        elif section == "PINS":
            store(design.pins, *parse_pin(statement), statement)
        elif section in DEFINITIONS:
            if len(tokens) < 3:
                statement.fail("a definition without a name")
            store(design.definitions, (section, tokens[1]), tuple(tokens), statement)
        else:
            design.plain[(section,) + tuple(tokens)] += 1

    def store(table, name, value, statement):
        if name in table:
            statement.fail(f"{name} is defined twice")
        table[name] = value

    with handle:
        for number, line in enumerate(handle, 1):
            tokens = tokens_of(line)
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise ParseError(f"{path}:{number}: text after END DESIGN")

            # Inside a section
            if section is not None:
                if pending is None and tokens[0] == "END":
                    if tokens[1:] != [section]:
                        raise ParseError(f"{path}:{number}: '{line.strip()}' inside {section}")
                    if section != "PROPERTYDEFINITIONS" and statements != declared:
                        raise ParseError(f"{path}:{number}: {section} declares {declared} "
                                         f"statements and holds {statements}")
                    section = None
                    continue
                if pending is None:
                    if tokens[0] != "-" and section != "PROPERTYDEFINITIONS":
                        raise ParseError(f"{path}:{number}: line not parsed in {section}: "
                                         f"'{line.strip()[:80]}'")
                    pending = ([], number)
                for token in tokens:
                    if token == ";" and pending is not None:
                        pending[0].append(token)
                        close(*pending)
                        pending = None
                    elif pending is None:
                        if token != "-" and section != "PROPERTYDEFINITIONS":
                            raise ParseError(f"{path}:{number}: line not parsed in {section}: "
                                             f"'{line.strip()[:80]}'")
                        pending = ([token], number)
                    else:
                        pending[0].append(token)
                continue

            # Top level
            if header_tokens is not None:
                header_tokens[0].extend(tokens)
            elif tokens[0] == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
                continue
            elif tokens[0] in HEADER:
                header_tokens = (list(tokens), number)
            elif tokens[0] in PLAIN_SECTIONS | DEFINITIONS | {"COMPONENTS", "PINS", "NETS",
                                                              "SPECIALNETS", "PROPERTYDEFINITIONS"}:
                section = tokens[0]
                statements = 0
                if section == "PROPERTYDEFINITIONS":
                    if len(tokens) != 1:
                        raise ParseError(f"{path}:{number}: '{line.strip()}' not parsed")
                    continue
                if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                    raise ParseError(f"{path}:{number}: '{line.strip()}' not parsed")
                declared = int(tokens[1])
                continue
            else:
                raise ParseError(f"{path}:{number}: line not parsed: '{line.strip()[:80]}'")
            if header_tokens[0][-1] == ";":
                design.header[tuple(header_tokens[0])] += 1
                header_tokens = None
            elif ";" in header_tokens[0]:
                raise ParseError(f"{path}:{header_tokens[1]}: two statements on one line")

    if section is not None or pending is not None or header_tokens is not None:
        raise ParseError(f"{path}: the file ends inside {section or 'a statement'}")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN")
    if not design.nets:
        raise ParseError(f"{path}: no NETS section or an empty one")
    return design


# ============================================================================
# Comparison
# ============================================================================

def show_element(element):
    kind, settings, context, mask = element[:4]
    mask = f" {mask}" if mask else ""
    context = f" [{context}]" if ">" in context else ""
    if kind in ("wire", "virtual"):
        start, end = element[4], element[5]
        virtual = " VIRTUAL" if kind == "virtual" else ""

        def point(value):
            return f"( {value[0]} {value[1]}{' ' + value[2] if value[2] else ''} )"
        return f"{settings}{context}{mask} {point(start)}{virtual} {point(end)}"
    if kind == "via":
        via, orient, array, place = element[4:8]
        extra = " ".join(part for part in (orient, array) if part)
        return f"{settings}{context}{mask} ( {place[0]} {place[1]} ) {via}{' ' + extra if extra else ''}"
    if kind == "rect":
        box = element[4]
        return f"{settings}{context}{mask} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
    points = " ".join(f"( {x} {y} )" for x, y in element[4])
    return f"{settings} {element[2]}{mask} {points}"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def show_options(options):
    return " ".join("+ " + " ".join(option) for option in options)


def show_pin(pin):
    attributes, ports = pin
    return " ".join([show_options(attributes)] + [f"+ PORT {show_options(port)}" for port in ports])


def multiset_lines(before, after, show):
    lines = []
    for item, count in sorted((before - after).items(), key=lambda pair: repr(pair[0])):
        lines.append(f"only before{' x' + str(count) if count > 1 else ''}: {show(item)}")
    for item, count in sorted((after - before).items(), key=lambda pair: repr(pair[0])):
        lines.append(f"only after{' x' + str(count) if count > 1 else ''}: {show(item)}")
    return lines


def compare_net(before, after):
    connections, options, elements = before
    new_connections, new_options, new_elements = after
    lines = multiset_lines(connections, new_connections,
                           lambda item: "connection ( " + " ".join(part for part in item if part) + " )")
    if options != new_options:
        lines.append(f"options {show_options(new_options)} against {show_options(options)}")
    if elements != new_elements:
        lines += multiset_lines(elements, new_elements, show_element)
    return lines


def read_names(path, errors):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise ParseError(f"{path}:{number}: '{name}' is not one net name")
        if name in names:
            errors.append(f"{path}:{number}: {name} listed twice")
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEFs outside the changed nets.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="nets whose wiring may differ")
    parser.add_argument("--added", help="nets that only the after DEF may hold")
    parser.add_argument("--removed", help="nets that only the before DEF may hold")
    parser.add_argument("--report", help="file for every difference")
    arguments = parser.parse_args()
    started = time.monotonic()

    list_errors = []
    try:
        changed = read_names(arguments.changed, list_errors)
        added = read_names(arguments.added, list_errors) if arguments.added else []
        removed = read_names(arguments.removed, list_errors) if arguments.removed else []
        before = read_def(arguments.before)
        after = read_def(arguments.after)
    except ParseError as error:
        print(f"WIRE COMPARE ERROR  {error}")
        return 2

    differences = collections.defaultdict(list)

    # Changed, added and removed nets
    for name in changed:
        if name not in before.nets and name not in after.nets:
            list_errors.append(f"changed net {name} is in neither DEF")
        elif name not in before.nets:
            list_errors.append(f"changed net {name} is missing before")
        elif name not in after.nets:
            list_errors.append(f"changed net {name} is missing after")
    for name in added:
        if name in before.nets or name not in after.nets:
            list_errors.append(f"added net {name} is {'present before' if name in before.nets else 'missing after'}")
    for name in removed:
        if name in after.nets or name not in before.nets:
            list_errors.append(f"removed net {name} is {'present after' if name in after.nets else 'missing before'}")
    for name in set(changed) & (set(added) | set(removed)):
        list_errors.append(f"net {name} is listed as changed and as added or removed")
    skipped = set(changed) | set(added) | set(removed)

    # Unchanged nets
    nets_compared = 0
    segments_compared = 0
    for name, net in before.nets.items():
        if name in skipped:
            continue
        if name not in after.nets:
            differences[("net", name)].append("missing after")
            continue
        nets_compared += 1
        segments_compared += sum(net[2].values())
        if net != after.nets[name]:
            differences[("net", name)] += compare_net(net, after.nets[name])
    for name in after.nets:
        if name not in before.nets and name not in skipped:
            differences[("net", name)].append("new after")

    # Special nets, components and pins
    for label, old, new, compare in (
            ("special net", before.special, after.special, compare_net),
            ("component", before.components, after.components,
             lambda a, b: [f"{b[0]} {show_options(b[1])} against {a[0]} {show_options(a[1])}"]),
            ("pin", before.pins, after.pins,
             lambda a, b: [f"{show_pin(b)} against {show_pin(a)}"])):
        for name in sorted(set(old) | set(new)):
            if name not in new:
                differences[(label, name)].append("missing after")
            elif name not in old:
                differences[(label, name)].append("new after")
            elif old[name] != new[name]:
                differences[(label, name)] += compare(old[name], new[name])

    # Header statements, plain sections and definitions
    for line in multiset_lines(before.header, after.header, " ".join):
        differences[("header", "")].append(line)
    for line in multiset_lines(before.plain, after.plain, " ".join):
        differences[("section", "")].append(line)
    for key, value in before.definitions.items():
        if key not in after.definitions:
            differences[("definition", " ".join(key))].append("missing after")
        elif after.definitions[key] != value:
            differences[("definition", " ".join(key))].append(
                f"{' '.join(after.definitions[key])} against {' '.join(value)}")
    new_definitions = len(set(after.definitions) - set(before.definitions))

    # Report
    def entry_lines(limit_lines):
        for (label, name), lines in sorted(differences.items(), key=lambda item: (item[0][0] != "net", item[0])):
            yield f"{label} {name}".rstrip() + ":"
            for line in lines[:limit_lines]:
                yield f"    {line}"
            if len(lines) > limit_lines:
                yield f"    ... {len(lines) - limit_lines} more"

    nets_differing = sum(1 for label, _ in differences if label == "net")
    others = collections.Counter(label for label, _ in differences if label != "net")
    failed = bool(differences or list_errors)
    summary = (f"WIRE COMPARE {'FAIL' if failed else 'PASS'}  {plural(nets_compared, 'net')} compared, "
               f"{plural(segments_compared, 'segment')} compared, {nets_differing} differing "
               f"({len(changed)} changed, {len(added)} added and {len(removed)} removed left out); "
               f"{plural(len(before.special), 'special net')}, {plural(len(before.components), 'component')} "
               f"and {plural(len(before.pins), 'pin')} compared, ")
    if others:
        summary += " and ".join(plural(count, label) for label, count in sorted(others.items())) + " differing"
    else:
        summary += "none differing"
    if list_errors:
        summary += f"; {plural(len(list_errors), 'list error')}"
    summary += (f"; {plural(new_definitions, 'new via or rule definition')}"
                f"; {time.monotonic() - started:.1f} s")

    for error in list_errors:
        print(f"error: {error}")
    shown = 0
    for line in entry_lines(SHOWN_LINES):
        if not line.startswith("    "):
            shown += 1
            if shown > SHOWN_NETS:
                print(f"... {len(differences) - SHOWN_NETS} more differing objects")
                break
        print(line)
    print(summary)

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"before  {arguments.before}\nafter   {arguments.after}\n"
                         f"changed {arguments.changed}\n")
            for error in list_errors:
                report.write(f"error: {error}\n")
            for line in entry_lines(10 ** 9):
                report.write(line + "\n")
            report.write(summary + "\n")
    return 1 if failed else 0


sys.exit(main())
