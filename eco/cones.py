import argparse
import json
import math
import re
import sys

# cells whose outputs a cone stops at, besides registers, latches and macros
KEPT_PREFIXES = ("sg13g2_tie",)
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


# liberty: pin directions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            end = match.end() - 1
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        end = position
                        break
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                after = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", after)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
            state = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            cells[name] = {"pins": pins, "state": state}
    return cells


# structural verilog as the synthesis and the router write it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


# an escaped name keeps its brackets escaped, as the layout database stores it, so that it is not a bus bit
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield database_name(token[1:]) if token.startswith("\\") else token


def read_netlist(path):
    stream = list(tokens(open(path).read()))
    position = 0
    ports = {}
    instances = {}
    aliases = []

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def reference():
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.extend(reference())
                separator = take()
                if separator == "}":
                    return parts
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            bits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]))[2:]
            bits = bits.zfill(int(width))
            return [f"1'b{bit}" for bit in bits]
        if stream[position] == "[":
            take()
            index = take()
            if stream[position] == ":":
                take()
                low = take()
                take()
                step = 1 if int(low) >= int(index) else -1
                return [f"{token}[{bit}]" for bit in range(int(index), int(low) + step, step)]
            take()
            return [f"{token}[{index}]"]
        return [token]

    while position < len(stream):
        token = take()
        if token in ("input", "output", "inout", "wire"):
            width = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = take()
                if token != "wire":
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
                    for bit in bits:
                        ports[bit] = token
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = reference()
            take()
            right = reference()
            take()
            aliases.extend(zip(left, right))
        elif token in ("module", "endmodule"):
            if token == "module":
                while take() != ";":
                    pass
        elif re.match(r"[A-Za-z_]", token) and position < len(stream) and stream[position] not in ("(", "="):
            master = token
            name = take()
            if take() != "(":
                fail(f"{path}: unexpected text after {master} {name}")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: unexpected {token} in {name}")
                pin = take()
                take()
                if stream[position] == ")":
                    take()
                    continue
                bits = reference()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            take()
            instances[name] = (master, pins)
    return ports, instances, aliases


def pin_direction(cells, master, pin):
    if master not in cells:
        fail(f"no liberty view of {master}")
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    fail(f"{master} has no pin {pin}")


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        return self.resolve(self.instances[instance][1][pin])

    def is_state(self, instance):
        master = self.instances[instance][0]
        return self.cells[master]["state"] or master.startswith(KEPT_PREFIXES)


# positions from the routed layout's DEF, in database units
def read_positions(path):
    positions = {}
    sizes = {}
    section = False
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        positions[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--leaf-fanout", type=int, default=8)
    parser.add_argument("--hold-cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--split-cell", default="sg13g2_buf_2")
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
    positions = read_positions(args.def_file)

    # endpoints: registers whose next state the change alters, and registers that are new
    changed = []
    for line in open(args.endpoints):
        line = line.split("#")[0].strip()
        if not line:
            continue
        line = database_name(line)
        matches = [name for name in new.instances if name == line or name.startswith(line + "$")]
        if len(matches) != 1:
            fail(f"endpoint {line} matches {len(matches)} registers of the new netlist")
        if matches[0] not in old.instances:
            fail(f"endpoint {line} is not in the routed layout")
        changed.append(matches[0])
    added_registers = [name for name in new.instances if new.is_state(name) and name not in old.instances
                       and not new.instances[name][0].startswith(KEPT_PREFIXES)]
    for name in old.instances:
        master = old.instances[name][0]
        if old.cells[master]["state"] and name not in new.instances and not master.startswith("sg13g2_dlygate"):
            fail(f"register {name} of the layout is not in the new netlist")

    # cones: copied back to registers, ports, constants and cells that keep their names
    copied = {}
    leaves = {}

    def visit(net):
        if net in leaves or net in copied:
            return
        if net.startswith("1'b"):
            leaves[net] = ("constant", net)
            return
        if net in new.ports and new.ports[net] == "input":
            leaves[net] = ("port", net)
            return
        if net not in new.driver:
            fail(f"net {net} of the new netlist has no driver")
        instance, pin = new.driver[net]
        master = new.instances[instance][0]
        if master.startswith("sg13g2_tie"):
            leaves[net] = ("constant", "1'b1" if master.endswith("tiehi") else "1'b0")
            return
        # instantiated cells keep their hierarchical names, generated ones don't and are never matched
        kept = "." in instance and instance in old.instances and old.instances[instance][0] == master
        # a signal that also reaches an unchanged register is taken from that register's pin in the layout,
        # where it is the same function, so shared resets and selects are not copied
        siblings = [(load, load_pin) for load, load_pin in new.loads.get(net, [])
                    if load_pin != "CLK" and load in old.instances and load not in changed and new.is_state(load)
                    and not new.instances[load][0].startswith(KEPT_PREFIXES)]
        if siblings and not new.is_state(instance) and not kept:
            leaves[net] = ("sibling", siblings)
            return
        if new.is_state(instance) or kept:
            if instance not in old.instances:
                if instance in added_registers:
                    copied[net] = ("register", instance, pin)
                    return
                fail(f"cone reaches {instance}, which the layout lacks")
            leaves[net] = ("pin", instance, pin)
            return
        copied[net] = ("cell", instance, pin)
        for input_pin, input_net in new.instances[instance][1].items():
            if pin_direction(cells, master, input_pin) != "output":
                visit(new.resolve(input_net))

    for register in changed:
        visit(new.net(register, "D"))
    for register in added_registers:
        master, pins = new.instances[register]
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) != "output" and pin != "CLK":
                visit(new.resolve(net))

    new_cells = sorted({entry[1] for entry in copied.values() if entry[0] == "cell"})
    placed = new_cells + added_registers

    # old net of each leaf, with the buffered copies of that signal in the layout
    def old_leaf_net(leaf):
        kind = leaf[0]
        if kind == "pin":
            return old.net(leaf[1], leaf[2])
        if kind == "port":
            return old.resolve(leaf[1])
        return None

    def copies(net):
        found = [net]
        for item in found:
            for instance, pin in old.loads.get(item, []):
                master = old.instances[instance][0]
                if BUFFERS.match(master):
                    output = old.net(instance, "X")
                    if output not in found:
                        found.append(output)
        return found

    def driver_position(net):
        if net in old.driver:
            return positions.get(old.driver[net][0])
        loads = old.loads.get(net, [])
        points = [positions[instance] for instance, pin in loads if instance in positions]
        if points:
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return None

    # placement: each new cell at the mean of what it connects to, relaxed over the new cells
    anchors = {name: [] for name in placed}
    neighbours = {name: [] for name in placed}
    net_members = {}
    for name in placed:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin == "CLK" and name in added_registers:
                continue
            net = new.resolve(net)
            net_members.setdefault(net, []).append(name)
            if net in leaves:
                point = driver_position(old_leaf_net(leaves[net])) if leaves[net][0] in ("pin", "port") else None
                if point:
                    anchors[name].append(point)
    for register in changed:
        net = new.net(register, "D")
        for name in net_members.get(net, []):
            anchors[name].append(positions[register])
    for net, members in net_members.items():
        for name in members:
            neighbours[name].extend(member for member in members if member != name)
    location = {}
    every = [p for points in anchors.values() for p in points]
    centre = (sum(p[0] for p in every) / len(every), sum(p[1] for p in every) / len(every))
    for name in placed:
        points = anchors[name]
        location[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else centre

    def relax(fixed):
        for _ in range(50):
            moved = dict(location)
            for name in placed:
                if name in fixed:
                    continue
                points = anchors[name] + [location[other] for other in neighbours[name]]
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            location.update(moved)

    relax(set())

    # each leaf pin takes the nearest buffered copy of its signal
    # each leaf pin takes the nearest copy of its signal with room under the fanout limit
    split_lines = []
    load_count = {net: len(loads) + (1 if old.ports.get(net) == "output" else 0) for net, loads in old.loads.items()}
    splits = []

    def candidates_of(leaf):
        if leaf[0] == "sibling":
            found = {}
            for register, pin in leaf[1]:
                found.setdefault(old.net(register, pin), positions[register])
            return list(found.items())
        found = copies(old_leaf_net(leaf))
        if len(found) > 1:
            found = [candidate for candidate in found if candidate not in old.ports]
        return [(candidate, driver_position(candidate)) for candidate in found if driver_position(candidate)]

    def choose(leaf, point):
        options = candidates_of(leaf) + [(net, where) for key, net, where in splits if key == leaf]
        if not options:
            fail(f"no net of the layout carries {leaf}")
        options.sort(key=lambda option: math.dist(option[1], point))
        for net, where in options:
            if load_count.get(net, 0) < args.max_fanout:
                load_count[net] = load_count.get(net, 0) + 1
                return net
        # every copy is full: a new buffer takes over the nearest copy's load closest to the new pin
        net, where = options[0]
        moved = min((load for load in old.loads[net] if load[0] in positions),
                    key=lambda load: math.dist(positions[load[0]], point))
        old.loads[net] = [load for load in old.loads[net] if load != moved]
        name = f"{args.prefix}split_{len(splits)}"
        split_lines.append(f"eco_net {{{name}_net}}")
        split_lines.append(f"eco_cell {{{name}}} {args.split_cell} {int(point[0])} {int(point[1])}")
        split_lines.append(f"eco_connect {{{name}}} A {{{net}}}")
        split_lines.append(f"eco_connect {{{name}}} X {{{name}_net}}")
        split_lines.append(f"eco_connect {{{moved[0]}}} {moved[1]} {{{name}_net}}")
        splits.append((leaf, f"{name}_net", point))
        load_count[f"{name}_net"] = 2
        return f"{name}_net"

    # clock pins of new registers join the nearest leaf of their own clock with room under the fanout limit
    leaf_loads = {}
    for net, loads in old.loads.items():
        leaf_loads[net] = len(loads)
    clocks = {}
    for register in added_registers:
        clock = new.net(register, "CLK")
        siblings = [instance for instance, pin in new.loads.get(clock, [])
                    if pin == "CLK" and instance in old.instances]
        if not siblings:
            fail(f"no register of the layout shares the clock of {register}")
        candidates = sorted({old.net(instance, "CLK") for instance in siblings})
        best = None
        for candidate in candidates:
            if leaf_loads[candidate] >= args.leaf_fanout:
                continue
            where = driver_position(candidate)
            distance = math.dist(where, location[register])
            if best is None or distance < best[0]:
                best = (distance, candidate)
        if best is None:
            fail(f"every leaf of the clock of {register} is at the fanout limit")
        clocks[register] = best[1]
        leaf_loads[best[1]] += 1
        # the register sits beside the leaf's sinks, since its data pins tolerate the distance better
        sinks = [positions[instance] for instance, pin in old.loads[best[1]] if instance in positions]
        location[register] = (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))
    relax(set(added_registers))

    # a new register fed straight from a register takes one delay cell ahead of its D, because its clock
    # leaf is chosen for fanout room and can lag the launching register's
    holds = {}
    for register in added_registers:
        source = new.net(register, "D")
        direct = (source in copied and copied[source][0] == "register") or \
            (source in leaves and leaves[source][0] == "pin" and old.is_state(leaves[source][1]))
        if direct:
            holds[register] = f"{args.prefix}hold_{len(holds)}"

    # net names: the new netlist's where the layout has no net of that name
    # generated names are always prefixed, since the layout uses them for other nets and cells
    taken = set(old.driver) | set(old.loads) | set(old.ports) | set(old.instances)
    net_name = {}
    for net in copied:
        net_name[net] = net if "." in net and net not in taken else args.prefix + net.strip("_")
    cell_name = {name: args.prefix + name.strip("_").replace("$", "_") for name in new_cells}
    for name in added_registers:
        cell_name[name] = name
    ties = {}

    lines = []
    for net in sorted(copied):
        lines.append(f"eco_net {{{net_name[net]}}}")
    for name in placed:
        x, y = location[name]
        lines.append(f"eco_cell {{{cell_name[name]}}} {new.instances[name][0]} {int(x)} {int(y)}")
    connections = 0
    leaf_use = {}
    for register, delay in holds.items():
        x, y = location[register]
        lines.insert(0, f"eco_net {{{delay}_net}}")
        lines.append(f"eco_cell {{{delay}}} {args.hold_cell} {int(x)} {int(y)}")
        lines.append(f"eco_connect {{{delay}}} X {{{delay}_net}}")
    for name in placed:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            net = new.resolve(net)
            if pin == "D" and name in holds:
                lines.append(f"eco_connect {{{cell_name[name]}}} D {{{holds[name]}_net}}")
                connections += 1
                name_for_source = holds[name]
                pin_for_source = "A"
            else:
                name_for_source = cell_name[name]
                pin_for_source = pin
            if pin == "CLK" and name in added_registers:
                target = clocks[name]
            elif net in copied:
                target = net_name[net]
            elif net in leaves:
                leaf = leaves[net]
                if leaf[0] == "constant":
                    key = (leaf[1], name)
                    tie = f"{args.prefix}tie_{len(ties)}"
                    ties[tie] = ("sg13g2_tiehi" if leaf[1] == "1'b1" else "sg13g2_tielo", location[name])
                    target = tie + "_net"
                else:
                    target = choose(leaf, location[name])
                    leaf_use[target] = leaf_use.get(target, 0) + 1
            else:
                fail(f"{name}/{pin} is on {net}, which is neither copied nor a leaf")
            lines.append(f"eco_connect {{{name_for_source}}} {pin_for_source} {{{target}}}")
            connections += 1
    for tie, (master, (x, y)) in ties.items():
        lines.insert(0, f"eco_net {{{tie}_net}}")
        lines.append(f"eco_cell {{{tie}}} {master} {int(x)} {int(y)}")
        pin = "L_HI" if master.endswith("tiehi") else "L_LO"
        lines.append(f"eco_connect {{{tie}}} {pin} {{{tie}_net}}")

    # changed registers take their new next state, and what then drives nothing is swept
    dead_nets = []
    for register in changed:
        old_net = old.net(register, "D")
        source = new.net(register, "D")
        if source in copied:
            target = net_name[source]
        else:
            target = choose(leaves[source], positions[register])
        lines.append(f"eco_connect {{{register}}} D {{{target}}}")
        old.loads[old_net] = [load for load in old.loads[old_net] if load != (register, "D")]
        dead_nets.append(old_net)
    removed = []
    while dead_nets:
        net = dead_nets.pop()
        if old.loads.get(net) or net in old.ports or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        master, pins = old.instances[instance]
        if old.cells[master]["state"] or instance in removed or master.startswith(("sg13g2_antenna", "RM_")):
            continue
        outputs = [old.resolve(n) for p, n in pins.items() if pin_direction(cells, master, p) == "output"]
        if any(old.loads.get(output) or output in old.ports for output in outputs):
            continue
        removed.append(instance)
        for input_pin, input_net in pins.items():
            if pin_direction(cells, master, input_pin) == "output":
                continue
            input_net = old.resolve(input_net)
            old.loads[input_net] = [load for load in old.loads.get(input_net, []) if load != (instance, input_pin)]
            dead_nets.append(input_net)
    for instance in removed:
        lines.append(f"eco_remove {{{instance}}}")

    lines += split_lines
    order = {"eco_net": 0, "eco_cell": 1, "eco_connect": 2, "eco_remove": 3}
    lines.sort(key=lambda line: order[line.split()[0]])
    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    masters = {}
    for name in placed:
        masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
    for tie, (master, point) in ties.items():
        masters[master] = masters.get(master, 0) + 1
    if holds:
        masters[args.hold_cell] = masters.get(args.hold_cell, 0) + len(holds)
    if splits:
        masters[args.split_cell] = masters.get(args.split_cell, 0) + len(splits)
    summary = {
        "changed_registers": changed,
        "added_registers": added_registers,
        "cells_added": len(placed) + len(ties) + len(holds) + len(splits),
        "split_cells": len(splits),
        "hold_cells": holds,
        "cells_removed": len(removed),
        "added_by_master": dict(sorted(masters.items())),
        "removed": removed,
        "clock_leaves": clocks,
        "nets_created": len(copied) + len(ties),
        "leaf_nets": len(leaf_use),
        "connections": connections,
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"cones: {len(changed)} changed and {len(added_registers)} added registers, "
          f"{summary['cells_added']} cells added, {len(removed)} removed, {len(copied)} nets created, "
          f"{len(leaf_use)} layout nets take new loads")


if __name__ == "__main__":
    main()
