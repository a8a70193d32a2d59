#!/usr/bin/env python3
################################################################################
# check_scan_exceptions.py : scan port multicycles against the routed netlists
################################################################################

import argparse
import gzip
import re
import sys
from collections import defaultdict

from check_scan_shift import NetlistError, pin_bits, port_bits, read_netlists

SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
CONSTANT = re.compile(r"^\d+'[bB][01xXzZ]$")


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
SEQUENTIAL = ("ff", "latch", "statetable")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.states = {}
        self.sequential = False

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            for line in handle:
                text = re.sub(r'"[^"]*"', '""', line)
                opened, closed = text.count("{"), text.count("}")
                group = GROUP.match(line) if opened else None
                attribute = ATTRIBUTE.match(line) if not opened else None
                if attribute and len(stack) == 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    kind, name = stack[2]
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if kind in ("pin", "bus") and key == "direction":
                        cell.directions[name] = value
                    elif kind in ("pin", "bus") and key == "function":
                        cell.functions[name] = value
                    elif kind == "ff" and key == "next_state":
                        cell.states[name.split(",")[0].strip()] = value
                for _ in range(opened):
                    if group and len(stack) == 1 and group.group(1) == "cell":
                        cells[group.group(2)] = Cell(group.group(2))
                    if group and len(stack) == 2 and stack[1][0] == "cell" and group.group(1) in SEQUENTIAL:
                        cells[stack[1][1]].sequential = True
                    stack.append((group.group(1), group.group(2)) if group else ("", ""))
                    group = None
                for _ in range(closed):
                    if not stack:
                        raise LibertyError(f"{path}: unbalanced braces near '{line.strip()}'")
                    stack.pop()
            if stack:
                raise LibertyError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise LibertyError("no cell read from the Liberty files")
    return cells


# Liberty Boolean expressions: ! and ' invert, ^ is exclusive or, * & and a
# space are and, + and | are or
EXPRESSION = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'^*&+|])")


def evaluate(expression, values):
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if match is None:
            raise LibertyError(f"expression '{expression}' is not parsed")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise LibertyError(f"expression '{expression}' has an open parenthesis")
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise LibertyError(f"expression '{expression}' names {token}, which has no value")
            value = values[token]
        else:
            raise LibertyError(f"expression '{expression}' is not parsed at '{token}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    result = either()
    if peek() is not None:
        raise LibertyError(f"expression '{expression}' has '{peek()}' left over")
    return result


def classify(cell):
    """buffer, inverter, scan flop or other, from the pin functions."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if not cell.sequential and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        table = [evaluate(cell.functions[outputs[0]], {inputs[0]: value}) for value in (False, True)]
        if table == [False, True]:
            return "buffer"
        if table == [True, False]:
            return "inverter"
    if cell.sequential and {"D", "SI", "SE"} <= set(inputs) and len(cell.states) == 1:
        return "scan flop"
    return "other"


def scan_input_idle(cell):
    """True if SI sets the next state with SE at 1 and never with SE at 0."""
    next_state = next(iter(cell.states.values()))
    free = [pin for pin in cell.inputs() if pin not in ("SE", "SI")]
    used = False
    for combination in range(1 << len(free)):
        values = {pin: bool(combination >> bit & 1) for bit, pin in enumerate(free)}
        for enable in (False, True):
            low = evaluate(next_state, dict(values, SE=enable, SI=False))
            high = evaluate(next_state, dict(values, SE=enable, SI=True))
            if low != high and not enable:
                return False
            used |= low != high
    return used


# ------------------------------------------------------------------------------
# Connectivity of one module
# ------------------------------------------------------------------------------
class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        self.kinds = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                if module.directions[port] == "input":
                    self.drivers[module.net(bit)].append(("port", bit))
                else:
                    self.loads[module.net(bit)].append(("port", bit))
        missing = set()
        for name, (cell, pins) in module.instances.items():
            submodule = modules.get(cell)
            if submodule is None and cell not in cells:
                missing.add(cell)
                continue
            found = {}
            for pin, nets in pins.items():
                for bit, net in pin_bits(module, pin, nets, submodule):
                    found[bit] = net
                    if submodule is not None:
                        direction = submodule.directions.get(pin)
                    else:
                        direction = cells[cell].directions.get(pin)
                    if direction == "output":
                        self.drivers[net].append((name, bit))
                    elif direction == "input":
                        self.loads[net].append((name, bit))
                    else:
                        raise NetlistError(f"{module.name}: pin {pin} of {name} ({cell}) has no direction")
            self.pins[name] = found
        if missing:
            raise NetlistError(f"{module.name}: no Liberty cell for {', '.join(sorted(missing))}")

    def kind(self, instance):
        cell = self.module.instances[instance][0]
        if cell in self.modules:
            return "partition"
        if cell not in self.kinds:
            self.kinds[cell] = classify(self.cells[cell])
        return self.kinds[cell]

    def cell(self, instance):
        return self.cells[self.module.instances[instance][0]]

    def describe(self, instance, pin):
        if instance == "port":
            return f"port {pin}"
        return f"{pin} of {self.module.instances[instance][0]} {instance}"

    def driver(self, net):
        if CONSTANT.match(net):
            raise NetlistError(f"tied to {net}")
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def scan_flops(self):
        return [name for name in self.module.instances if self.kind(name) == "scan flop"]


# ------------------------------------------------------------------------------
# 1. Loads of the scan inputs
# ------------------------------------------------------------------------------
def forward(level, levels, start, memo):
    """Scan inputs reached, exits, and errors of the fan-out of one input port."""
    key = (level.module.name, start)
    if key in memo:
        return memo[key]
    reached, exits, errors = 0, set(), []
    frontier = [level.module.net(start)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.loads.get(net, []):
            where = level.describe(instance, pin)
            if instance == "port":
                if SCAN_OUT.match(pin):
                    exits.add(pin)
                else:
                    errors.append(f"{start} reaches {where}")
                continue
            kind = level.kind(instance)
            if kind in ("buffer", "inverter"):
                frontier.append(level.pins[instance][level.cell(instance).outputs()[0]])
            elif kind == "scan flop" and pin == "SI":
                reached += 1
            elif kind == "partition" and SCAN_IN.match(pin):
                cell = level.module.instances[instance][0]
                inner_reached, inner_exits, inner_errors = forward(levels[cell], levels, pin, memo)
                reached += inner_reached
                errors.extend(f"{instance}/{error}" for error in inner_errors)
                for end in inner_exits:
                    net_out = level.pins[instance].get(end)
                    if net_out is None:
                        errors.append(f"{start} leaves {instance} at {end}, which is open")
                    else:
                        frontier.append(net_out)
            else:
                errors.append(f"{start} reaches {where}")
    memo[key] = (reached, exits, errors)
    return memo[key]


def check_inputs(top, levels):
    memo = {}
    errors = []
    ports = port_bits(top.module, "scan_in")
    flops = 0
    for port in ports:
        reached, exits, found = forward(top, levels, port, memo)
        errors.extend(error if error.startswith(port) else f"{port}: {error}" for error in found)
        flops += reached
        if reached == 0 and exits:
            errors.append(f"{port} reaches {', '.join(sorted(exits))} with no scan flop on the way, "
                          f"a path that the functional constraints do not describe")
        elif reached == 0 and not found:
            errors.append(f"{port} reaches no load")
        elif exits:
            print(f"note: {port} also reaches {', '.join(sorted(exits))} with no register on the way")
        elif reached != 1:
            print(f"note: {port} reaches {reached} scan inputs")
    return errors, f"{len(ports)} scan_in ports reach only SI pins of {flops} scan flops"


# ------------------------------------------------------------------------------
# 2. Scan enables
# ------------------------------------------------------------------------------
def enable_source(level, net, memo):
    """Input port behind this net through buffers and inverters, with the
    number of inversions, or an error."""
    path = []
    while True:
        if net in memo:
            kind, text, inversions = memo[net]
            break
        path.append([net, 0])
        try:
            instance, pin = level.driver(net)
        except NetlistError as error:
            kind, text, inversions = "error", str(error), 0
            break
        if instance == "port":
            kind, text, inversions = "port", pin, 0
            break
        if level.kind(instance) not in ("buffer", "inverter"):
            kind, text, inversions = "error", f"driven by {level.describe(instance, pin)}", 0
            break
        path[-1][1] = level.kind(instance) == "inverter"
        net = level.pins[instance].get(level.cell(instance).inputs()[0])
        if net is None:
            kind, text, inversions = "error", f"{instance} has an open input", 0
            break
        if net in [visited for visited, _ in path]:
            kind, text, inversions = "error", f"a loop at {instance}", 0
            break
    for visited, inverted in reversed(path):
        inversions += inverted
        memo[visited] = (kind, text, inversions)
    return kind, text, inversions


def enable_error(kind, text, inversions):
    if kind == "error":
        return text
    if text != "scan_en":
        return f"driven from port {text}"
    if inversions % 2:
        return f"scan_en inverted {inversions} times, so 1 in functional mode"
    return None


def check_enables(top, levels):
    errors = []
    counts = {}
    inverted = defaultdict(int)
    memos = {name: {} for name in levels}
    for name, level in levels.items():
        flops = level.scan_flops()
        counts[name] = len(flops)
        for flop in flops:
            net = level.pins[flop].get("SE")
            if net is None:
                errors.append(f"{name}: SE of {flop} is open")
                continue
            result = enable_source(level, net, memos[name])
            error = enable_error(*result)
            if error:
                errors.append(f"{name}: SE of {flop} is {error}")
            inverted[name] += result[2] > 0

    # Each partition instance takes its scan_en pin from the top's port
    total = counts[top.module.name]
    pairs = inverted[top.module.name]
    for instance, (cell, _) in top.module.instances.items():
        if cell not in levels:
            continue
        net = top.pins[instance].get("scan_en")
        if net is None:
            errors.append(f"scan_en of {instance} is open")
            continue
        result = enable_source(top, net, memos[top.module.name])
        error = enable_error(*result)
        if error:
            errors.append(f"scan_en of {instance} is {error}")
        total += counts[cell]
        pairs += counts[cell] if result[2] else inverted[cell]
    return errors, (f"SE of all {total} scan flops is on scan_en through buffers and inverter pairs "
                    f"({pairs} behind inverter pairs), no other logic")


# ------------------------------------------------------------------------------
# 3. Drivers of the scan outputs
# ------------------------------------------------------------------------------
def backward(level, levels, port, memo):
    """Scan flop or scan input port behind one output port, through buffers and inverters."""
    key = (level.module.name, port)
    if key in memo:
        return memo[key]
    net = level.module.net(port)
    seen = set()
    while True:
        if net in seen:
            result = ("error", f"{port}: a loop at net {net}")
            break
        seen.add(net)
        try:
            instance, pin = level.driver(net)
        except NetlistError as error:
            result = ("error", f"{port}: {error}")
            break
        if instance == "port":
            if SCAN_IN.match(pin):
                result = ("input", pin)
            else:
                result = ("error", f"{port} is driven from port {pin}")
            break
        kind = level.kind(instance)
        if kind in ("buffer", "inverter"):
            net = level.pins[instance].get(level.cell(instance).inputs()[0])
            if net is None:
                result = ("error", f"{port}: {instance} has an open input")
                break
            continue
        if kind == "scan flop":
            result = ("flop", instance)
            break
        if kind == "partition" and SCAN_OUT.match(pin):
            cell = level.module.instances[instance][0]
            inner, text = backward(levels[cell], levels, pin, memo)
            if inner == "error":
                result = ("error", f"{port}: {instance}/{text}")
                break
            if inner == "flop":
                result = ("flop", f"{instance}/{text}")
                break
            net = level.pins[instance].get(text)
            if net is None:
                result = ("error", f"{port}: {text} of {instance} is open")
                break
            continue
        result = ("error", f"{port} is driven by {level.describe(instance, pin)}")
        break
    memo[key] = result
    return result


def check_outputs(top, levels):
    errors = []
    memo = {}
    ports = port_bits(top.module, "scan_out")
    from_flops = 0
    for port in ports:
        kind, text = backward(top, levels, port, memo)
        if kind == "error":
            errors.append(text)
        elif kind == "flop":
            from_flops += 1
        else:
            print(f"note: {port} is driven straight from {text}")
    return errors, f"{from_flops} of {len(ports)} scan_out ports are driven from a scan flop QN"


# ------------------------------------------------------------------------------
# 4. Scan flop cells and the constraints
# ------------------------------------------------------------------------------
def check_cells(levels, cells):
    errors = []
    used = sorted({level.module.instances[flop][0] for level in levels.values() for flop in level.scan_flops()})
    for name in used:
        if not scan_input_idle(cells[name]):
            errors.append(f"{name}: the next state depends on SI with SE at 0, or not with SE at 1")
    if not used:
        errors.append("no scan flop in the netlists")
    return errors, f"{len(used)} scan flop cells ({', '.join(used)}) ignore SI with SE at 0"


PORT_SET = re.compile(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]\s*$")
MULTICYCLE = re.compile(r"^\s*set_multicycle_path\b(.*)$")


def check_constraints(path, top):
    errors = []
    sets = {}
    relaxed = {"-from": set(), "-to": set()}
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = PORT_SET.match(line)
        if match:
            sets[match.group(1)] = set(match.group(2).split())
            continue
        match = MULTICYCLE.match(line)
        if not match:
            continue
        words = match.group(1).split()
        if not {"-from", "-to", "-through"} & set(words):
            errors.append(f"{path}: multicycle '{line.strip()}' is not parsed")
        for option in ("-from", "-to", "-through"):
            if option not in words:
                continue
            target = words[words.index(option) + 1] if words.index(option) + 1 < len(words) else ""
            if option == "-through" or not target.startswith("$") or target[1:] not in sets:
                errors.append(f"{path}: multicycle '{line.strip()}' is not parsed")
                continue
            relaxed[option] |= sets[target[1:]]
    inputs, outputs = set(port_bits(top.module, "scan_in")), set(port_bits(top.module, "scan_out"))
    for name, ports, wanted in (("-from", relaxed["-from"], inputs), ("-to", relaxed["-to"], outputs)):
        if ports - wanted:
            extra = ", ".join(sorted(ports - wanted))
            errors.append(f"{path}: multicycle {name} {extra}, which this check does not prove")
        if wanted - ports:
            print(f"note: no multicycle {name} {', '.join(sorted(wanted - ports))}")
    if not relaxed["-from"] and not relaxed["-to"]:
        errors.append(f"{path}: no multicycle path on a port set")
    return errors, (f"the multicycles cover {len(relaxed['-from'])} scan_in and "
                    f"{len(relaxed['-to'])} scan_out ports, no other port")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is in no netlist")
        levels = {name: Level(module, modules, cells) for name, module in modules.items()}
        top = levels[args.top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.module.widths:
                raise NetlistError(f"{args.top} has no {port} port")
        partitions = {cell for cell, _ in top.module.instances.values() if cell in modules}
        if set(modules) != partitions | {args.top}:
            raise NetlistError(f"modules {', '.join(sorted(set(modules) - partitions - {args.top}))} are not used")
        for name in partitions:
            for port in ("scan_in", "scan_out", "scan_en"):
                if port not in modules[name].widths:
                    raise NetlistError(f"partition {name} has no {port} port")
        checks = [("cells", check_cells, (levels, cells)),
                  ("inputs", check_inputs, (top, levels)),
                  ("enables", check_enables, (top, levels)),
                  ("outputs", check_outputs, (top, levels)),
                  ("constraints", check_constraints, (args.sdc, top))]
        results = [(name, *check(*arguments)) for name, check, arguments in checks]
    except (NetlistError, LibertyError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"fail scan_exceptions: could not run: {error}")
        return 1

    failed = 0
    for name, errors, summary in results:
        for error in errors[:20]:
            print(f"error: {name}: {error}")
        if len(errors) > 20:
            print(f"error: {name}: {len(errors) - 20} more")
        if errors:
            failed += 1
            print(f"fail scan_exceptions:{name} {len(errors)} errors")
        else:
            print(f"pass scan_exceptions:{name} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
