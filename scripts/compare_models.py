#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--arcs", required=True, help="port arcs timed on the netlist")
parser.add_argument("--model", required=True, help="timing model under check")
parser.add_argument("--old-model", help="model to set beside it, not judged")
parser.add_argument("--load", type=float, required=True, help="external load of every output, fF")
parser.add_argument("--label", required=True)
parser.add_argument("--limit-ps", type=float, default=2.0)
args = parser.parse_args()


def fail(text):
    print(f"MODELS: FAIL {args.label}, {text}")
    sys.exit(1)


# LIBERTY
# Only what the models hold is read: templates, pins, their capacitance and the timing
# groups of each pin with their tables.
def read_model(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = [(variables[f"variable_{n}"], indices[f"index_{n}"]) for n in (1, 2)
                           if f"variable_{n}" in variables]
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = block(text, match.end() - 1)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)", body, re.M)
        groups = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block(body, timing.end() - 1)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{", group):
                table_body = block(group, table.end() - 1)
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if values is None:
                    continue
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                tables[table.group(1)] = (table.group(2), rows)
            groups.append({"related": related.group(1) if related else None,
                           "type": kind.group(1) if kind else "combinational",
                           "early": "sdf_cond" in group, "tables": tables})
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "groups": groups}
    if not pins:
        fail(f"no pin in {path}")
    return templates, pins


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in a model")


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(templates, template, rows, point):
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        fail(f"table template {template} is not defined")
    axes = templates[template]
    positions = [interpolate(axis, point[variable]) for variable, axis in axes]
    if len(positions) == 1:
        low, high, weight = positions[0]
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return row[low] + weight * (row[high] - row[low])
    (low1, high1, weight1), (low2, high2, weight2) = positions
    near = rows[low1][low2] + weight2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + weight2 * (rows[high1][high2] - rows[high1][low2])
    return near + weight1 * (far - near)


# Arcs of a model at zero slew on every input and the given external load, in ps.
def model_arcs(path):
    templates, pins = read_model(path)
    arcs = {}
    for name, pin in pins.items():
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": pin["capacitance"] + args.load}
        for group in pin["groups"]:
            if group["type"] in ("setup_rising", "hold_rising"):
                kind = group["type"].split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in group["tables"]:
                        template, rows = group["tables"][f"{edge}_constraint"]
                        arcs[(name, group["related"], kind, edge)] = lookup(templates, template, rows, point)
            elif group["type"] == "rising_edge":
                kind = "clock_to_output_min" if group["early"] else "clock_to_output_max"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in group["tables"]:
                        template, rows = group["tables"][f"cell_{edge}"]
                        value = lookup(templates, template, rows, point)
                        key = (name, group["related"], kind, edge)
                        if key in arcs:
                            value = min(value, arcs[key]) if group["early"] else max(value, arcs[key])
                        arcs[key] = value
    return arcs


# NETLIST ARCS
netlist = {}
with open(args.arcs) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"{args.arcs}:{number} is no arc line")
        port, clock, kind, edge, value = fields
        netlist[(port, clock, kind, edge)] = float(value)
if not netlist:
    fail(f"no arc in {args.arcs}")

# COMPARISON
# A positive difference is pessimistic: the model asks more setup or hold, or gives a
# later latest or an earlier earliest output, than the netlist.
sign = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}
new = model_arcs(args.model)
old = model_arcs(args.old_model) if args.old_model else {}
missing = sorted(set(netlist) - set(new))
if missing:
    fail(f"{len(missing)} netlist arcs are not in the model, as {' '.join(missing[0])}")

def spread(values):
    return f"{min(values):+.2f} to {max(values):+.2f} ps"


differences = {}
old_differences = {}
changes = {}
for key, value in netlist.items():
    kind = key[2]
    differences.setdefault(kind, []).append((sign[kind] * (new[key] - value), key))
    if not old:
        continue
    if key not in old:
        fail(f"arc {' '.join(key)} is not in {args.old_model}")
    old_differences.setdefault(kind, []).append(sign[kind] * (old[key] - value))
    changes.setdefault(kind, []).append(new[key] - old[key])

faults = []
for kind in sign:
    if kind not in differences:
        continue
    difference, key = min(differences[kind])
    text = (f"MODELS: {args.label} {kind}, {len(differences[kind])} arcs, against the netlist "
            f"{spread([value for value, _ in differences[kind]])}, worst at {key[0]} {key[3]}")
    if kind in changes:
        text += f"; the abstract's model {spread(old_differences[kind])}, new minus abstract's {spread(changes[kind])}"
    print(text)
    if difference < -args.limit_ps:
        faults.append(f"{kind} of {key[0]} ({key[3]}) is {-difference:.2f} ps optimistic")
if faults:
    fail("; ".join(faults))
print(f"MODELS: pass {args.label}, {len(netlist)} arcs, none optimistic by more than {args.limit_ps:g} ps")
