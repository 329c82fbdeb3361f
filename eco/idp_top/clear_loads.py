#!/usr/bin/env python3
import argparse
import collections
import re

parser = argparse.ArgumentParser(description="the clear's load moves for eco/idp_top/changes.txt, "
                                 "each load given to the counter whose next-state cone holds it")
parser.add_argument("netlist", help="the base top netlist, build/idp_top/finish.v")
args = parser.parse_args()

COUNTERS = ["ids_in", "batches_out", "duplicates", "collisions"]
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDFH", "DFF", "ICG", "fake", "idp_part")

# The clear (AO32 output), its inverter, inverting and plain buffer, and the polarity
# that each gives its loads. The new nets of each counter, by polarity.
CLEAR_NETS = {"_09008_": "clear", "_09021_": "keep", "net4497": "keep", "net4498": "clear"}
NEW_NETS = {
    "ids_in": {"clear": "eco_clear_ids_in", "keep": "eco_keep_ids_in"},
    "batches_out": {"clear": "eco_clear_batches_out", "keep": "eco_keep_batches_out"},
    "duplicates": {"clear": "eco_clear_duplicates", "keep": "_09021_"},
    "collisions": {"clear": "net4498", "keep": "net4497"},
}

# NETLIST
text = open(args.netlist).read()
body = text[text.index(");") + 2:]
cells = {}
pins_of_net = collections.defaultdict(list)
for found in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
    master, name, connections = found.groups()
    if master in ("wire", "input", "output", "assign"):
        continue
    pins = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
        net = pin.group(2).strip()
        pins[pin.group(1)] = net
        pins_of_net[net].append((name, pin.group(1)))
    cells[name] = (master, pins)


def driver(net):
    for name, pin in pins_of_net.get(net, []):
        if pin in OUTPUTS:
            return name
    return None


def cone(net, seen):
    if net in seen:
        return
    seen.add(net)
    name = driver(net)
    if name is None or cells[name][0].startswith(SEQUENTIAL):
        return
    for pin, source in cells[name][1].items():
        if pin not in OUTPUTS:
            cone(source, seen)


# CONES
cones = {}
for counter in COUNTERS:
    seen = set()
    for name, (master, pins) in cells.items():
        if name.startswith("\\u_regs.%s[" % counter):
            cone(pins["D"], seen)
    cones[counter] = seen

# MOVES
for net, polarity in CLEAR_NETS.items():
    for name, pin in sorted(pins_of_net[net]):
        if pin in OUTPUTS:
            continue
        output = cells[name][1].get("Y")
        owners = [counter for counter in COUNTERS if output in cones[counter]]
        if len(owners) != 1:
            print("# %s %s on %s serves %s" % (name, pin, net, ", ".join(owners) or "no counter"))
            continue
        target = NEW_NETS[owners[0]][polarity]
        if target == net:
            continue
        print("break  %-14s %-3s # %s, from %s" % (name, pin, owners[0], net))
        print("make   %-14s %-3s %s" % (name, pin, target))
