#!/usr/bin/env python3
################################################################################
# check_scan_shift.py : scan chain structure and shift results
################################################################################

import argparse
import json
import re
import sys
from collections import defaultdict

MOTIF = "00110101"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = {}
        self.aliases = {}
        self.widths = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: '{tokens[position]}' outside a module")
            module, position = read_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def statement(tokens, position):
    end = tokens.index(";", position)
    return tokens[position:end], end + 1


def bits_of(tokens):
    """Net names of one connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        inner = tokens[1:-1]
        parts, depth, current = [], 0, []
        for token in inner:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token in "[{"
            depth -= token in "]}"
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in bits_of(part)]
    constant = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)$", tokens[0])
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
        value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{tokens[0]}[{tokens[2]}]"]
    if len(tokens) == 1:
        return [tokens[0]]
    raise NetlistError(f"connection {' '.join(tokens)} is not parsed")


def read_module(tokens, position, path):
    module = Module(tokens[position])
    position = statement(tokens, position)[1]
    while tokens[position] != "endmodule":
        words, position = statement(tokens, position)
        if not words:
            continue
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            if len(words) >= 6 and words[1] == "[":
                high, low, names = int(words[2]), int(words[4]), words[6:]
            else:
                high = low = None
                names = words[1:]
            for name in [word for word in names if word != ","]:
                if kind != "wire":
                    module.directions[name] = kind
                    module.ports.append(name)
                module.widths[name] = (high, low)
            continue
        if kind == "assign":
            target, source = bits_of(words[1:words.index("=")]), bits_of(words[words.index("=") + 1:])
            for left, right in zip(target, source):
                module.aliases[left] = right
            continue
        read_instance(module, words, path)
    return module, position + 1


def read_instance(module, words, path):
    if len(words) < 4 or words[2] != "(":
        raise NetlistError(f"{path}: statement '{' '.join(words[:6])}' is not parsed")
    cell, name = words[0], words[1]
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise NetlistError(f"{path}: pin list of {name} is not parsed")
        pin = words[index + 1]
        depth, end = 1, index + 3
        while depth:
            depth += words[end] == "("
            depth -= words[end] == ")"
            end += 1
        pins[pin] = bits_of(words[index + 3:end - 1])
        index = end
    module.instances[name] = (cell, pins)


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
def port_bits(module, port):
    high, low = module.widths[port]
    if high is None:
        return [port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def pin_bits(module, pin, nets, submodule):
    """(pin bit, net) pairs; a submodule's bus pins are named by bit."""
    if submodule is None or len(nets) == 1 and submodule.widths.get(pin, (None, None))[0] is None:
        return [(pin, module.net(net)) for net in nets]
    return [(bit, module.net(net)) for bit, net in zip(port_bits(submodule, pin), nets)]


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                net = module.net(bit)
                if module.directions[port] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        for name, (cell, pins) in module.instances.items():
            submodule = modules.get(cell)
            for pin, nets in pins.items():
                for bit, net in pin_bits(module, pin, nets, submodule):
                    if submodule is not None:
                        output = submodule.directions.get(pin) == "output"
                    else:
                        output = pin in CELL_OUTPUTS or pin == "rd_out"
                    if output:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))


def instance_pin_nets(module, modules, instance):
    cell, pins = module.instances[instance]
    submodule = modules.get(cell)
    found = {}
    for pin, nets in pins.items():
        for bit, net in pin_bits(module, pin, nets, submodule):
            found[bit] = net
    return found


# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
def clock_root(module, modules, graph, net, cache):
    """Port that clocks this net, through buffers, inverters and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in cache:
            return cache[net]
        driver = graph.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return re.sub(r"\[\d+\]$", "", pin)
        cell = module.instances[instance][0]
        pins = instance_pin_nets(module, modules, instance)
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A")
        else:
            return f"cell {cell}"
        if net is None:
            return f"open input of {instance}"
    return "loop"


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
class Level:
    def __init__(self, name, modules):
        self.module = modules[name]
        self.modules = modules
        self.graph = Connectivity(self.module, modules)
        self.clock_cache = {}
        self.children = {}

    def child(self, cell):
        if cell not in self.children:
            self.children[cell] = Level(cell, self.modules)
        return self.children[cell]

    def scan_flops(self, prefix=""):
        """Every scan flop below this level with the port that clocks it."""
        flops = {}
        for name, (cell, pins) in self.module.instances.items():
            if SCAN_FLOP.match(cell):
                clock = clock_root(self.module, self.modules, self.graph, self.pin(name, "CLK"), self.clock_cache)
                flops[prefix + name] = clock
            elif cell in self.modules:
                nets = instance_pin_nets(self.module, self.modules, name)
                for flop, clock in self.child(cell).scan_flops(f"{prefix}{name}/").items():
                    if clock in nets:
                        clock = clock_root(self.module, self.modules, self.graph, nets[clock], self.clock_cache)
                    flops[flop] = clock
        return flops

    def pin(self, instance, pin):
        return instance_pin_nets(self.module, self.modules, instance).get(pin)

    def next_stop(self, net):
        """Follows buffers and inverters from a net to the next scan input."""
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.graph.loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin, inversions))
                    continue
                cell = self.module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append((instance, pin, inversions))
                elif cell in self.modules and pin.startswith("scan_in["):
                    stops.append((instance, pin, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((self.pin(instance, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((self.pin(instance, "Y"), inversions + 1))
        return stops

    def trace(self, start, prefix=""):
        """Chain from input port bit start: flops, inversions, end port bit."""
        flops = []
        inversions = 0
        net = self.module.net(start)
        visited = set()
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = ", ".join(f"{i}/{p}" for i, p, _ in stops) or "nothing"
                last = flops[-1] if flops else start
                raise NetlistError(f"{prefix}{start}: after {last} the chain reaches {where}")
            instance, pin, more = stops[0]
            inversions += more
            if instance == "port":
                return flops, inversions, pin
            if instance in visited:
                raise NetlistError(f"{prefix}{start}: the chain loops at {instance}")
            visited.add(instance)
            cell = self.module.instances[instance][0]
            if cell in self.modules:
                inner, inner_inversions, end = self.child(cell).trace(pin, f"{prefix}{instance}/")
                flops.extend(inner)
                inversions += inner_inversions
                net = self.pin(instance, end)
                if net is None:
                    raise NetlistError(f"{prefix}{instance}: {end} is open")
            else:
                flops.append(prefix + instance)
                inversions += 1
                net = self.pin(instance, "QN")


def chain_clock(index):
    return "clk" if index % 2 == 0 else "ring_clk"


def trace(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"module {args.top} is in no netlist")
    level = Level(args.top, modules)
    if "scan_in" not in level.module.widths:
        raise NetlistError(f"{args.top} has no scan_in port")
    chains = len(port_bits(level.module, "scan_in"))

    flops = level.scan_flops()
    partitions = {}
    for name, (cell, _) in level.module.instances.items():
        if cell in modules:
            number = re.search(r"(\d+)$", name)
            if number is None:
                raise NetlistError(f"partition instance {name} has no tuple index in its name")
            partitions[int(number.group(1))] = name
    errors = []
    result = []
    on_chain = {}
    for index in range(chains):
        start = f"scan_in[{index}]"
        try:
            members, inversions, end = level.trace(start)
        except NetlistError as error:
            errors.append(str(error))
            result.append({"chain": index, "clock": chain_clock(index), "length": None, "inverting": None})
            continue
        if end != f"scan_out[{index}]":
            errors.append(f"chain {index} ends at {end}")
        clocks = defaultdict(int)
        for flop in members:
            clocks[flops.get(flop, "unknown")] += 1
            if flop in on_chain:
                errors.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
        wrong = {clock: count for clock, count in clocks.items() if clock != chain_clock(index)}
        if wrong:
            errors.append(f"chain {index} holds flops clocked by {wrong}")

        # Chains 2t and 2t+1 run through tuple t, the last two through the top
        if partitions:
            places = sorted({flop.split("/")[0] if "/" in flop else "top" for flop in members})
            wanted = partitions.get(index // 2, "top")
            if places != [wanted]:
                errors.append(f"chain {index} runs through {', '.join(places)}, not {wanted}")
        result.append({"chain": index, "clock": chain_clock(index), "length": len(members),
                       "inverting": inversions % 2, "first": members[:1], "last": members[-1:]})
        print(f"chain {index:2d} {chain_clock(index):8s} {len(members):5d} scan flops, "
              f"{inversions - len(members)} inverters, output {'inverted' if inversions % 2 else 'true'}")

    # An untraced chain may hold every flop of its clock that no chain holds,
    # so the shift runs long enough for them.
    longest = max([chain["length"] or 0 for chain in result] + [1])
    by_clock = defaultdict(list)
    for flop, clock in flops.items():
        by_clock[clock].append(flop)
    for clock, members in sorted(by_clock.items()):
        off = [flop for flop in members if flop not in on_chain]
        if any(chain["length"] is None and chain["clock"] == clock for chain in result):
            longest = max(longest, len(off))
        print(f"clock {clock}: {len(members)} scan flops in the netlist, {len(members) - len(off)} on chains")
        if off:
            errors.append(f"{len(off)} scan flops on {clock} are on no chain, {off[0]} among them")
    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: {len(errors) - 40} more")

    motif_bits = 8 * (longest // 8 + 2)
    cycles = motif_bits + 1 + longest + 16
    description = {"top": args.top, "chains": result, "errors": errors, "scan_flops": len(flops),
                   "motif_bits": motif_bits, "cycles": cycles}
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+cycles={cycles} +motif_bits={motif_bits}\n")
    print(f"traced {chains} chains, {len(flops)} scan flops, {len(errors)} structural errors")


# ------------------------------------------------------------------------------
# Shift results
# ------------------------------------------------------------------------------
def stream(motif_bits, cycles):
    return [int(MOTIF[index % 8]) if index < motif_bits else int(index == motif_bits) for index in range(cycles)]


def fits(samples, pattern, delay, inverting):
    for cycle in range(delay, len(samples)):
        if samples[cycle] != str(pattern[cycle - delay] ^ inverting):
            return cycle
    return None


def judge(args):
    with open(args.chains) as handle:
        description = json.load(handle)
    samples = {}
    finished = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"^scan_out (\d+) ([01xzXZ]*)$", line.rstrip("\n"))
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
            elif line.startswith("scan shift:") and "cycles done" in line:
                finished = True
    if not finished:
        raise NetlistError(f"{args.log} has no end of run")

    cycles = description["cycles"]
    pattern = stream(description["motif_bits"], cycles)
    failures = list(description["errors"])
    passed = 0
    for chain in description["chains"]:
        index = chain["chain"]
        seen = samples.get(index)
        if seen is None or len(seen) != cycles:
            failures.append(f"chain {index}: {0 if seen is None else len(seen)} samples for {cycles} cycles")
            continue

        # Measured delay: the walking one leaves a single fit, if any
        measured = [(delay, inverting) for delay in range(cycles - description["motif_bits"])
                    for inverting in (0, 1) if fits(seen, pattern, delay, inverting) is None]
        expected = chain["length"]
        unknown = sum(1 for bit in seen[cycles // 2:] if bit not in "01")
        if expected is None:
            failures.append(f"chain {index}: not traced; the shift fits {measured or 'no delay'}, "
                            f"{unknown} unknown samples in the second half")
            continue
        if measured == [(expected, chain["inverting"])]:
            passed += 1
            print(f"chain {index:2d} {chain['clock']:8s} shifts through {expected} flops, "
                  f"output {'inverted' if chain['inverting'] else 'true'}")
            continue
        cycle = fits(seen, pattern, expected, chain["inverting"])
        unknown = sum(1 for bit in seen[expected:] if bit not in "01")
        failures.append(f"chain {index}: {expected} flops in the netlist, shift fits {measured or 'no delay'}; "
                        f"first mismatch at cycle {cycle} "
                        f"(expected {pattern[cycle - expected] ^ chain['inverting']}, seen {seen[cycle]}), "
                        f"{unknown} unknown samples after the chain length")

    for failure in failures[:40]:
        print(f"fail: {failure}")
    total = len(description["chains"])
    lengths = " ".join(str(chain["length"]) for chain in description["chains"])
    if failures:
        print(f"FAIL scan shift {description['top']}: {passed} of {total} chains pass, "
              f"{len(failures)} failures (lengths {lengths})")
        return 1
    print(f"PASS scan shift {description['top']}: {total} chains, {description['scan_flops']} scan flops, "
          f"lengths {lengths}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", action="append", required=True)
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--plusargs", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--chains", required=True)
    judging.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            trace(args)
            return 0
        return judge(args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL scan shift: {args.command} could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
