#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Functional ECO plan from two synthesized netlists
# ============================================================================

import argparse
import math
import random
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "GATE"}
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
MAX_FANOUT = 8
MAX_CHAIN = 400
ISOLATE_DISTANCE = 20000
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
TEMPORARY_NET = re.compile(r"(^|/)_\d+_$|\$")


class Netlist:
    """A flat netlist as the dump of eco_dump.tcl gives it."""

    def __init__(self, path):
        self.master = {}
        self.sequential = {}
        self.location = {}
        self.pins = defaultdict(dict)
        self.direction = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.supply = set()
        self.ports = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "inst" and len(fields) == 6:
                    name = fields[1]
                    self.master[name] = fields[2]
                    self.sequential[name] = fields[3] == "1"
                    self.location[name] = (int(fields[4]), int(fields[5]))
                elif kind == "pin" and len(fields) == 6:
                    inst, pin, direction, net, sigtype = fields[1:]
                    if sigtype in ("POWER", "GROUND"):
                        self.supply.add(net)
                        continue
                    self.pins[inst][pin] = net
                    self.direction[(inst, pin)] = direction
                    if direction == "out":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "port" and len(fields) == 4:
                    name, io_type, net = fields[1:]
                    self.ports[name] = (io_type, net)
                    if net:
                        if io_type == "INPUT":
                            self.driver[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                else:
                    sys.exit(f"eco_cones: {path}:{number}: unreadable line")

    def is_stop(self, inst):
        """Registers, clock gates, macros and ports end a cone."""
        if inst == "port":
            return True
        master = self.master[inst]
        return self.sequential[inst] or not master.startswith("sg13g2_")

    def inputs(self, inst):
        return [pin for pin in self.pins[inst] if self.direction[(inst, pin)] == "in"]

    def outputs(self, inst):
        return [pin for pin in self.pins[inst] if self.direction[(inst, pin)] == "out"]

    def leaf_of(self, net):
        """What starts a cone at this net: a register pin, a port or a constant."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        if TIE_MASTER.match(self.master[inst]):
            return ("constant", self.master[inst])
        return ("cell", inst, pin)

    def cone_leaves(self, net, memo):
        """Leaves of the combinational cone that drives a net."""
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port" or self.is_stop(driver[0]) \
                or TIE_MASTER.match(self.master[driver[0]]):
            result = frozenset([self.leaf_of(net)])
        else:
            leaves = set()
            for pin in self.inputs(driver[0]):
                leaves |= self.cone_leaves(self.pins[driver[0]][pin], memo)
            result = frozenset(leaves)
        memo[net] = result
        return result

    def signature(self, inst, memo):
        """The leaves behind each data pin of a register."""
        return {pin: self.cone_leaves(self.pins[inst][pin], memo)
                for pin in self.inputs(inst) if pin not in CLOCK_PINS}


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def cell_functions(liberty):
    """Output functions of the kit's combinational cells, as Python expressions."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).strip()
            if re.search(r"[^\w\s!*+^()]", text) or re.search(r"\bI?Q N?\b|\bIQN?\b|int_", text):
                functions[cell]["sequential"] = True
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(expression, cell, "eval")
    return functions


def signatures(netlist, functions, stimulus, mask):
    """Bit-parallel values of every net under random leaf values."""
    value = {}
    order = []
    state = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                value[current] = stimulus(("undriven", current))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                value[current] = stimulus(("port", pin))
                stack.pop()
                continue
            master = netlist.master[inst]
            if netlist.is_stop(inst) or pin not in functions.get(master, {}):
                value[current] = stimulus(("cell", inst, pin))
                stack.pop()
                continue
            inputs = [netlist.pins[inst][name] for name in netlist.inputs(inst)]
            missing = [other for other in inputs if other not in value]
            if missing:
                if state.get(current) == "open":
                    sys.exit(f"eco_cones: combinational loop at {current}")
                state[current] = "open"
                stack.extend(missing)
                continue
            scope = {name: value[netlist.pins[inst][name]] for name in netlist.inputs(inst)}
            value[current] = eval(functions[master][pin], {}, scope) & mask
            stack.pop()

    for net in list(netlist.driver):
        visit(net)
    return value


def edited(path, plan_path, functions):
    """The routed netlist as the plan leaves it."""
    netlist = Netlist(path)
    for line in open(plan_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell":
            name, master = fields[1], fields[2]
            netlist.master[name] = master
            netlist.sequential[name] = functions.get(master, {}).get("sequential", False) \
                or not master.startswith("sg13g2_")
            netlist.location[name] = (int(fields[3]), int(fields[4]))
        elif fields[0] in ("connect", "reconnect"):
            inst, pin, net = fields[1:]
            master = netlist.master[inst]
            output = pin in functions.get(master, {}) or pin in ("Q", "Q_N", "GCLK")
            netlist.pins[inst][pin] = net
            netlist.direction[(inst, pin)] = "out" if output else "in"
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    for inst, pins in netlist.pins.items():
        for pin, net in pins.items():
            if netlist.direction[(inst, pin)] == "out":
                netlist.driver[net] = (inst, pin)
            else:
                netlist.loads[net].append((inst, pin))
    for port, (io_type, net) in netlist.ports.items():
        if net and io_type == "INPUT":
            netlist.driver[net] = ("port", port)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from two netlists.")
    parser.add_argument("--frozen", required=True, help="dump of the synthesized netlist of the routed design")
    parser.add_argument("--patched", required=True, help="dump of the patched RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--scan-map", required=True, help="plain:scan master pairs")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--plan", required=True, help="plan for eco1_edit.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", help="check this earlier plan instead of writing one")
    arguments = parser.parse_args()

    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)
    routed = Netlist(arguments.routed)
    scan_map = dict(pair.split(":") for pair in arguments.scan_map.split())
    report = open(arguments.report, "w")

    # ========================================================================
    # Changed and added registers
    # ========================================================================

    frozen_memo = {}
    patched_memo = {}
    frozen_registers = {name for name in frozen.master if frozen.sequential[name]}
    patched_registers = {name for name in patched.master if patched.sequential[name]}
    added = sorted(patched_registers - frozen_registers)
    removed = sorted(frozen_registers - patched_registers)
    changed = []
    for name in sorted(patched_registers & frozen_registers):
        if patched.master[name] != frozen.master[name]:
            sys.exit(f"eco_cones: register {name} changed its cell")
        if patched.signature(name, patched_memo) != frozen.signature(name, frozen_memo):
            changed.append(name)
    changed_ports = []
    for port, (io_type, net) in sorted(patched.ports.items()):
        if io_type != "OUTPUT":
            continue
        frozen_net = frozen.ports[port][1]
        if patched.cone_leaves(net, patched_memo) != frozen.cone_leaves(frozen_net, frozen_memo):
            changed_ports.append(port)
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch: {removed}")
    for name in added + changed:
        if name not in routed.master and name in changed:
            sys.exit(f"eco_cones: changed register {name} is not in the routed database")
        if name in routed.master and name in added:
            sys.exit(f"eco_cones: added register {name} already exists in the routed database")
    print(f"added registers  {len(added)}", file=report)
    for name in added:
        print(f"  {name}  {patched.master[name]}", file=report)
    print(f"changed registers  {len(changed)}", file=report)
    for name in changed:
        print(f"  {name}", file=report)
    print(f"changed output ports  {len(changed_ports)}  {' '.join(changed_ports)}", file=report)
    for port in changed_ports:
        driver = patched.driver.get(patched.ports[port][1])
        if driver is None or driver[0] == "port" or not patched.sequential.get(driver[0], False):
            sys.exit(f"eco_cones: output {port} is not driven by a register in the patched netlist")
        if driver[0] in added:
            sys.exit(f"eco_cones: output {port} is driven by the added register {driver[0]}")
        if driver[0] not in changed:
            sys.exit(f"eco_cones: output {port} changed but its register {driver[0]} did not")

    # ========================================================================
    # Cones to copy
    # ========================================================================

    # A cone stops at a register, clock gate, macro or port, and at a named
    # net of the RTL whose leaves are the same in both netlists and hold no
    # added register: that net exists in the routed database already.
    targets = added + changed
    added_leaves = {("cell", name, pin) for name in added for pin in patched.outputs(name)}

    def reusable(net):
        if TEMPORARY_NET.search(net) or net not in frozen.driver:
            return False
        leaves = patched.cone_leaves(net, patched_memo)
        if leaves & added_leaves:
            return False
        return leaves == frozen.cone_leaves(net, frozen_memo)

    # Nets of the routed design that the patched logic needs again are found
    # by simulation: each net of both netlists gets its value under the same
    # random values on registers, ports and macro outputs, and a patched net
    # whose values equal a frozen net's, where that net is still in the
    # routed database, is taken from there instead of being copied. Equal
    # values are no proof; the sign-off's equivalence check gives it.
    # A third of the patterns are uniform, a third mostly 0 and a third
    # mostly 1. Uniform values alone almost never make two words equal, so
    # a compare for greater could not be told from one for greater or
    # equal, which is exactly the difference that the tie flag rests on.
    part = 2048
    width = 3 * part
    generator = random.Random(1)
    mask = (1 << width) - 1
    part_mask = (1 << part) - 1
    leaf_values = {}

    def stimulus(key):
        if key not in leaf_values:
            uniform = generator.getrandbits(part)
            mostly_zero = generator.getrandbits(part)
            for _ in range(4):
                mostly_zero &= generator.getrandbits(part)
            mostly_one = generator.getrandbits(part)
            for _ in range(4):
                mostly_one |= generator.getrandbits(part)
            leaf_values[key] = uniform | (mostly_zero << part) | (mostly_one << (2 * part))
        return leaf_values[key]

    functions = cell_functions(arguments.liberty)
    frozen_values = signatures(frozen, functions, stimulus, mask)
    patched_values = signatures(patched, functions, stimulus, mask)
    known = {}
    for net, bits in frozen_values.items():
        driver = frozen.driver.get(net)
        if driver is None or driver[0] == "port" or bits in (0, mask):
            continue
        inst, pin = driver
        if inst in routed.master and routed.master[inst] == frozen.master[inst] \
                and routed.pins[inst].get(pin) is not None:
            known.setdefault(bits, (inst, pin))
    matched = {}
    inverted = {}

    copied = []
    copied_set = set()
    leaf_nets = set()
    pending = []
    for name in targets:
        for pin in patched.inputs(name):
            if pin not in CLOCK_PINS:
                pending.append(patched.pins[name][pin])
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of a cone has no driver")
        inst = driver[0]
        if inst in added:
            continue
        if inst == "port" or patched.is_stop(inst) or reusable(net):
            leaf_nets.add(net)
            continue
        if patched_values.get(net) in known:
            matched[net] = known[patched_values[net]]
            leaf_nets.add(net)
            continue
        if patched_values.get(net, 0) ^ mask in known:
            inverted[net] = known[patched_values[net] ^ mask]
            continue
        if inst not in copied_set:
            copied_set.add(inst)
            copied.append(inst)
            for pin in patched.inputs(inst):
                pending.append(patched.pins[inst][pin])

    # ========================================================================
    # Leaves in the routed database
    # ========================================================================

    def routed_root(net):
        """The routed net that starts the patched netlist's leaf net."""
        if net in matched:
            inst, pin = matched[net]
            return routed.pins[inst][pin]
        driver = patched.driver[net]
        if driver[0] == "port":
            return routed.ports[driver[1]][1]
        inst, pin = driver
        if patched.is_stop(inst):
            if inst in routed.master and pin in routed.pins[inst]:
                return routed.pins[inst][pin]
        elif net in routed.driver:
            return net
        sys.exit(f"eco_cones: leaf net {net} (driver {inst}/{pin}) not found in the routed database")

    def tree_nets(root):
        """The root net and every net behind buffers on it."""
        result = [root]
        index = 0
        while index < len(result):
            net = result[index]
            index += 1
            for inst, pin in routed.loads.get(net, []):
                if inst != "port" and BUFFER_MASTER.match(routed.master[inst]) \
                        and not routed.master[inst].startswith("sg13g2_dlygate"):
                    for output in routed.outputs(inst):
                        result.append(routed.pins[inst][output])
        return result

    def net_place(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            loads = [routed.location[inst] for inst, _ in routed.loads.get(net, []) if inst != "port"]
            if not loads:
                return (0, 0)
            return (sum(x for x, _ in loads) // len(loads), sum(y for _, y in loads) // len(loads))
        return routed.location[driver[0]]

    # Fanout as the kit limits it: standard-cell loads and ports, counting
    # the loads that the plan has added so far.
    added_loads = defaultdict(int)
    full_branches = []

    def fanout(net):
        loads = [inst for inst, _ in routed.loads.get(net, [])
                 if inst == "port" or routed.master[inst].startswith("sg13g2_")]
        return len(loads) + added_loads[net]

    extension = {}

    def nearest_net(candidates, place):
        open_nets = [net for net in candidates if fanout(net) < MAX_FANOUT]
        open_nets += [extension[net] for net in candidates
                      if net in extension and fanout(extension[net]) < MAX_FANOUT]
        if open_nets:
            chosen = min(open_nets, key=lambda net: (distance(net_place(net), place), fanout(net)))
            added_loads[chosen] += 1
            return chosen

        # Every branch is full. A gate that drives the nearest one is cloned
        # on its own inputs where they have room, so that the routed loads
        # keep their driver.
        source = min(candidates, key=lambda net: distance(net_place(net), place))
        driver = routed.driver.get(source)
        if driver and driver[0] != "port" and not routed.sequential.get(driver[0], True) \
                and not BUFFER_MASTER.match(routed.master[driver[0]]) \
                and all(fanout(routed.pins[driver[0]][pin]) < MAX_FANOUT for pin in routed.inputs(driver[0])):
            index = len(extension)
            gate = driver[0]
            head = gate.rpartition("/")[0]
            name = f"{head}/eco1_clone_{index}" if head else f"eco1_clone_{index}"
            net = f"eco1_clone_net_{index}"
            x, y = routed.location[gate]
            print(f"net\t{net}", file=plan)
            print(f"cell\t{name}\t{routed.master[gate]}\t{int(x)}\t{int(y)}", file=plan)
            for pin in routed.inputs(gate):
                print(f"connect\t{name}\t{pin}\t{routed.pins[gate][pin]}", file=plan)
                added_loads[routed.pins[gate][pin]] += 1
            print(f"connect\t{name}\t{driver[1]}\t{net}", file=plan)
            routed.driver[net] = (name, driver[1])
            routed.master[name] = routed.master[gate]
            routed.location[name] = (int(x), int(y))
            routed.sequential[name] = False
            extension[source] = net
            full_branches.append(f"{source} (driver {gate} cloned)")
            added_loads[net] += 1
            return net

        # Otherwise a new buffer on it takes over the load nearest the new
        # one, and drives both.
        loads = [(inst, pin) for inst, pin in routed.loads.get(source, [])
                 if inst != "port" and routed.master[inst].startswith("sg13g2_") and pin not in CLOCK_PINS]
        if not loads:
            sys.exit(f"eco_cones: no load of the full net {source} can move to a buffer")
        moved_inst, moved_pin = min(loads, key=lambda load: distance(routed.location[load[0]], place))
        index = len(extension)
        head = routed.driver[source][0].rpartition("/")[0] if routed.driver.get(source) else ""
        name = f"{head}/eco1_fanout_buffer_{index}" if head else f"eco1_fanout_buffer_{index}"
        net = f"eco1_fanout_net_{index}"
        start = net_place(source)
        x = (start[0] + place[0]) / 2
        y = (start[1] + place[1]) / 2
        print(f"net\t{net}", file=plan)
        print(f"cell\t{name}\tsg13g2_buf_2\t{int(x)}\t{int(y)}", file=plan)
        print(f"connect\t{name}\tA\t{source}", file=plan)
        print(f"connect\t{name}\tX\t{net}", file=plan)
        print(f"reconnect\t{moved_inst}\t{moved_pin}\t{net}", file=plan)
        routed.driver[net] = (name, "X")
        routed.master[name] = "sg13g2_buf_2"
        routed.location[name] = (int(x), int(y))
        extension[source] = net
        full_branches.append(f"{source} ({moved_inst}/{moved_pin} moved)")
        added_loads[net] += 2
        return net

    # Places: each copied cell and added register sits at the mean of what
    # it connects to, found by a few rounds of averaging.
    # Resets, enables and other wide nets would pull every cell towards
    # their far driver, so only nets of at most the fanout limit count.
    def local(net):
        return len(patched.loads.get(net, [])) <= MAX_FANOUT

    place = {}
    for inst in copied + added:
        points = []
        for pin in patched.inputs(inst):
            net = patched.pins[inst][pin]
            if not local(net):
                continue
            if net in leaf_nets and pin not in CLOCK_PINS:
                points.append(net_place(routed_root(net)))
            elif net in inverted:
                inst_name, inst_pin = inverted[net]
                points.append(net_place(routed.pins[inst_name][inst_pin]))
        place[inst] = points
    for inst in changed:
        place[inst] = [routed.location[inst]]
    position = {}
    for inst, points in place.items():
        if points:
            position[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for _ in range(20):
        for inst in copied + added:
            # An added flop sits at the end of its data cone, so that its
            # own output, a full cycle ahead, takes the longer wire.
            driver = patched.driver.get(patched.pins[inst].get("D", ""), ("", ""))[0]
            if inst in added and driver in position:
                position[inst] = position[driver]
                continue
            points = list(place[inst])
            for pin, net in patched.pins[inst].items():
                if pin in CLOCK_PINS or not local(net):
                    continue
                neighbours = [patched.driver.get(net, ("", ""))[0]] + [load for load, _ in patched.loads.get(net, [])]
                for other in neighbours:
                    if other != inst and other in position:
                        points.append(position[other])
            if points:
                position[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    # A cell with no local connection, such as a tie cell, sits among the
    # rest.
    if not position:
        sys.exit("eco_cones: no place found for any new cell")
    centre = (sum(x for x, _ in position.values()) / len(position),
              sum(y for _, y in position.values()) / len(position))
    for inst in copied + added:
        if inst not in position:
            print(f"  {inst} has no local connection and is placed at the centre", file=report)
            position[inst] = centre

    # ========================================================================
    # Check of the plan
    # ========================================================================

    # The edited routed netlist and the patched one must give the same
    # value at every data pin of the added and changed registers, under new
    # random values of the same kind. This is no proof either, but it
    # catches a wrong match before the layout is touched.
    def check_plan(plan_path):
        generator.seed(2)
        leaf_values.clear()
        result = edited(arguments.routed, plan_path, functions)
        result_values = signatures(result, functions, stimulus, mask)
        checked_values = signatures(patched, functions, stimulus, mask)
        mismatches = []
        for inst in targets:
            for pin in patched.inputs(inst):
                if pin in CLOCK_PINS:
                    continue
                expected = checked_values[patched.pins[inst][pin]]
                found = result_values.get(result.pins[inst].get(pin))
                if found != expected:
                    mismatches.append(f"{inst}/{pin}")
        print(f"data pins checked by simulation  {sum(len(patched.inputs(inst)) for inst in targets)}, "
              f"differing  {len(mismatches)}  {' '.join(mismatches)}", file=report)
        if mismatches:
            report.close()
            sys.exit(f"eco_cones: the plan differs from the patched netlist at {' '.join(mismatches)}")

    if arguments.check:
        check_plan(arguments.check)
        report.close()
        print(f"eco_cones: {arguments.check} agrees with the patched netlist")
        return

    # ========================================================================
    # Plan
    # ========================================================================

    plan = open(arguments.plan, "w")
    new_name = {}
    for inst in copied:
        head, _, tail = inst.rpartition("/")
        name = f"{head}/eco1{tail}" if head else f"eco1{tail}"
        if name in routed.master:
            sys.exit(f"eco_cones: name {name} exists already")
        new_name[inst] = name
    for inst in added:
        new_name[inst] = inst

    net_name = {}
    counter = 0

    # A new load far from the driver of a routed net would slow that net's
    # own paths, so it joins through one buffer beside the driver instead.
    isolation = {}

    def isolated(chosen, place):
        driver = routed.driver.get(chosen)
        if driver is None or driver[0] == "port" or distance(net_place(chosen), place) <= ISOLATE_DISTANCE:
            return chosen
        if chosen in isolation and fanout(isolation[chosen]) < MAX_FANOUT:
            added_loads[chosen] -= 1
            added_loads[isolation[chosen]] += 1
            return isolation[chosen]
        index = len(isolation_cells)
        head = driver[0].rpartition("/")[0]
        name = f"{head}/eco1_isolation_buffer_{index}" if head else f"eco1_isolation_buffer_{index}"
        net = f"eco1_isolation_net_{index}"
        x, y = net_place(chosen)
        print(f"net\t{net}", file=plan)
        print(f"cell\t{name}\tsg13g2_buf_2\t{int(x)}\t{int(y)}", file=plan)
        print(f"connect\t{name}\tA\t{chosen}", file=plan)
        print(f"connect\t{name}\tX\t{net}", file=plan)
        routed.driver[net] = (name, "X")
        routed.master[name] = "sg13g2_buf_2"
        routed.location[name] = (int(x), int(y))
        isolation[chosen] = net
        isolation_cells.append(name)
        added_loads[net] += 1
        return net

    isolation_cells = []
    taps = []

    def plan_net(net, inst):
        """The routed net that a pin of a new or changed cell joins."""
        nonlocal counter
        if net in leaf_nets:
            taps.append(inst)
            place = position.get(inst, routed.location.get(inst, (0, 0)))
            return isolated(nearest_net(tree_nets(routed_root(net)), place), place)
        if net not in net_name:
            net_name[net] = f"eco1_net_{counter}"
            counter += 1
            print(f"net\t{net_name[net]}", file=plan)
        return net_name[net]

    # New cells; the plan gives the plain flops' scan twins.
    for inst in copied + added:
        master = patched.master[inst]
        if inst in added:
            if master not in scan_map:
                sys.exit(f"eco_cones: no scan twin for {master} ({inst})")
            master = scan_map[master]
        x, y = position[inst]
        print(f"cell\t{new_name[inst]}\t{master}\t{int(x)}\t{int(y)}", file=plan)

    # A patched net that is the complement of a routed one comes from an
    # inverter on that net.
    for index, (net, (inst_name, inst_pin)) in enumerate(sorted(inverted.items())):
        root = routed.pins[inst_name][inst_pin]
        head = inst_name.rpartition("/")[0]
        name = f"{head}/eco1_inverter_{index}" if head else f"eco1_inverter_{index}"
        x, y = net_place(root)
        print(f"cell\t{name}\tsg13g2_inv_1\t{int(x)}\t{int(y)}", file=plan)
        print(f"connect\t{name}\tA\t{nearest_net(tree_nets(root), (x, y))}", file=plan)
        taps.append(name)
        print(f"connect\t{name}\tY\t{plan_net(net, name)}", file=plan)

    # Clock pins of added registers join the leaf of the same clock that
    # serves the nearest register of that clock, so every added flop hangs
    # from the built tree.
    def clock_net(inst):
        net = patched.pins[inst]["CLK"]
        siblings = [load for load, pin in patched.loads.get(net, [])
                    if pin == "CLK" and load in routed.master and load not in added]
        if not siblings:
            sys.exit(f"eco_cones: no register of the routed database shares the clock of {inst}")
        candidates = sorted({routed.pins[other]["CLK"] for other in siblings})
        return nearest_net(candidates, position[inst])

    for inst in copied + added:
        for pin, net in sorted(patched.pins[inst].items()):
            if inst in added and pin == "CLK":
                target = clock_net(inst)
            elif pin in CLOCK_PINS:
                sys.exit(f"eco_cones: copied cell {inst} has a clock pin")
            else:
                target = plan_net(net, inst)
            print(f"connect\t{new_name[inst]}\t{pin}\t{target}", file=plan)

    # Changed registers keep their cell, clock and reset; their data pins
    # join the new cones.
    for inst in changed:
        for pin in patched.inputs(inst):
            if pin in CLOCK_PINS:
                continue
            net = patched.pins[inst][pin]
            if patched.cone_leaves(net, patched_memo) == frozen.cone_leaves(frozen.pins[inst][pin], frozen_memo):
                continue
            print(f"reconnect\t{inst}\t{pin}\t{plan_net(net, inst)}", file=plan)

    # Added registers take scan_en from the nearest branch of its tree.
    scan_enable_nets = tree_nets(routed.ports["scan_en"][1])
    for inst in added:
        print(f"connect\t{inst}\t{SCAN_ENABLE_PIN}\t{nearest_net(scan_enable_nets, position[inst])}", file=plan)

    # ========================================================================
    # Scan
    # ========================================================================

    # Chains in the routed database, followed through the scan-data pins
    scan_next = {}
    scan_previous = {}
    # Hold repair put buffers and delay cells on some chain links, so each
    # scan-data pin is followed back through them to the flop before it.
    def scan_source(net):
        for _ in range(64):
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver
            inst = driver[0]
            if not BUFFER_MASTER.match(routed.master[inst]):
                return driver
            net = routed.pins[inst][routed.inputs(inst)[0]]
        return None

    for inst, pins in routed.pins.items():
        if SCAN_DATA_PIN in pins:
            driver = scan_source(pins[SCAN_DATA_PIN])
            if driver and driver[0] != "port" and SCAN_DATA_PIN in routed.pins[driver[0]]:
                scan_next[driver[0]] = inst
                scan_previous[inst] = driver[0]
    chain_of = {}
    chain_length = {}
    for head in [inst for inst in routed.pins if SCAN_DATA_PIN in routed.pins[inst] and inst not in scan_previous]:
        length = 0
        inst = head
        members = []
        while inst is not None:
            members.append(inst)
            length += 1
            inst = scan_next.get(inst)
        for member in members:
            chain_of[member] = head
        chain_length[head] = length

    def clock_root(net, netlist):
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            inst = driver[0]
            inputs = netlist.inputs(inst)
            if "CLK" in netlist.pins[inst]:
                net = netlist.pins[inst]["CLK"]
            elif len(inputs) == 1:
                net = netlist.pins[inst][inputs[0]]
            else:
                return None
        return None

    for inst in added:
        domain = clock_root(patched.pins[inst]["CLK"], patched)
        choices = []
        for other, head in chain_of.items():
            if other not in routed.pins or "CLK" not in routed.pins[other]:
                continue
            if chain_length[head] >= MAX_CHAIN:
                continue
            if scan_next.get(other) is None:
                continue
            if clock_root(routed.pins[other]["CLK"], routed) != domain:
                continue
            choices.append((distance(routed.location[other], position[inst]), other))
        if not choices:
            sys.exit(f"eco_cones: no scan chain of clock {domain} has room for {inst}")
        _, previous = min(choices)
        following = scan_next[previous]
        print(f"scan\t{inst}\t{previous}\t{following}", file=plan)
        print(f"  {inst} joins the chain of {chain_of[previous]} ({domain}) after {previous}", file=report)
        scan_next[previous] = inst
        scan_next[inst] = following
        scan_previous[following] = inst
        chain_of[inst] = chain_of[previous]
        chain_length[chain_of[previous]] += 1
        routed.pins[inst] = {"CLK": None}
        routed.location[inst] = tuple(int(value) for value in position[inst])

    print(f"copied cells  {len(copied)}", file=report)
    print(f"inverters on routed nets  {len(inverted)}", file=report)
    print(f"buffers isolating routed nets from far loads  {len(isolation_cells)}", file=report)
    masters = defaultdict(int)
    for inst in copied:
        masters[patched.master[inst]] += 1
    for master, count in sorted(masters.items()):
        print(f"  {master:<24} {count}", file=report)
    print(f"leaf nets  {len(leaf_nets)}, of them {len(matched)} found by simulation", file=report)
    print(f"data pins of new cells on routed nets  {len(taps)}", file=report)
    print(f"new nets  {len(net_name)}", file=report)
    print(f"full branches given a buffer  {len(full_branches)}  {', '.join(full_branches)}",
          file=report)
    print(f"longest chain after the ECO  {max(chain_length.values())}", file=report)
    plan.close()

    check_plan(arguments.plan)
    report.close()


if __name__ == "__main__":
    main()
