#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="output folder of a sign-off timing run")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True, help="sign-off's corner name, SS, TT or FF")
parser.add_argument("--slacks", required=True, help="endpoint slacks of the hand-off session")
parser.add_argument("--label", required=True)
parser.add_argument("--limit-ps", type=float, default=1.0)
args = parser.parse_args()


def fail(text):
    print(f"PORT_SLACKS: FAIL {args.label}, {text}")
    sys.exit(1)


# SIGN-OFF
# The report's slack items, and the worst path to each endpoint from the session's own
# list, where the ports are named too.
report_path = os.path.join(args.signoff, "report.json")
facts_path = os.path.join(args.signoff, "timing", args.mode, args.corner, "sta.tsv")
for path in (report_path, facts_path, args.slacks):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

with open(report_path) as handle:
    report = json.load(handle)
items = {}
for item in report.get("checks", {}).get("slack", {}).get("items", []):
    kind, _, rest = item["name"].partition("/")
    if rest != f"{args.mode}/{args.corner}" or kind not in ("setup", "hold", "output_setup", "output_hold"):
        continue
    try:
        items[kind] = float(item["text"].split()[0])
    except (ValueError, IndexError):
        fail(f"unreadable item {item['name']}: {item['text']}")
if len(items) != 4:
    fail(f"the report has {sorted(items)} of setup, hold, output_setup and output_hold")

ports = set()
signoff = {}
with open(facts_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{facts_path}:{number} is no slack line of seven fields")
            side, kind, slack, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
            signoff[(side, endpoint)] = (kind, startpoint, float(slack))
if not ports or not signoff:
    fail(f"{facts_path} names no port or no slack")

# HAND-OFF SESSION
own = {}
with open(args.slacks) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{args.slacks}:{number} is no slack line")
        own[(fields[0], fields[1])] = (fields[2], float(fields[3]))

# ENDPOINTS ON PORT PATHS
worst = {}
compared = 0
missing = []
for (side, endpoint), (kind, startpoint, slack) in signoff.items():
    if endpoint not in ports and startpoint not in ports:
        continue
    if (side, endpoint) not in own:
        missing.append(f"{side} {endpoint}")
        continue
    compared += 1
    difference = 1000 * (own[(side, endpoint)][1] - slack)
    if kind not in worst or abs(difference) > abs(worst[kind][0]):
        worst[kind] = (difference, endpoint, startpoint)
if missing:
    fail(f"{len(missing)} port paths of sign-off have no slack here, as {missing[0]}")
if not compared:
    fail("no sign-off path starts or ends at a port")

# REPORT ITEMS
kinds = {"setup": ("max", False), "output_setup": ("max", True), "hold": ("min", False),
         "output_hold": ("min", True)}
faults = []
for kind, (side, at_port) in kinds.items():
    values = [slack for (row_side, endpoint), (_, slack) in own.items()
              if row_side == side and (endpoint in ports) == at_port]
    if not values:
        faults.append(f"{kind} has no endpoint here")
        continue
    difference = 1000 * (min(values) - items[kind])
    print(f"PORT_SLACKS: {args.label} {kind} {1000 * min(values):+.2f} ps against sign-off's "
          f"{1000 * items[kind]:+.2f} ps ({difference:+.2f})")
    if abs(difference) > args.limit_ps:
        faults.append(f"{kind} differs by {difference:+.2f} ps")

for kind, (difference, endpoint, startpoint) in sorted(worst.items()):
    print(f"PORT_SLACKS: {args.label} {kind} on port paths, worst difference {difference:+.2f} ps "
          f"({startpoint} to {endpoint})")
    if abs(difference) > args.limit_ps:
        faults.append(f"{kind} of {startpoint} to {endpoint} differs by {difference:+.2f} ps")

if faults:
    fail("; ".join(faults))
print(f"PORT_SLACKS: pass {args.label}, {compared} port paths within {args.limit_ps:g} ps of sign-off")
