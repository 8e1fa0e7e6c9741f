"""Finds the nets that the plate-sent ECO connects to, by their logic function
in a final netlist, and writes them as a Tcl dictionary for the ECO script."""

import argparse
import random
import re
import sys

# QUERIES
# Each entry is a role, the registers whose outputs are the variables, and
# the function of those variables that the net must have. Every other input
# of the cone is drawn at random, so a net that also depends on something
# else does not match.
ADDRESS = [f"u_reg_port.access_address[{bit}]" for bit in range(8)]
ACCESS = ADDRESS + ["u_reg_port.access_valid", "u_reg_port.access_write"]


def address_is(values, address):
    """True where the eight address variables hold the address."""
    result = -1
    for bit in range(8):
        result &= values[bit] if (address >> bit) & 1 else ~values[bit]
    return result


QUERIES = [
    ("plate_sent_n", ["u_fetch.cand_end", "u_fetch.cand_end_sent"], lambda v: ~(v[0] & v[1])),
    ("status_write", ACCESS, lambda v: v[8] & v[9] & address_is(v, 0x01)),
    ("status_select", ADDRESS, lambda v: address_is(v, 0x01)),
    ("enable_select", ADDRESS, lambda v: address_is(v, 0x02)),
    ("enable_select_n", ADDRESS, lambda v: ~address_is(v, 0x02)),
    ("write_n", ACCESS, lambda v: ~(v[8] & v[9])),
]
# Register outputs taken as they are.
REGISTERS = [("write_data_7", "u_reg_port.access_write_data[7]")]

SEQUENTIAL = re.compile(r"^(sg13g2_(sdf|df|dl|slgcp|lgcp)|RM_)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
DEPTH = 6


def read_netlist(path):
    """Instances as name: (cell, {pin: net}), and each net's driver."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.strip()] = (cell, pins)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or "DOUT" in pin:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def read_functions(path):
    """The output functions of the library's cells, compiled for integers."""
    with open(path) as handle:
        text = handle.read()
    functions = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
            found = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            if found:
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(match.group(1), pin.group(1))] = compile(expression, match.group(1), "eval")
    return functions


def net_name(verilog):
    """The database's name of a netlist net."""
    name = verilog[1:] if verilog.startswith("\\") else verilog
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, drivers, loads = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    if not instances or not functions:
        print(f"eco nets: {len(instances)} instances and {len(functions)} cell functions read", file=sys.stderr)
        return 1
    outputs = {}
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) and "Q" in pins:
            key = pins["Q"][1:].strip() if pins["Q"].startswith("\\") else pins["Q"]
            outputs[key] = pins["Q"]

    found = {}
    failed = False
    for role, registers, function in QUERIES:
        missing = [register for register in registers if register not in outputs]
        if missing:
            print(f"eco nets: {role}: no register {missing[0]} in the netlist", file=sys.stderr)
            failed = True
            continue
        variables = [outputs[register] for register in registers]

        # CONE
        cone = set(variables)
        frontier = set(variables)
        for _ in range(DEPTH):
            reached = set()
            for net in frontier:
                for instance, _pin in loads.get(net, []):
                    cell, pins = instances[instance]
                    if SEQUENTIAL.match(cell):
                        continue
                    reached.update(net for pin, net in pins.items() if pin in OUTPUT_PINS)
            frontier = reached - cone
            cone |= frontier

        # PATTERNS
        # Every combination of the variables, repeated until there are 4,096
        # patterns, each repeat with its own random draw of the other inputs.
        combinations = 1 << len(variables)
        patterns = max(combinations, 4096)
        mask = (1 << patterns) - 1
        values = []
        for index in range(len(variables)):
            value = 0
            for pattern in range(patterns):
                if ((pattern % combinations) >> index) & 1:
                    value |= 1 << pattern
            values.append(value)
        target = function(values) & mask
        matches = None
        for seed in (1, 2):
            draw = random.Random(seed)
            known = dict(zip(variables, values))

            def evaluate(net):
                if net in known:
                    return known[net]
                driver = drivers.get(net)
                if net not in cone or driver is None or (instances[driver[0]][0], driver[1]) not in functions:
                    known[net] = draw.getrandbits(patterns)
                    return known[net]
                cell, pins = instances[driver[0]]
                inputs = {pin: evaluate(source) for pin, source in pins.items() if pin not in OUTPUT_PINS}
                known[net] = eval(functions[(cell, driver[1])], {}, inputs) & mask
                return known[net]

            hits = {net for net in cone if net not in variables and evaluate(net) == target}
            matches = hits if matches is None else matches & hits
        if not matches:
            print(f"eco nets: {role}: no net of the netlist has the function", file=sys.stderr)
            failed = True
            continue

        # Of equal nets, the one with the fewest loads, then the first by name.
        best = sorted(matches, key=lambda net: (len(loads.get(net, [])), net))[0]
        found[role] = best
        print(f"eco nets: {role} = {net_name(best)} ({len(matches)} nets with the function, {len(loads.get(best, []))} loads)")

    for role, register in REGISTERS:
        if register not in outputs:
            print(f"eco nets: {role}: no register {register} in the netlist", file=sys.stderr)
            failed = True
            continue
        found[role] = outputs[register]
        print(f"eco nets: {role} = {net_name(outputs[register])} (register output)")
    if failed:
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_nets.py from {args.netlist}\n")
        for role, net in found.items():
            handle.write(f"dict set eco_nets {role} {{{net_name(net)}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
