#!/usr/bin/env python3
################################################################################
# hold_ends.py : sign-off and flow hold at the worst ends
################################################################################

import argparse
import re
import sys

PATHS = 10

# Sign-off's reports give times in ns, the flow's session in ps.
SIGNOFF_PS = 1000.0

STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT   = re.compile(r"^Endpoint: (\S+)")
GROUP      = re.compile(r"^Path Group: (\S.*)$")
PATH_TYPE  = re.compile(r"^Path Type: (\S+)$")
PIN        = re.compile(r"\s[v^] (\S+) \([^)]*\)$")
ARRIVAL    = re.compile(r"^\s+-?\d+\.\d+\s+data arrival time$")
SLACK      = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
SESSION    = re.compile(r"^(signoff|flow) (\S+) (\S+) (-?\d+\.\d+)$")
LOST       = re.compile(r"^(missing|untimed) (\S+)$")


class HoldError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise HoldError(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------
# Each path gives its end pin on the line above its first data arrival time.
def signoff_paths(path):
    paths = []
    current = None
    last_pin = None
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint:"):
            match = STARTPOINT.match(line)
            if match is None:
                raise HoldError(f"{where}: line not parsed: {line.strip()}")
            current = {"start": match.group(1), "line": number}
            paths.append(current)
            last_pin = None
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            match = ENDPOINT.match(line)
            if match is None:
                raise HoldError(f"{where}: line not parsed: {line.strip()}")
            current["end"] = match.group(1)
        elif line.startswith("Path Group:"):
            match = GROUP.match(line)
            if match is None:
                raise HoldError(f"{where}: line not parsed: {line.strip()}")
            current["group"] = match.group(1).strip().replace(" ", "_")
        elif line.startswith("Path Type:"):
            match = PATH_TYPE.match(line)
            if match is None or match.group(1) != "min":
                raise HoldError(f"{where}: not a hold path: {line.strip()}")
            current["type"] = "min"
        elif "data arrival time" in line:
            if ARRIVAL.match(line) is None:
                raise HoldError(f"{where}: line not parsed: {line.strip()}")
            if "pin" not in current:
                if last_pin is None:
                    raise HoldError(f"{where}: no end pin above the data arrival time")
                current["pin"] = last_pin
        elif "slack" in line and PIN.search(line) is None:
            match = SLACK.match(line)
            if match is None:
                raise HoldError(f"{where}: line not parsed: {line.strip()}")
            if "slack" in current:
                raise HoldError(f"{where}: second slack in the path from line {current['line']}")
            current["slack"] = float(match.group(1)) * SIGNOFF_PS
        else:
            match = PIN.search(line)
            if match is not None:
                last_pin = match.group(1)

    if len(paths) != PATHS:
        raise HoldError(f"{path}: {len(paths)} paths, {PATHS} expected")
    for found in paths:
        for key in ("end", "group", "type", "pin", "slack"):
            if key not in found:
                raise HoldError(f"{path}: the path from line {found['line']} has no {key}")
        pin = found["pin"]
        if pin != found["end"] and not pin.startswith(found["end"] + "/"):
            raise HoldError(f"{path}: the path from line {found['line']} ends at {pin}, not at {found['end']}")
    return paths


# ------------------------------------------------------------------------------
# Session output
# ------------------------------------------------------------------------------
def session_ends(path):
    ends = {"signoff": {}, "flow": {}}
    lost = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = SESSION.match(line)
        if match is not None:
            kind, group, pin, slack = match.groups()
            ends[kind][pin] = (group, float(slack))
            continue
        match = LOST.match(line)
        if match is not None:
            lost.append(f"{match.group(2)} ({match.group(1)})")
            continue
        raise HoldError(f"{path}:{number}: line not parsed: {line.strip()}")
    if lost:
        raise HoldError(f"{path}: the session could not time {', '.join(lost)}")
    if len(ends["flow"]) != PATHS:
        raise HoldError(f"{path}: {len(ends['flow'])} of the flow's ends, {PATHS} expected")
    return ends


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# Sign-off lists the worst ends of each path group, so an end that it leaves
# out has at least the slack of the last one it lists in that group.
def rows(paths, ends):
    signoff = {}
    for found in paths:
        pin = found["pin"]
        if pin not in ends["signoff"]:
            raise HoldError(f"sign-off's end {pin} is not in the session's output")
        if pin not in signoff or found["slack"] < signoff[pin]:
            signoff[pin] = found["slack"]
    bounds = {}
    for found in paths:
        bounds[found["group"]] = max(bounds.get(found["group"], found["slack"]), found["slack"])

    table = []
    for pin, slack in signoff.items():
        flow = ends["signoff"][pin][1]
        table.append((min(slack, flow), pin, f"{slack:+.1f}", f"{flow:+.1f}", f"{flow - slack:+.1f}"))
    for pin, (group, flow) in ends["flow"].items():
        if pin in signoff:
            continue
        if group in bounds:
            low = bounds[group]
            table.append((flow, pin, f">= {low:+.1f}", f"{flow:+.1f}", f"<= {flow - low:+.1f}"))
        else:
            table.append((flow, pin, "not listed", f"{flow:+.1f}", ""))
    return sorted(table)


def render(level, table):
    heads = ("end", "sign-off (ps)", "flow (ps)", "difference (ps)")
    cells = [(f"``{pin}``", signoff, flow, difference) for _, pin, signoff, flow, difference in table]
    widths = [max(len(row[column]) for row in cells + [heads]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(text).rstrip()

    title = f"Hold Ends of {level} at FF"
    output = [title, "=" * len(title), "",
              "The table below gives the hold slack at FF in functional mode at the ends of sign-off's",
              f"report and at the flow's {PATHS} worst ends, worst first. The difference is the flow's",
              "slack less sign-off's. An end that sign-off does not list has at least the slack of",
              "the last end that it lists in the same path group.", "",
              rule, line(heads), rule]
    output += [line(row) for row in cells]
    output.append(rule)
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description="Hold at the worst ends, sign-off beside the flow.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("ends", help="end pins of sign-off's hold report, one a line")
    listing.add_argument("report")
    table = commands.add_parser("table", help="reStructuredText table of both")
    table.add_argument("level")
    table.add_argument("report")
    table.add_argument("session")
    arguments = parser.parse_args()

    try:
        paths = signoff_paths(arguments.report)
        if arguments.command == "ends":
            print("\n".join(sorted({found["pin"] for found in paths})))
        else:
            print(render(arguments.level, rows(paths, session_ends(arguments.session))))
    except HoldError as error:
        print(f"fail: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
