#!/usr/bin/env python3
################################################################################
# power_breakdown.py : sign-off power by class, unit and clock gate
################################################################################

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.005

STD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
STD_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SYNTHESIZED = re.compile(r"^(_\d+_(_eco\d+)?|eco\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf|clock_delay|macro_clock_|clk_|ring_clk_)")

# Cells added by the flow, by name
FLOW_ROWS = [
    ("hold buffers", re.compile(r"^(hold|eco_hold_input)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|remap|wire|max_length|buf|pin_buffer)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("slot repeaters", re.compile(r"^slot_repeater\d+$")),
    ("result and link repeaters", re.compile(r"^(result|link|credit)_repeater\d+$")),
]
FLOW = {label for label, _ in FLOW_ROWS}
CLOCK_ROW = "clock tree"
PHYSICAL_ROW = "tap and fill cells"
CLASS_NAMES = {"macro": "macros, Liberty", "register": "registers", "clock": "clock tree", "logic": "combinational"}

SET_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY_LINE = re.compile(r"^\s*(foreach |set name |if \{|\}\s*$)")


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not read: {error}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    level = report.get("name") or os.path.basename(folder.rstrip("/"))
    return level, report.get("top") or level, figures


# Powers are kept in mW from here on
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise Failure(f"{path} line 1 is not the header {' '.join(TSV_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} is not parsed: {line[:120]!r}")
        if fields[0] in rows:
            raise Failure(f"{path} line {number} repeats the instance {fields[0]}")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


# The timer's own grouping: registers, and every cell whose output carries a clock
def read_groups(path):
    groups = {}
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(path), re.M):
        groups[name] = "clock" if "clock" in (kind, groups.get(name)) else kind
    if not groups:
        raise Failure(f"{path} groups no instance")
    return groups


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise Failure("a Liberty group is not closed")


def read_macros(folder):
    masters = {}
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        text = read_text(path)
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, cell.end() - 1)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                # Only the group's own direction, not that of a group inside it
                own = group_body(body, pin.end() - 1)
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
            if not pins:
                raise Failure(f"{path}: cell {cell.group(1)} has no pin with a direction")
            masters[cell.group(1)] = pins
    return masters


# Density and duty of each pin and port, then the loops that apply them
def read_activity(path):
    activity = {}
    applying = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = SET_LINE.match(line)
        if match and not applying:
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                density = duty = math.nan
            if math.isfinite(density) and math.isfinite(duty):
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
                continue
        elif APPLY_LINE.match(line):
            applying = True
            continue
        raise Failure(f"{path} line {number} is not parsed: {line[:120]!r}")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


class Netlist:
    """Flat routed netlist: each instance's pins, each net's driver and loads."""

    def __init__(self, path, masters):
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        inputs = set()
        for statement in read_text(path).split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "wire", "output", "inout"):
                continue
            if words[0] == "input":
                ranged = re.match(r"^\s*input\s+\[(\d+):(\d+)\]\s+(\S+)\s*$", statement)
                if ranged:
                    low, high = sorted((int(ranged.group(1)), int(ranged.group(2))))
                    inputs.update(f"{ranged.group(3)}[{bit}]" for bit in range(low, high + 1))
                elif len(words) == 2:
                    inputs.add(words[1])
                else:
                    raise Failure(f"{path}: declaration '{' '.join(words)[:80]}' is not parsed")
                continue
            match = re.match(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Failure(f"{path}: statement '{' '.join(words)[:80]}' is not parsed")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
                nets = [net.strip().lstrip("\\") for net in expression.strip("{} \n").split(",")]
                pins[pin] = [net for net in nets if net and not re.match(r"^\d+'[bhd]", net)]
            self.instances[match.group(2).lstrip("\\")] = {"cell": match.group(1), "pins": pins}

        for name, instance in self.instances.items():
            cell = instance["cell"]
            for pin, nets in instance["pins"].items():
                if cell in masters:
                    if pin not in masters[cell]:
                        raise Failure(f"{path}: {name} ({cell}) has a pin {pin} that its Liberty lacks")
                    output = masters[cell][pin] == "output"
                elif STD_CELL.search(cell):
                    output = pin in STD_OUTPUTS
                else:
                    raise Failure(f"{path}: {name} is a {cell}, neither a standard cell nor a macro")
                for net in nets:
                    if not output:
                        self.loads[net].append(name)
                    elif net in self.drivers:
                        raise Failure(f"{path}: net {net} has two drivers, {self.drivers[net]} and {name}")
                    else:
                        self.drivers[net] = name
        floating = [net for net in self.loads if net not in self.drivers and net not in inputs]
        if floating:
            raise Failure(f"{path}: {len(floating)} nets have loads and no driver, for example {floating[0]}")

    def net(self, name, pin):
        nets = self.instances.get(name, {}).get("pins", {}).get(pin)
        if not nets:
            raise Failure(f"{name} has no net on its pin {pin} in the netlist")
        return nets[0]

    def neighbours(self, name, forward):
        for nets in self.instances[name]["pins"].values():
            for net in nets:
                driver = self.drivers.get(net)
                if forward and driver == name:
                    yield from self.loads.get(net, [])
                elif not forward and driver is not None and driver != name:
                    yield driver

    def clock_source(self, net):
        """The nearest clock gate above a clock net, and the port at which its clock enters."""
        gate = None
        for _ in range(500):
            if net not in self.drivers:
                return gate, net
            name = self.drivers[net]
            instance = self.instances[name]
            inputs = [pin for pin in instance["pins"] if pin not in STD_OUTPUTS]
            if instance["cell"].startswith("ICG"):
                gate = gate or name
                net = self.net(name, "CLK")
            elif len(inputs) == 1:
                net = self.net(name, inputs[0])
            else:
                raise Failure(f"the clock net {net} is driven by {name} ({instance['cell']}), neither a buffer nor a clock gate")
        raise Failure(f"the clock net {net} is not traced to a port")


# ------------------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------------------
def classify(rows, groups, masters, own):
    """Each instance's class, and its unit or row; None where the netlist decides the unit."""
    kinds, units = {}, {}
    for name, row in rows.items():
        cell = row["cell"]
        if cell in masters:
            kinds[name] = "macro"
        else:
            kinds[name] = {"clock": "clock", "sequential": "register"}.get(groups.get(name), "logic")

        if "." in name:
            units[name] = name.split(".", 1)[0]
        elif kinds[name] == "macro":
            units[name] = name
        elif kinds[name] == "clock" or CLOCK_NAME.match(name):
            units[name] = CLOCK_ROW
        elif kinds[name] == "register":
            units[name] = own
        elif PHYSICAL_CELL.match(cell):
            units[name] = PHYSICAL_ROW
        elif SYNTHESIZED.match(name) or TIE_CELL.match(cell):
            units[name] = None
        else:
            units[name] = next((label for label, pattern in FLOW_ROWS if pattern.match(name)), None)
            if units[name] is None:
                raise Failure(f"instance {name} ({cell}) cannot be classed")
    return kinds, units


def attribute(units, netlist, own):
    """Units of the synthesized gates: those whose registers or macros they feed, else those that feed them."""
    ends = {name for name, unit in units.items() if unit is not None and ("." in name or unit == own)}
    passes = {name for name, unit in units.items() if unit is None or unit in FLOW}

    def reach(start, forward, memo):
        found, stack, seen = set(), [start], {start}
        while stack:
            for other in netlist.neighbours(stack.pop(), forward):
                if other in seen:
                    continue
                seen.add(other)
                if other in ends:
                    found.add(units[other])
                elif other in memo:
                    found |= memo[other]
                elif other in passes:
                    stack.append(other)
        memo[start] = found
        return found

    missing = [name for name, unit in units.items() if unit is None and name not in netlist.instances]
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in the netlist, for example {missing[0]}")
    forward, backward = {}, {}
    return {name: sorted(reach(name, True, forward) or reach(name, False, backward) or {own})
            for name, unit in units.items() if unit is None}


# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------
def pin_activity(activity, pin):
    if pin not in activity:
        raise Failure(f"the activity lacks the pin {pin}")
    return activity[pin]


# Edges at a clock pin over the edges of the clock at its port
def clocked_share(activity, pin, root):
    if pin_activity(activity, root)[0] <= 0:
        raise Failure(f"the clock {root} does not run in the activity")
    return pin_activity(activity, pin)[0] / activity[root][0]


def high_share(activity, pin):
    return pin_activity(activity, pin)[1]


def bank_of(name):
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "", name))


def loads_with_enable(name):
    kind = re.search(r"\$_([A-Z]+)_", name)
    return bool(kind) and "E" in kind.group(1).split("DFF", 1)[-1]


def measure(folder):
    level, top, figures = read_report(folder)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    masters = read_macros(folder)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    netlist = Netlist(os.path.join(folder, "layout", "final.v"), masters)
    own = f"{top} top level"
    kinds, units = classify(rows, groups, masters, own)
    shares = attribute(units, netlist, own)
    extra = [name for name in netlist.instances if name not in rows]
    if extra:
        raise Failure(f"{len(extra)} instances of the netlist have no power, for example {extra[0]}")

    # Classes, held against sign-off's own figures
    macros = sorted(name for name, kind in kinds.items() if kind == "macro")
    stated = figures["macro_power_mw"] - sum(rows[name]["total"] for name in macros)
    if stated < -TOLERANCE_MW:
        raise Failure(f"macro_power_mw {figures['macro_power_mw']:.3f} is below the macros' own Liberty power")
    classes = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        for column in ("internal", "switching", "leakage", "total"):
            classes[kinds[name]][column] += row[column]
    sums = {
        "internal_power_mw": sum(part["internal"] for part in classes.values()),
        "switching_power_mw": sum(part["switching"] for part in classes.values()),
        "leakage_power_mw": sum(part["leakage"] for part in classes.values()),
        "clock_power_mw": classes["clock"]["total"],
        "sequential_power_mw": classes["register"]["total"],
        "combinational_power_mw": classes["logic"]["total"],
        "power_mw": sum(part["total"] for part in classes.values()) + stated,
    }
    for figure, value in sums.items():
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise Failure(f"the instances give {figure} {value:.4f}, and report.json {figures[figure]:.4f}")

    # Units. Stated power is set per master, so it is split by instance only where one master takes it all.
    units_power = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        for unit in shares.get(name, [units[name]]):
            units_power[unit][kinds[name]] += row["total"] / len(shares.get(name, [units[name]]))
    if stated > TOLERANCE_MW:
        holders = {units[name] for name in macros}
        if len({rows[name]["cell"] for name in macros}) == 1:
            for name in macros:
                units_power[units[name]]["stated"] += stated / len(macros)
        elif len(holders) == 1:
            units_power[holders.pop()]["stated"] += stated
        else:
            raise Failure("the stated power of macros of several masters cannot be split between units")

    # Registers by the clock gate nearest above them
    banks = defaultdict(lambda: {"gates": set(), "registers": 0, "power": 0.0, "clocked": [], "enabled": []})
    ungated = defaultdict(lambda: {"registers": 0, "with_enable": 0, "power": 0.0, "clocked": []})
    for name in (name for name in rows if kinds[name] == "register"):
        gate, root = netlist.clock_source(netlist.net(name, "CLK"))
        if gate:
            bank = banks[bank_of(gate)]
            bank["gates"].add(gate)
        else:
            bank = ungated[(units[name], bank_of(name))]
            bank["with_enable"] += loads_with_enable(name)
        bank["registers"] += 1
        bank["power"] += rows[name]["total"]
        bank["clocked"].append(clocked_share(activity, f"{name}.CLK", root))
    for bank in banks.values():
        for gate in bank["gates"]:
            bank["enabled"].append(high_share(activity, f"{gate}.ENA"))
            bank["power"] += rows[gate]["total"]

    # Macros with a chip enable; a hardened block counts with its own run
    accessed = []
    for name in macros:
        pins = netlist.instances.get(name, {}).get("pins", {})
        if "ce_in" in pins:
            gate, root = netlist.clock_source(netlist.net(name, "clk"))
            accessed.append({"name": name, "cell": rows[name]["cell"], "power": rows[name]["total"], "gate": gate,
                             "accessed": high_share(activity, f"{name}.ce_in"),
                             "written": high_share(activity, f"{name}.we_in"),
                             "clocked": clocked_share(activity, f"{name}.clk", root)})

    # Clock tree by root, gate and what it feeds
    sinks = {}

    def fed(name):
        if name not in sinks:
            sinks[name] = set()
            for load in netlist.neighbours(name, True):
                if kinds.get(load) == "clock" and not rows[load]["cell"].startswith("ICG"):
                    sinks[name] |= fed(load)
                else:
                    sinks[name].add(kinds.get(load, "logic"))
        return sinks[name]

    tree = defaultdict(lambda: [0, 0.0])
    for name in (name for name in rows if kinds[name] == "clock"):
        if rows[name]["cell"].startswith("ICG"):
            label = "clock gates"
        else:
            inputs = [pin for pin in netlist.instances.get(name, {}).get("pins", {}) if pin not in STD_OUTPUTS]
            if len(inputs) != 1:
                raise Failure(f"clock cell {name} is not a buffer of the netlist")
            gate, root = netlist.clock_source(netlist.net(name, inputs[0]))
            label = f"buffers of {root}" + (" behind a gate" if gate else "") + (" to macros only" if fed(name) == {"macro"} else "")
        tree[label][0] += 1
        tree[label][1] += rows[name]["total"]

    return {"level": level, "top": top, "own": own, "figures": figures, "stated": stated, "classes": classes,
            "blocks": {units[name] for name in macros if "." not in name},
            "units": units_power, "banks": banks, "ungated": ungated, "accessed": accessed, "tree": tree}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def mw(value, places=2):
    return f"{value:,.{places}f}"


def percent(share):
    return f"{100 * share:.1f}%"


def print_tables(result, bank_bits):
    level, figures, total = result["level"], result["figures"], result["figures"]["power_mw"]

    print(f"The table below gives the power of ``{level}`` by class, in mW. Leakage is counted inside each class's total.\n")
    rows = [["stated macro power", "", "", "", mw(result["stated"]), percent(result["stated"] / total)]]
    for kind in ("macro", "register", "clock", "logic"):
        part = result["classes"][kind]
        rows.append([CLASS_NAMES[kind], mw(part["internal"]), mw(part["switching"]), mw(part["leakage"]),
                     mw(part["total"]), percent(part["total"] / total)])
    rows.append(["total", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["leakage_power_mw"]), mw(total), "100.0%"])
    print(table(["class", "internal", "switching", "leakage", "total", "share"], rows))

    print(f"\nThe table below gives the power of ``{level}`` by unit, in mW. A synthesized gate counts with the"
          " units whose registers or macros it feeds, shared equally, or else with those that feed it.\n")
    # Units of the hierarchy first, then hardened blocks, then what the flow added
    ranks = {result["own"]: 1, CLOCK_ROW: 3, PHYSICAL_ROW: 10}
    ranks.update({unit: 2 for unit in result["blocks"]})
    ranks.update({label: 4 + index for index, (label, _) in enumerate(FLOW_ROWS)})
    rows = []
    for unit in sorted(result["units"], key=lambda unit: (ranks.get(unit, 0), unit)):
        part = result["units"][unit]
        value = sum(part.values())
        if ranks.get(unit, 0) != 0 and abs(value) < 0.0005:
            continue
        rows.append([unit, mw(part["stated"] + part["macro"]), mw(part["register"]), mw(part["clock"]),
                     mw(part["logic"]), mw(value), percent(value / total)])
    rows.append(["total", "", "", "", "", mw(total), "100.0%"])
    print(table(["unit", "macros", "registers", "clock", "combinational", "total", "share"], rows))

    if result["banks"]:
        print(f"\nThe table below gives each bank of registers behind a clock gate in ``{level}``: the share of cycles"
              " in which the gate's enable is high against the share in which the registers are clocked. Power holds"
              " the registers and their gates, in mW.\n")
        rows = [[f"``{name}``", len(bank["gates"]), bank["registers"], mw(bank["power"], 3),
                 percent(sum(bank["enabled"]) / len(bank["enabled"])), percent(sum(bank["clocked"]) / len(bank["clocked"]))]
                for name, bank in sorted(result["banks"].items())]
        print(table(["clock gate", "gates", "registers", "power", "enabled", "clocked"], rows))

    if result["accessed"]:
        print(f"\nThe table below gives each macro of ``{level}``: the share of cycles with its chip enable high"
              " (accessed) and with its write enable high, against the share in which its clock pin is clocked."
              " Power is the macro's Liberty power alone, in mW.\n")
        rows = [[f"``{macro['name']}``", macro["cell"], mw(macro["power"], 3), percent(macro["accessed"]),
                 percent(macro["written"]), percent(macro["clocked"]), f"``{macro['gate']}``" if macro["gate"] else "none"]
                for macro in result["accessed"]]
        print(table(["macro", "cell", "power", "accessed", "written", "clocked", "clock gate"], rows))

    print(f"\nThe table below gives the registers of ``{level}`` behind no clock gate, by bank of {bank_bits} bits or"
          " more and else by unit. They are clocked on every edge of their clock and load every cycle, unless an"
          " enable in logic holds their value. Power is in mW.\n")
    merged = defaultdict(lambda: {"registers": 0, "with_enable": 0, "power": 0.0, "clocked": []})
    for (unit, bank), values in result["ungated"].items():
        key = f"``{bank}``" if values["registers"] >= bank_bits else f"other registers of {unit}"
        for field in ("registers", "with_enable", "power", "clocked"):
            merged[key][field] += values[field]
    rows = []
    for key, values in sorted(merged.items(), key=lambda item: (item[0].startswith("other"), item[0])):
        if not values["with_enable"]:
            loads = "every cycle"
        elif values["with_enable"] == values["registers"]:
            loads = "with an enable in logic"
        else:
            loads = f"every cycle, {values['with_enable']} with an enable in logic"
        rows.append([key, values["registers"], mw(values["power"], 3),
                     percent(sum(values["clocked"]) / len(values["clocked"])), loads])
    print(table(["registers", "count", "power", "clocked", "loads"], rows))

    print(f"\nThe table below gives the clock tree of ``{level}`` by kind, in mW.\n")
    rows = [[label, count, mw(value, 3)] for label, (count, value) in sorted(result["tree"].items())]
    rows.append(["total", sum(count for count, _ in result["tree"].values()), mw(figures["clock_power_mw"], 3)])
    print(table(["kind", "cells", "power"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output of one level, such as build/signoff/tuple_engine")
    parser.add_argument("--bank-bits", type=int, default=16,
                        help="smaller banks of ungated registers are summed for each unit")
    args = parser.parse_args()
    try:
        result = measure(args.folder)
    except Failure as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    print_tables(result, args.bank_bits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
