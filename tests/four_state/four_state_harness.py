#!/usr/bin/env python3
# ============================================================================
# four_state_harness.py
# Bench connections and faulty copy for the reset check
# ============================================================================
import argparse
import re
import sys

BUFFER_TYPE = re.compile(r"_(buf|dlygate\w*|dlyb\w*|inv)_\d+$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE    = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN         = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)


class HarnessError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================
def module_text(paths, name):
    for path in paths:
        with open(path) as source:
            text = source.read()
        match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
        if match:
            return path, text, match.start(1), match.group(1)
    raise HarnessError(f"module {name} not found")


def ports(body):
    found = []
    for direction, msb, lsb, names in DECLARATION.findall(body):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            found.append((name.strip(), direction, width, int(lsb) if lsb else 0))
    return found


def output_pins(model_paths):
    pins = {}
    for path in model_paths:
        with open(path) as source:
            for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", source.read(), re.M | re.S):
                pins[name] = set(re.findall(r"^\s*output\s+(?:wire\s+)?(?:reg\s+)?(\w+)", body, re.M))
                pins[name] |= set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(\w+)\s*[,)]", body))
    return pins


def instances(body):
    found = {}
    for cell_type, name, connections in INSTANCE.findall(body):
        if cell_type in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        found[name.strip()] = (cell_type, pins)
    return found


# ============================================================================
# Bench connections
# ============================================================================
def write_connections(arguments):
    _, _, _, body = module_text(arguments.netlist, arguments.top)
    port_list = ports(body)
    names = {name for name, _, _, _ in port_list}
    clocks = dict(setting.split("=", 1) for setting in arguments.clock)
    held = dict(setting.split("=", 1) for setting in arguments.hold)
    missing = [name for name in list(clocks) + list(held) + arguments.reset + arguments.check if name not in names]
    if missing:
        raise HarnessError("ports not found: " + ", ".join(missing))
    if not clocks or not arguments.reset:
        raise HarnessError("at least one clock and one reset are needed")

    lines = ["// Clocks"]
    for name, period in clocks.items():
        lines.append(f"logic clock_{name} = 1'b0;")
        lines.append(f"always #({period} / 2.0) clock_{name} = ~clock_{name};")
    lines.append(f"localparam real CYCLE = {max(float(period) for period in clocks.values())};")
    lines.append("")

    checked = arguments.check or [name for name, direction, _, _ in port_list if direction == "output"]
    lines.append("// Outputs")
    for name, direction, width, _ in port_list:
        if direction == "output":
            lines.append(f"wire [{width - 1}:0] out_{name};")
    lines.append("")

    connections = []
    for name, direction, width, _ in port_list:
        if name in clocks:
            value = f"clock_{name}"
        elif name in arguments.reset:
            value = f"{{{width}{{reset_n}}}}"
        elif name in held:
            value = f"{width}'({held[name]})"
        elif direction == "input":
            value = "'0"
        elif direction == "output":
            value = f"out_{name}"
        else:
            value = ""
        connections.append(f"  .{name:<24}({value})")
    lines.append(f"{arguments.top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    lines.append("// Unknown output bits")
    lines.append("task automatic check_outputs(output int count, input bit report);")
    lines.append("  count = 0;")
    for name, direction, width, lsb in port_list:
        if name in checked:
            lines.append(f"  for (int i = 0; i < {width}; i++)")
            lines.append(f"    if ($isunknown(out_{name}[i])) begin")
            lines.append(f"      if (report && count < 20) $display(\"unknown %s[%0d] = %b\", \"{name}\", "
                         f"i + {lsb}, out_{name}[i]);")
            lines.append("      count++;")
            lines.append("    end")
    lines.append("endtask")
    lines.append(f"localparam int CHECKED_BITS = "
                 f"{sum(width for name, _, width, _ in port_list if name in checked)};")

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


# ============================================================================
# Faulty copy
# ============================================================================
def tie_reset(arguments):
    path, text, body_start, body = module_text(arguments.netlist, arguments.top)
    if path != arguments.netlist[0]:
        raise HarnessError(f"the first netlist must hold {arguments.top}")
    cells = instances(body)
    outputs = output_pins(arguments.models)
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell_type, ()):
                drivers[net] = name

    def register_behind(net):
        while net in drivers:
            cell_type, pins = cells[drivers[net]]
            if "RESET_B" in pins:
                return drivers[net]
            if not BUFFER_TYPE.search(cell_type):
                return None
            net = pins["A"]
        return None

    def gated(register):
        net = cells[register][1]["CLK"]
        while net in drivers:
            cell_type, pins = cells[drivers[net]]
            if "GCLK" in pins:
                return True
            if not BUFFER_TYPE.search(cell_type):
                return False
            net = pins["A"]
        return False

    # Prefer a register on a gated clock, which an idle block leaves unclocked
    candidates = []
    for name, direction, width, lsb in ports(body):
        if direction == "output" and (not arguments.check or name in arguments.check):
            for index in range(width):
                bit = f"{name}[{lsb + index}]" if width > 1 or lsb else name
                register = register_behind(bit)
                if register is not None:
                    candidates.append((not gated(register), bit, register))
    if not candidates:
        raise HarnessError("no output is driven by a register with RESET_B")
    _, bit, register = min(candidates)

    declaration = re.search(re.escape(cells[register][0]) + r"\s+" + re.escape(register) + r"\s*\((.*?)\);",
                            body, re.S)
    reset_pin = re.search(r"\.RESET_B\s*\((.*?)\)", declaration.group(1), re.S)
    start = body_start + declaration.start(1) + reset_pin.start(1)
    end = body_start + declaration.start(1) + reset_pin.end(1)
    with open(arguments.output, "w") as target:
        target.write(text[:start] + "1'b1" + text[end:])
    print(f"{register.lstrip(chr(92))} {bit}")


def main():
    parser = argparse.ArgumentParser(description="Write the reset check's bench connections or faulty copy.")
    parser.add_argument("action", choices=["connect", "tie-reset"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD in ns")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--check", action="append", default=[], help="output port that must be known")
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.action == "connect":
            write_connections(arguments)
        else:
            tie_reset(arguments)
    except HarnessError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
