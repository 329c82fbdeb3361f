#!/usr/bin/env python3
import argparse
import re
import sys

CONSTANT = re.compile(r"^\d*'[bB]([01])$")


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


# NETLIST
def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = parse_instances(match.group(0))
    return modules


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def parse_instances(body):
    instances = []
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "inout", "wire",
                                                   "endmodule", "assign", "//")):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"SAIF PINS: cannot read the netlist statement '{statement[:80]}'")
        master, name, ports = match.groups()
        connections = {}
        for port, expression in CONNECTION.findall(ports):
            connections[port] = " ".join(expression.split())
        instances.append((master, plain_name(name), connections))
    return instances


# SAIF
def tokenize(text):
    return re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)


def parse_saif(text):
    tokens = tokenize(text)
    position = 0

    def node():
        nonlocal position
        assert tokens[position] == "("
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(node())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    root = node()
    if position != len(tokens):
        raise SystemExit("SAIF PINS: text after the end of the SAIF file")
    return root


def find_scope(node, path):
    for name in path:
        for item in node:
            if isinstance(item, list) and item[:2] == ["INSTANCE", name]:
                node = item
                break
        else:
            return None
    return node


def scope_nets(scope):
    nets = {}
    for item in scope:
        if isinstance(item, list) and item and item[0] == "NET":
            for entry in item[1:]:
                nets[entry[0]] = entry[1:]
    return nets


def flat(node):
    return "(" + " ".join(flat(item) if isinstance(item, list) else item for item in node) + ")"


def write_node(node, out, depth=0):
    pad = "  " * depth
    if all(not isinstance(item, list) or not any(isinstance(inner, list) for inner in item) for item in node):
        out.write(pad + flat(node) + "\n")
        return
    head = [item for item in node if not isinstance(item, list)]
    out.write(pad + "(" + " ".join(head) + "\n")
    for item in node:
        if isinstance(item, list):
            write_node(item, out, depth + 1)
    out.write(pad + ")\n")


def activity(values):
    return " ".join("(" + " ".join(value) + ")" for value in values)


# ANNOTATION
# The simulation records the nets of each module scope and leaves the library cells out,
# while the timing engine's SAIF reader annotates pins only. Each cell pin therefore takes
# the activity of its net, which is exact at zero delay.
def annotate(scope, module, modules, duration, counts):
    nets = scope_nets(scope)
    added = []
    for master, name, connections in modules[module]:
        child = find_scope(scope, [saif_name(name)])
        if master in modules:
            if child is None:
                raise SystemExit(f"SAIF PINS: no scope for the block instance {name}")
            annotate(child, master, modules, duration, counts)
            continue
        if child is not None:
            continue
        pins = []
        for port, expression in connections.items():
            if not expression:
                continue
            constant = CONSTANT.match(expression)
            if constant:
                level = constant.group(1)
                values = [["T0", duration if level == "0" else "0"],
                          ["T1", duration if level == "1" else "0"], ["TX", "0"], ["TC", "0"]]
            else:
                values = nets.get(saif_name(plain_name(expression)))
                if values is None:
                    counts["missing"] += 1
                    if len(counts["examples"]) < 10:
                        counts["examples"].append(f"{name}/{port} on {expression}")
                    continue
            pins.append([port] + [value for value in values])
            counts["pins"] += 1
        if pins:
            added.append(["INSTANCE", saif_name(name), ["NET"] + pins])
            counts["cells"] += 1
    scope.extend(added)


# UNKNOWN TIME
# A net's unknown time is taken as random data, which toggles at the given rate a cycle and
# spends half the time at each level.
def x_as_data(node, rate, period_ps):
    for item in node:
        if not isinstance(item, list):
            continue
        if item and item[0] == "NET":
            for entry in item[1:]:
                values = dict((value[0], int(value[1])) for value in entry[1:])
                unknown = values.get("TX", 0)
                if not unknown:
                    continue
                values["T0"] += unknown // 2
                values["T1"] += unknown - unknown // 2
                values["TX"] = 0
                values["TC"] = values.get("TC", 0) + round(rate * unknown / period_ps)
                entry[1:] = [[key, str(value)] for key, value in values.items()]
        else:
            x_as_data(item, rate, period_ps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("pins")
    parser.add_argument("--scope", required=True, help="scope of the design's top, as idp_tb/dut")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--x-bound", help="a second SAIF file with unknown time taken as data")
    parser.add_argument("--x-toggles", type=float, default=0.5)
    parser.add_argument("--period-ps", type=int, default=1000)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"SAIF PINS: no module {args.top} in the netlists")
    with open(args.nets) as handle:
        root = parse_saif(handle.read())
    durations = [item for item in root if isinstance(item, list) and item[0] == "DURATION"]
    if not durations:
        raise SystemExit("SAIF PINS: the SAIF file gives no DURATION")
    duration = durations[0][1]
    scope = find_scope(root, args.scope.split("/"))
    if scope is None:
        raise SystemExit(f"SAIF PINS: no scope {args.scope} in {args.nets}")

    counts = {"cells": 0, "pins": 0, "missing": 0, "examples": []}
    annotate(scope, args.top, modules, duration, counts)
    with open(args.pins, "w") as out:
        write_node(root, out)

    if args.x_bound:
        x_as_data(root, args.x_toggles, args.period_ps)
        with open(args.x_bound, "w") as out:
            write_node(root, out)

    print(f"SAIF PINS: {counts['cells']} cells, {counts['pins']} pins annotated from their nets, "
          f"{counts['missing']} pins on nets the simulation did not record")
    for example in counts["examples"]:
        print(f"SAIF PINS: not recorded {example}")
    if counts["missing"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
