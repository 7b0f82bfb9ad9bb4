#!/usr/bin/env python3
import bisect
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

BENCH_SCOPE = "ocotillo_tb.dut"

# the shortest clock period, the word clock's, which a faster grade gives in CHECK_WORD_NS
try:
    SHORTEST_PERIOD_PS = round(float(os.environ.get("CHECK_WORD_NS") or "7.142") * 1000)
except ValueError:
    print(f"CHECK FAIL gate_sim: word-clock period {os.environ['CHECK_WORD_NS']} is not a number of ns")
    sys.exit(1)

RESET_PORTS = ("hresetn", "rst_core_n", "rst_rx_n")
CLASSES = ("first_stage", "reset_assertion", "released_with_source", "known", "outside")


def fail(message):
    print(f"CHECK FAIL gate_sim: {message}")
    sys.exit(1)


# liberty and netlist

def liberty_outputs(path):
    outputs = defaultdict(set)
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            if cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
    return outputs, sequential


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = []
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(2).split(","):
            inputs.add(name.strip())
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, ports = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", ports):
            pins[port.group(1)] = port.group(2).strip()
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body, re.M):
        assigns[match.group(1).strip()] = match.group(2).strip()
    return instances, inputs, assigns


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def port_name(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\"))


# first stages

def stages(liberty, netlist):
    outputs, sequential = liberty_outputs(liberty)
    instances, inputs, assigns = read_netlist(netlist)
    driver = {}
    registers = []
    macros = set()
    for cell, name, pins in instances:
        if cell not in outputs:
            macros.add(cell)
        for pin, expression in pins.items():
            if cell in outputs and pin in outputs[cell]:
                driver[expression] = (cell, name, pin, pins)
            elif cell not in outputs and pin.endswith("DOUT"):
                for net in bits(expression):
                    driver[net] = (cell, name, pin, pins)
        if cell in sequential and "D" in pins and "CLK" in pins:
            registers.append((cell, name, pins))

    def source(net):
        while net in assigns:
            net = assigns[net]
        return net

    def reaches_test_mode(net, depth=0):
        net = source(net)
        if port_name(net) == "test_mode":
            return True
        item = driver.get(net)
        if item is None or depth > 64:
            return False
        cell, name, pin, pins = item
        ins = [value for key, value in pins.items() if key not in outputs.get(cell, ())]
        return len(ins) == 1 and reaches_test_mode(ins[0], depth + 1)

    clock_memo = {}

    def clock_ports(net):
        net = source(net)
        if net in clock_memo:
            return clock_memo[net]
        clock_memo[net] = frozenset()
        if port_name(net) in inputs:
            result = frozenset([port_name(net)])
        elif net not in driver:
            result = frozenset()
        else:
            cell, name, pin, pins = driver[net]
            ins = {key: value for key, value in pins.items() if key not in outputs.get(cell, ())}
            if "GATE" in ins and "CLK" in ins:
                follow = [ins["CLK"]]
            elif set(ins) == {"A0", "A1", "S"}:
                follow = [ins["A0"]] if reaches_test_mode(ins["S"]) else [ins["A0"], ins["A1"]]
            else:
                follow = list(ins.values())
            result = frozenset().union(*[clock_ports(value) for value in follow]) if follow else frozenset()
        clock_memo[net] = result
        return result

    data_memo = {}

    # each start of a data path: the clock ports of a register or memory, a port, or a constant
    def data_starts(net):
        net = source(net)
        if net in data_memo:
            return data_memo[net]
        data_memo[net] = frozenset()
        if port_name(net) in inputs:
            result = frozenset([("port", port_name(net))])
        elif net not in driver:
            result = frozenset([("constant", net)])
        else:
            cell, name, pin, pins = driver[net]
            if cell in sequential:
                result = frozenset([("clock", clock_ports(pins["CLK"]))])
            elif cell in macros:
                clock_pin = pin.replace("DOUT", "CLK")
                result = frozenset([("clock", clock_ports(pins[clock_pin]))])
            else:
                ins = {key: value for key, value in pins.items() if key not in outputs[cell]}
                # test_mode is low in every functional run, so a test mux passes its functional input alone
                if set(ins) == {"A0", "A1", "S"} and reaches_test_mode(ins["S"]):
                    ins = {"A0": ins["A0"]}
                ins = list(ins.values())
                result = frozenset().union(*[data_starts(value) for value in ins]) if ins else frozenset([("constant", net)])
        data_memo[net] = result
        return result

    # A first stage takes no data from a register of its own clock. Input ports count as the
    # capturing register's own clock, since every data port is synchronous to one of the block's clocks,
    # but the reset pins are asynchronous to all of them, so a synchronizer of a reset pin's level is a
    # first stage.
    found = []
    unclocked = 0
    for cell, name, pins in registers:
        own = clock_ports(pins["CLK"])
        if not own:
            unclocked += 1
            continue
        starts = data_starts(pins["D"])
        same = any((kind == "port" and value not in RESET_PORTS) or (kind == "clock" and value == own)
                   for kind, value in starts)
        if not same:
            found.append(name)
    print(f"# {len(found)} first stages among {len(registers)} registers, {unclocked} with no clock port (spares)")
    for name in sorted(found):
        print(name)


# reset probe

def probe(netlist, module, table, scope=BENCH_SCOPE):
    instances, inputs, assigns = read_netlist(netlist)
    nets = defaultdict(list)
    register_of = {}
    for cell, name, pins in instances:
        if "RESET_B" in pins:
            nets[pins["RESET_B"]].append(name)
            register_of[pins.get("Q")] = name
    if not nets:
        fail("no register with a reset input in the netlist")

    # one monitor a reset net, since a monitor on each register's pin slowed the simulation sevenfold
    with open(module, "w") as handle:
        handle.write("`timescale 1ns/1ps\nmodule reset_probe;\n")
        for index, net in enumerate(sorted(nets)):
            reference = f"{scope}.{net} " if net.startswith("\\") else f"{scope}.{net}"
            handle.write(f'  always @({reference}) $display("RESET %0.0f {index} %b", $realtime * 1000.0, {reference});\n')

        # phases of both mux outputs and both clocks after the test muxes, against the run's shortest phase
        handle.write("\n  reg measure = 1'b0;\n  initial #200.0 measure = 1'b1;\n")
        clocks = {"core_mux": "u_core_mux.u_or .X", "core_clk": "u_core_test_mux.u_mux .X",
                  "rx_mux": "u_rx_mux.u_or .X", "rx_clk": "u_rx_test_mux.u_mux .X"}
        for label, pin in clocks.items():
            handle.write(f"  clock_phase_monitor #(.NAME(\"{label}\")) u_{label}_phase (\n"
                         f"    .clk({scope}.\\u_clocking.{pin}), .enable(measure));\n")
        handle.write("  final begin\n")
        for label in clocks:
            handle.write(f'    $display("PHASE {label} %0.3f %0.3f %0d", u_{label}_phase.min_high, '
                         f'u_{label}_phase.min_low, u_{label}_phase.faults);\n')
        handle.write("  end\nendmodule\n")
    data_of = {name: pins.get("D") for cell, name, pins in instances if "RESET_B" in pins}

    # the net that each reset net is buffered from, since the layout splits one reset into many nets
    buffer_input = {pins.get("X"): pins.get("A") for cell, name, pins in instances
                    if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell) and "X" in pins and "A" in pins}

    def root(net):
        seen = 0
        while net in buffer_input and seen < 1000:
            net = buffer_input[net]
            seen += 1
        return net

    # the registers behind each clock gate, through the tree's buffers and inverters, or '-' where the
    # gated clock reaches anything else
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((cell, name, pin, pins))
    gated = {}
    for cell, name, pins in instances:
        if "GCLK" not in pins:
            continue
        registers = []
        others = 0
        nets_left = [pins["GCLK"]]
        seen = set()
        while nets_left:
            net = nets_left.pop()
            if net in seen:
                continue
            seen.add(net)
            for load_cell, load_name, load_pin, load_pins in loads[net]:
                output = load_pins.get("X") or load_pins.get("Y")
                if load_pin in ("X", "Y", "Q", "GCLK"):
                    continue
                if re.match(r"sg13g2_(buf|inv)_", load_cell) and load_pin == "A" and output:
                    nets_left.append(output)
                elif load_pin == "CLK" and "RESET_B" in load_pins:
                    registers.append(load_name)
                else:
                    others += 1
        gated[name] = " ".join(sorted(registers)) if registers and not others else "-"

    # the register whose output reaches each register's data input, through buffers and delay cells
    # too, since timing repair puts them between the stages of a synchronizer
    with open(table, "w") as handle:
        for index, net in enumerate(sorted(nets)):
            for name in nets[net]:
                handle.write(f"{name}\t{index}\t{register_of.get(root(data_of[name]), '-')}\t{root(net)}\n")
        for name in sorted(gated):
            handle.write(f"gate\t{name}\t{gated[name]}\n")


# delay file of a functional run

# Rows are taken from the file written without clear arcs, but for the clear arcs themselves, which a
# second file holds for the same instances.
SCAN_CHECK = re.compile(r"\s*\((SETUP|HOLD|SETUPHOLD)\s+(\((posedge|negedge)\s+)?(SCD|SCE)[\s)]")
CLEAR_ARC = re.compile(r"\s*\(IOPATH (RESET_B|SET_B) ")
INSTANCE = re.compile(r"\s*\(INSTANCE\s+(.*?)\)\s*$")
NUMBERS = re.compile(r"[-\d.]+")


def functional(source, target, clear=None):
    arcs = defaultdict(list)
    instance = None
    for line in open(clear) if clear else ():
        match = INSTANCE.match(line)
        if match:
            instance = match.group(1)
        elif CLEAR_ARC.match(line):
            arcs[instance].append(line)
    dropped = 0
    taken = 0
    instance = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1)
            elif SCAN_CHECK.match(line):
                dropped += 1
                continue
            elif clear and CLEAR_ARC.match(line):
                if not arcs[instance] or NUMBERS.sub("", arcs[instance][0]) != NUMBERS.sub("", line):
                    fail(f"no clear arc of {instance} in {clear} for {line.strip()}")
                line = arcs[instance].pop(0)
                taken += 1
            out.write(line)
    if dropped == 0:
        fail(f"no scan input checks in {source}")
    if clear and taken == 0:
        fail(f"no clear arcs in {clear}")
    print(f"scan input checks taken out: {dropped}")
    if clear:
        print(f"clear arcs timed: {taken}")


# a run's log and timing check report

def read_log(log):
    run = {"resets": defaultdict(list), "bench": [], "annotation": None, "summary": None, "phases": [],
           "phase_faults": []}
    with open(log) as handle:
        for line in handle:
            if line.startswith("RESET "):
                parts = line.split()
                if len(parts) != 4:
                    fail(f"unparsed probe line: {line.strip()}")
                run["resets"][parts[2]].append((int(float(parts[1])), parts[3]))
            elif line.startswith("BENCH "):
                run["bench"].append(line.strip())
            elif line.startswith("[sdf]"):
                run["annotation"] = line.strip()
            elif line.startswith("[tchk]"):
                run["summary"] = line.strip()
            elif line.startswith("PHASE "):
                parts = line.split()
                if len(parts) != 5:
                    fail(f"unparsed phase line: {line.strip()}")
                run["phases"].append(parts[1:])
            elif re.match(r"CHECK FAIL \S+ (low phase|high phase|is )", line):
                run["phase_faults"].append(line.strip())
    return run


# The annotation report must match every cell. The memories' BIST clock has no arc in their timing
# view, so its output path keeps the model's delay and each memory counts as partly annotated.
def annotation_problems(annotation):
    if annotation is None:
        return ["no annotation report"]
    match = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", annotation)
    cover = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, (\d+) path rows at default\)", annotation)
    errors = re.search(r"parse errors (\d+)", annotation)
    if not match or not cover or not errors:
        return ["annotation report not understood"]
    problems = []
    print(f"FIGURE annotated_cells {match.group(1)} of {match.group(2)}")
    print(f"FIGURE fully_annotated {cover.group(1)} of {cover.group(2)}, partial {cover.group(3)}, not {cover.group(4)}")
    if match.group(1) != match.group(2) or errors.group(1) != "0" or cover.group(4) != "0":
        problems.append("delays not annotated to every instance")
    macros = int(cover.group(2)) - int(cover.group(1))
    if int(cover.group(3)) != macros or int(cover.group(5)) != macros or macros > 8:
        problems.append("partial annotation beyond the memories' BIST clock path")
    return problems


def read_violations(violations, summary):
    rows = []
    problems = []
    with open(violations) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["t", "instance", "cell", "check", "t_ref", "t_event"]:
            problems.append("violation report has no header")
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 8 or not all(re.fullmatch(r"-?\d+", parts[index]) for index in (0, 4, 5, 6)):
                fail(f"unparsed violation line: {line.strip()}")
            rows.append(parts)
    if summary is None:
        problems.append("no timing check summary")
    match = re.search(r"(\d+) violation", summary or "")
    if match and int(match.group(1)) != len(rows):
        problems.append(f"summary gives {match.group(1)} violations, report {len(rows)}")
    return rows, problems


def read_known(known_list):
    known = []
    for line in open(known_list):
        if line.strip() and not line.startswith("#"):
            parts = line.split()
            if len(parts) != 3:
                fail(f"unparsed line in {known_list}: {line.strip()}")
            known.append((parts[0], parts[1], float(parts[2]) * 1000))
    return known


# classes of a failing timing check

class Classes:
    def __init__(self, stage_list, reset_table, known_list, resets, scope):
        self.first = {line.strip() for line in open(stage_list) if line.strip() and not line.startswith("#")}
        if not self.first:
            fail(f"no first stages in {stage_list}")
        self.reset_net = {}
        self.reset_root = {}
        self.data_register = {}
        self.gated = {}
        for line in open(reset_table):
            parts = line.rstrip("\n").split("\t")
            if len(parts) == 3 and parts[0] == "gate":
                if parts[2] != "-":
                    self.gated[parts[1]] = parts[2].split()
                continue
            if len(parts) != 4:
                fail(f"unparsed line in {reset_table}: {line.strip()}")
            name, net, driver, root = parts
            self.reset_net[name] = net
            self.data_register[name] = driver
            self.reset_root[name] = root
        if not self.reset_net:
            fail(f"no reset nets in {reset_table}")
        self.known = read_known(known_list)
        self.resets = resets
        self.scope = scope
        self.falls = sorted(time for history in resets.values() for time, level in history if level == "0")

    def name(self, row):
        return row[1][len(self.scope) + 1:]

    # The register's reset input is low at the edge, or falls before its next edge, so whatever the edge
    # took is cleared before a register after it can take it. The shortest clock period bounds that edge.
    def cleared(self, name, edge):
        value = None
        for time, level in self.resets.get(self.reset_net.get(name), []):
            if time > edge + SHORTEST_PERIOD_PS:
                break
            value = level
        return value == "0"

    # A second stage released with its first stage takes the first stage's reset value whichever edge
    # releases it. Both take one reset, buffered apart at most, and the first stage's release comes no
    # more than the shortest clock period before the second's, so no edge in between can load it.
    def last_change(self, name, time):
        last = None
        for moment, level in self.resets.get(self.reset_net.get(name), []):
            if moment > time:
                break
            last = (moment, level)
        return last

    def released_with_source(self, name, check, window):
        source = self.data_register.get(name, "-")
        if check not in ("$recovery", "$removal") or source == "-":
            return False
        if self.reset_root.get(source) != self.reset_root.get(name):
            return False
        own = self.last_change(name, max(window))
        if own is None or own[1] != "1":
            return False
        last = self.last_change(source, own[0])
        return last is None or last[1] != "1" or last[0] >= own[0] - SHORTEST_PERIOD_PS

    def known_fault(self, name, event):
        index = bisect.bisect_right(self.falls, event)
        since = event - self.falls[index - 1] if index else None
        for erratum, pattern, window in self.known:
            if fnmatch.fnmatchcase(name, pattern) and since is not None and since <= window:
                return erratum
        return None

    def classify(self, row):
        name = self.name(row)
        reference, event = int(row[4]), int(row[5])
        if name in self.first:
            return "first_stage", None
        if self.cleared(name, reference):
            return "reset_assertion", None
        # A clock gate whose enable a reset moved passes at most a broken pulse, to registers that the
        # reset clears before they can hand on what it loads.
        registers = self.gated.get(name)
        if registers and all(self.cleared(register, reference) for register in registers):
            return "reset_assertion", None
        if self.released_with_source(name, row[3], (reference, event)):
            return "released_with_source", None
        erratum = self.known_fault(name, event)
        if erratum:
            return "known", erratum
        return "outside", None


# verdict of one bench run

def judge(log, violations, stage_list, reset_table, known_list):
    run = read_log(log)
    problems = []
    bench = run["bench"]
    if not bench:
        problems.append("no bench result")
    elif any(line.startswith("BENCH FAIL") for line in bench) or bench[-1] != "BENCH PASS":
        problems.append(next((line for line in bench if line.startswith("BENCH FAIL")), bench[-1]))
    problems.extend(annotation_problems(run["annotation"]))
    if len(run["phases"]) != 4:
        problems.append("no clock phases")
    for label, high, low, faults in run["phases"]:
        print(f"FIGURE phase_{label}_min_ns {min(float(high), float(low)):.3f}")
    problems.extend(run["phase_faults"])
    rows, found = read_violations(violations, run["summary"])
    problems.extend(found)

    classes = Classes(stage_list, reset_table, known_list, run["resets"], BENCH_SCOPE)
    counts = defaultdict(int)
    outside = []
    for row in rows:
        kind, erratum = classes.classify(row)
        counts[kind] += 1
        if erratum:
            counts["known " + erratum] += 1
        if kind == "outside":
            outside.append(row)
    print(f"FIGURE violations {len(rows)}")
    for kind in CLASSES:
        print(f"FIGURE violations_{kind} {counts[kind]}")
    for kind in sorted(counts):
        if kind.startswith("known "):
            print(f"known fault {kind.split()[1]}: {counts[kind]} violations")
    for row in outside[:5]:
        print("outside: " + " ".join(row))
    if outside:
        problems.append(f"{len(outside)} timing check violations outside synchronizer first stages")
    for problem in problems:
        print(f"CHECK FAIL gate_sim: {problem}")
    if problems:
        sys.exit(1)
    print("CHECK PASS gate_sim run")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "stages":
        stages(sys.argv[2], sys.argv[3])
    elif len(sys.argv) in (5, 6) and sys.argv[1] == "probe":
        probe(*sys.argv[2:])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "functional":
        functional(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        fail("usage: stages LIBERTY NETLIST | probe NETLIST MODULE TABLE [SCOPE] | functional SDF OUT [CLEAR_SDF] | judge LOG VIOLATIONS STAGES RESETS KNOWN")
