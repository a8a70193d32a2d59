#!/usr/bin/env python3
################################################################################
# scan_exceptions_spoiled.py : top netlist with one scan exception broken
################################################################################

"""The scan exception check must fail on each of these cases. Each copies the
routed top netlist and breaks one property of the multicycles on the scan
ports: scan_in[16] gets the D pin of a scan flop as a load (inputs), a scan
flop takes SE from its own functional D net (enables), or the output buffer
of scan_out[16] is fed from the cmd_valid port (outputs)."""

import re
import sys

STATEMENT = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
PIN = r"(\.{pin}\()([^()]*)(\))"


def connection(body, pin):
    match = re.search(PIN.format(pin=pin), body)
    return match.group(2) if match else None


def replace(text, match, pin, net):
    body, count = re.subn(PIN.format(pin=pin), lambda found: found.group(1) + net + found.group(3), match.group(3))
    if count != 1:
        sys.exit(f"scan exceptions, spoiled: {match.group(2)} has {count} {pin} pins")
    return text[:match.start(3)] + body + text[match.end(3):]


def main():
    spoil, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    flops = [match for match in STATEMENT.finditer(text) if match.group(1).startswith("SDFH")]
    if not flops:
        sys.exit(f"scan exceptions, spoiled: no scan flop in {source}")
    flop = flops[len(flops) // 2]
    functional = connection(flop.group(3), "D")
    if functional is None:
        sys.exit(f"scan exceptions, spoiled: {flop.group(2)} has no D pin")

    if spoil == "inputs":
        text = replace(text, flop, "D", "scan_in[16]")
        change = f"D of {flop.group(2)} moves from {functional} to scan_in[16]"
    elif spoil == "enables":
        text = replace(text, flop, "SE", functional)
        change = f"SE of {flop.group(2)} moves to its D net {functional}"
    elif spoil == "outputs":
        drivers = [match for match in STATEMENT.finditer(text) if connection(match.group(3), "Y") == "scan_out[16]"]
        if len(drivers) != 1 or connection(drivers[0].group(3), "A") is None:
            sys.exit(f"scan exceptions, spoiled: {len(drivers)} buffers drive scan_out[16]")
        text = replace(text, drivers[0], "A", "cmd_valid")
        change = f"{drivers[0].group(2)} on scan_out[16] is fed from cmd_valid"
    else:
        sys.exit(f"scan exceptions, spoiled: no case {spoil}")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"scan exceptions, spoiled {spoil}: {change}")


if __name__ == "__main__":
    main()
