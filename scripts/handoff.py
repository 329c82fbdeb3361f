#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
parser.add_argument("--build", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--layout", action="append", default=[], help="LEVEL=DEF, the final layout of a level")
parser.add_argument("views", nargs="+", help="LEVEL|VIEW|TARGET|SOURCE|NAME")
args = parser.parse_args()

# VIEWS
views = []
for entry in args.views:
    fields = entry.split("|")
    if len(fields) != 5 or not all(fields):
        sys.exit(f"handoff: unreadable view entry '{entry}'")
    views.append(dict(zip(["level", "view", "target", "source", "name"], fields)))

if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)

faults = []
for view in views:
    view["file"] = os.path.join(view["level"], view["name"])
    source = view["source"]
    if not os.path.isfile(source):
        made_by = "no target yet" if view["target"] == "none" else f"make {view['target']}"
        faults.append(f"{view['file']}: {source} is missing ({made_by})")
        continue
    if os.path.getsize(source) == 0:
        faults.append(f"{view['file']}: {source} is empty (make {view['target']})")
        continue
    destination = os.path.join(args.out, view["file"])
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    shutil.copyfile(source, destination)
    digest = hashlib.sha256()
    with open(destination, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    view["sha256"] = digest.hexdigest()
    view["bytes"] = os.path.getsize(destination)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# LAYOUTS
# A level's final layout is finish.def unless --layout names another.
def final_def(level):
    for entry in args.layout:
        name, _, path = entry.partition("=")
        if name == level:
            return path
    return os.path.join(args.build, level, "finish.def")


# FIGURES
# Read from the copied views, the layouts' DEF and scan reports, and each level's
# sign-off results where they exist.
def die_polygon(level):
    path = final_def(level)
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return points
    raise ValueError(f"no DIEAREA in {path}")


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# Each edge is named by the side of the bounding box that it lies on, or as an edge of
# the notch, by the side of the notch that it forms.
def edges(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    named = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            if x1 == min(xs):
                name = "west"
            elif x1 == max(xs):
                name = "east"
            else:
                middle = (y1 + y2) / 2
                name = "notch west" if inside(points, x1 - 0.5, middle) else "notch east"
        else:
            if y1 == min(ys):
                name = "south"
            elif y1 == max(ys):
                name = "north"
            else:
                middle = (x1 + x2) / 2
                name = "notch south" if inside(points, middle, y1 - 0.5) else "notch north"
        named.append((name, (x1, y1), (x2, y2)))
    return named


def edge_of(named, rect):
    x1, y1, x2, y2 = rect
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    best = None
    for name, (ax, ay), (bx, by) in named:
        if ax == bx:
            if min(ay, by) <= centre_y <= max(ay, by):
                distance = min(abs(x1 - ax), abs(x2 - ax))
            else:
                continue
        else:
            if min(ax, bx) <= centre_x <= max(ax, bx):
                distance = min(abs(y1 - ay), abs(y2 - ay))
            else:
                continue
        if best is None or distance < best[0]:
            best = (distance, name)
    if best is None or best[0] > 1.0:
        return "inside"
    return best[1]


def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": "", "rects": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["rects"].append((layer, rect))
            elif words[0] == "END" and len(words) == 2 and pin is not None:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return size, pins, obstructions


def spef_totals(path):
    nets = 0
    capacitance = 0.0
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2]) * unit
    return nets, capacitance


def layer_range(layers):
    metals = sorted(int(name[1:]) for name in layers if re.fullmatch(r"M\d+", name))
    others = sorted(name for name in layers if not re.fullmatch(r"M\d+", name))
    text = f"M{metals[0]} to M{metals[-1]}" if metals else ""
    return ", ".join([part for part in [text] + others if part])


figures = []
for level in sorted({view["level"] for view in views}):
    def add(name, value):
        figures.append([level, name, value])

    level_views = {view["view"]: view for view in views if view["level"] == level and "sha256" in view}
    try:
        polygon = die_polygon(level)
    except (OSError, ValueError) as error:
        faults.append(f"{level}: no die outline ({error})")
        continue
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(polygon) == 4:
        add("die", f"{width:.3f} x {height:.3f} um")
    else:
        corners = [p for p in polygon if min(xs) < p[0] < max(xs) and min(ys) < p[1] < max(ys)]
        notch = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in corners)
        add("die", f"L in {width:.3f} x {height:.3f} um, notch from {notch}")

    if "lef" in level_views:
        size, pins, obstructions = read_lef(os.path.join(args.out, level_views["lef"]["file"]))
        named = edges(polygon)
        sides = {}
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
                continue
            layer, rect = pin["rects"][0]
            side = sides.setdefault(edge_of(named, rect), {})
            side[layer] = side.get(layer, 0) + 1
        for side in sorted(sides):
            layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(sides[side].items()))
            add(f"signal pins, {side} edge", f"{sum(sides[side].values())} ({layers})")
        for name in ("VDD", "VSS"):
            if name in pins:
                layers = sorted({layer for layer, _ in pins[name]["rects"]})
                add(f"{name} pin", f"{len(pins[name]['rects'])} rectangles on {', '.join(layers)}")
        routing = [layer for layer in obstructions if re.fullmatch(r"M\d+|Pad", layer)]
        covered = sum((r[2] - r[0]) * (r[3] - r[1]) for r in obstructions.get("M1", []))
        rects = [r for layer in obstructions.values() for r in layer]
        past = max([0.0] + [max(min(xs) - r[0], min(ys) - r[1], r[2] - max(xs), r[3] - max(ys)) for r in rects])
        add("obstructions", f"{layer_range(routing)}, {covered:.0f} um2 on M1, up to {1000 * past:.0f} nm "
            "past the outline")

    for view in sorted(level_views.values(), key=lambda v: v["view"]):
        if view["view"].startswith("spef"):
            nets, capacitance = spef_totals(os.path.join(args.out, view["file"]))
            add(f"SPEF {view['view'][5:]}", f"{nets} nets, {capacitance:.2f} pF")

    chains = os.path.join(args.build, level, "reports", "detail_place.chains")
    if os.path.isfile(chains):
        with open(chains) as handle:
            rows = [line.split() for line in handle if re.match(r"\d+ \d+ [01] ", line)]
        if rows:
            lengths = [int(row[1]) for row in rows]
            inverted = ", ".join(row[0] for row in rows if row[2] == "1") or "none"
            add("scan chains", f"{len(rows)}, {min(lengths)} to {max(lengths)} flops, inverted {inverted}")

    # Hardened blocks of the other levels, as placed in this one.
    orientations = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270",
                    "FW": "MXR90", "FE": "MYR90"}
    blocks = []
    levels = {view["level"] for view in views} - {level}
    with open(final_def(level)) as handle:
        units = 1000
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if found and found.group(2) in levels:
                name, master, x, y, orient = found.groups()
                blocks.append((name, f"{master} at ({int(x) / units:.3f}, {int(y) / units:.3f}) "
                               f"{orientations.get(orient, orient)}"))
            if line.startswith("END COMPONENTS"):
                break
    for name, text in sorted(blocks):
        add(name, text)

    bumps = os.path.join("signoff", f"{level}.bumps.toml")
    if os.path.isfile(bumps):
        with open(bumps) as handle:
            for line in handle:
                found = re.match(r"# (\d+) VDD and (\d+) VSS bumps at a (\d+) um pitch, each a (\d+) um pad", line)
                if found:
                    add("bumps", f"{found.group(1)} VDD, {found.group(2)} VSS, {found.group(3)} um pitch, "
                        f"{found.group(4)} um pads")

    # SIGN-OFF
    report_path = os.path.join(args.build, "signoff", level, "report.json")
    if not os.path.isfile(report_path):
        add("sign-off", f"no report at {report_path}")
        continue
    with open(report_path) as handle:
        report = json.load(handle)
    result = report.get("figures", {})
    add("sign-off", f"{report.get('verdict')}, {report_path}")
    for mode in ("func", "shift"):
        setup = result.get(f"setup_slack_{mode}_SS_ns")
        hold = result.get(f"hold_slack_{mode}_FF_ns")
        if setup is not None and hold is not None:
            add(f"slack, {mode}", f"setup {1000 * setup:+.1f} ps at SS, hold {1000 * hold:+.1f} ps at FF")
    used = {name[12:-3]: value for name, value in result.items()
            if re.fullmatch(r"wire_length_M\d+_um", name) and value > 0}
    if used:
        add("signal routing", ", ".join(f"{layer} {value / 1000:.1f} mm" for layer, value in used.items()))
    volts = None
    log = os.path.join(args.build, "signoff", level, "ir", "VDD.log")
    if os.path.isfile(log):
        with open(log) as handle:
            found = re.search(r"Supply voltage\s*:\s*(\S+) V", handle.read())
            volts = float(found.group(1)) if found else None
    power = result.get("power_mw")
    if power is not None:
        text = f"{power:.1f} mW"
        if volts:
            text += f", {power / volts:.0f} mA a rail at {volts:.2f} V"
        add("power, virus window", text)
    drops = []
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", item["text"])
        if item["name"].startswith("drop/") and found:
            drops.append(f"{item['name'][5:]} {float(found.group(1)):.2f}% ({found.group(2)} mV)")
    if drops:
        add("static IR, virus window", ", ".join(drops))
    for clock in ("clk", "pclk"):
        arrivals = [f"{1000 * result[key]:.0f} ps at {corner}" for corner in ("SS", "TT", "FF")
                    for key in [f"clock_arrival_{clock}_func_{corner}_ns"] if key in result]
        if arrivals:
            add(f"mean arrival of {clock}", ", ".join(arrivals))
    # Only the notes that say what a deck left out are kept.
    for check, keys in (("drc", ("windows", "black boxes")), ("lvs", ("no LVS deck", "not checked inside"))):
        entry = report.get("checks", {}).get(check)
        if entry is None:
            add(check.upper(), "not run")
            continue
        notes = [note for note in entry.get("notes", []) if any(key in note for key in keys)]
        add(check.upper(), "; ".join([entry.get("status", "")] + [note.split(";")[0] for note in notes]))

# MANIFEST
rows = [[view["file"], view["view"], view["target"], view.get("sha256", "-")] for view in views]
manifest = os.path.join(args.out, "MANIFEST.rst")
print(table(["file", "view", "make target", "sha256"], rows))
print()
print(f"Figures (make handoff, commit {args.commit})")
print()
print(table(["level", "figure", "value"], figures))
with open(os.path.join(args.out, "FIGURES.rst"), "w") as handle:
    handle.write(f"Figures of make handoff at commit {args.commit}\n\n{table(['level', 'figure', 'value'], figures)}\n")

if faults:
    for fault in faults:
        print(f"handoff: {fault}")
    print(f"handoff: {len(faults)} views or figures missing or empty, no manifest written")
    sys.exit(1)

with open(manifest, "w") as handle:
    handle.write("Hand-off views\n==============\n\n")
    handle.write(f"Written by scripts/handoff.py (make handoff) at commit {args.commit}. Each file was made\n")
    handle.write("by the make target named beside it, or is a committed source where the target is\n")
    handle.write("``source``.\n\n")
    handle.write(table(["file", "view", "make target", "sha256"], rows) + "\n")
print(f"handoff: {len(views)} views in {args.out}, manifest {manifest}")
