#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.setdefault(row["activity"], {})[row["block"]] = dict(
                (key, float(row[key])) for key in ("cells_mw", "macros_mw", "access_mw", "macros"))
    if "simulated" not in rows or "x_as_data" not in rows:
        sys.exit(f"POWER: {path} lacks the simulated or the bounded activity")
    return rows


def read_signoff(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--part-layout", required=True)
    parser.add_argument("--signoff-top", required=True)
    parser.add_argument("--signoff-part", required=True)
    args = parser.parse_args()

    rows = read_table(args.table)
    with open(args.window) as handle:
        start, end = handle.read().split()
    layouts = {"idp_top": checksum(args.top_layout), "idp_part": checksum(args.part_layout)}
    simulated = rows["simulated"]
    bound = rows["x_as_data"]
    top = next(block for block in simulated if not block.startswith("u_part"))
    partitions = sorted(block for block in simulated if block != top)

    # LAYOUT
    print(f"POWER: layouts idp_top {os.path.basename(args.top_layout)} {layouts['idp_top'][:12]}, idp_part "
          f"{os.path.basename(args.part_layout)} "
          f"{layouts['idp_part'][:12]}; virus window {start} to {end} ns; TT corner")

    # TABLE
    lines = []
    header = ("block", "cells mW", "macros mW", "access mW", "total mW", f"x{args.scale:g} mW",
              "on macros", "X as data mW")
    lines.append(header)

    def add(label, blocks):
        cells = sum(simulated[block]["cells_mw"] for block in blocks)
        macros = sum(simulated[block]["macros_mw"] for block in blocks)
        access = sum(simulated[block]["access_mw"] for block in blocks)
        total = cells + macros + access
        bounded = sum(bound[block]["cells_mw"] + bound[block]["macros_mw"] + bound[block]["access_mw"]
                      for block in blocks)
        lines.append((label, f"{cells:.1f}", f"{macros:.1f}", f"{access:.1f}", f"{total:.1f}",
                      f"{total * args.scale:.1f}", f"{100.0 * (macros + access) / total:.0f}%", f"{bounded:.1f}"))
        return total

    add(f"{top} own", [top])
    for block in partitions:
        add(block, [block])
    whole = add(f"{top} with partitions", [top] + partitions)

    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, line in enumerate(lines):
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))
        if index == 0:
            print(rule)
    print(rule)

    # SIGN-OFF
    top_report = read_signoff(args.signoff_top)
    part_report = read_signoff(args.signoff_part)
    if top_report is None or part_report is None:
        print(f"POWER: no comparison, sign-off reports missing ({args.signoff_top}, {args.signoff_part})")
        return
    same = {
        "idp_top": top_report.get("inputs", {}).get(args.top_layout) == layouts["idp_top"],
        "idp_part": part_report.get("inputs", {}).get(args.part_layout) == layouts["idp_part"],
    }
    print("POWER: sign-off runs on " + ", ".join(
        f"{name} {'the same layout' if same[name] else 'another layout'}" for name in ("idp_top", "idp_part")))
    part_figures = part_report["figures"]
    top_figures = top_report["figures"]
    part_cells = part_figures["power_mw"] - part_figures["macro_power_mw"]
    top_cells = top_figures["power_mw"] - top_figures["macro_power_mw"]
    ours_part = [simulated[block] for block in partitions]
    ours_top = simulated[top]
    comparison = [
        ("partition cells", part_cells, sum(row["cells_mw"] for row in ours_part) / len(ours_part)),
        ("partition macros", part_figures["macro_power_mw"],
         sum(row["macros_mw"] + row["access_mw"] for row in ours_part) / len(ours_part)),
        ("partition total", part_figures["power_mw"],
         sum(row["cells_mw"] + row["macros_mw"] + row["access_mw"] for row in ours_part) / len(ours_part)),
        ("top cells", top_cells, ours_top["cells_mw"]),
        ("top total", top_figures["power_mw"], whole),
    ]
    print("POWER: figure              sign-off mW  here mW  difference")
    for label, theirs, ours in comparison:
        print(f"POWER: {label:18s}  {theirs:11.1f}  {ours:7.1f}  {100.0 * (ours - theirs) / theirs:+9.1f}%")


if __name__ == "__main__":
    main()
