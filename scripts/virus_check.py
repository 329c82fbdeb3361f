#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saif_pins  # noqa: E402

STREAMS = ["snd0", "snd1", "snd2", "snd3"]


def fail(message):
    print(f"VIRUS: {message}")
    print("VIRUS FAIL")
    sys.exit(1)


# RUN FIGURES
def read_log(path):
    with open(path) as handle:
        text = handle.read()
    figures = dict((name, float(value)) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    period = re.search(r"clk period ([\d.]+) ns", text)
    if not period:
        fail(f"{path} gives no clk period")
    for name in ("virus_start_ns", "virus_end_ns", "pass_cycles"):
        if name not in figures:
            fail(f"{path} gives no FIGURE {name}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload run did not pass ({path})")
    return figures, float(period.group(1))


def read_trace(path, start_ps, end_ps):
    with open(path) as handle:
        header = handle.readline().split()
        rows = []
        for line in handle:
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path}: cannot read the line '{line.strip()}'")
            row = dict(zip(header, fields))
            if start_ps <= int(row["time_ps"]) < end_ps:
                rows.append(row)
    return rows


def longest_idle(flags):
    longest = run = 0
    for flag in flags:
        run = 0 if flag else run + 1
        longest = max(longest, run)
    return longest


# CLOCK GATES
def clock_gates(netlists, top, pattern):
    modules = saif_pins.read_modules(netlists)
    found = []

    def walk(module, path):
        for master, name, connections in modules[module]:
            if master in modules:
                walk(master, path + [name])
            elif fnmatch.fnmatch(master, pattern):
                found.append((path, name, connections.get("ENA", ""), connections.get("GCLK", "")))

    walk(top, [])
    return found


def net_values(root, scope, net):
    node = saif_pins.find_scope(root, scope)
    if node is None:
        return None
    values = saif_pins.scope_nets(node).get(saif_pins.saif_name(saif_pins.plain_name(net)))
    if values is None:
        return None
    return dict((value[0], int(value[1])) for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clock-gate", required=True, help="pattern of the clock-gate cells")
    parser.add_argument("--idle-limit", type=int, required=True)
    parser.add_argument("--owner-spread-pct", type=float, required=True)
    parser.add_argument("--batch-ids", type=int, required=True)
    parser.add_argument("--batch-cycles", type=int, required=True)
    args = parser.parse_args()
    failures = []

    # WINDOW
    figures, period_ns = read_log(args.log)
    start_ps = round(figures["virus_start_ns"] * 1000)
    end_ps = round(figures["virus_end_ns"] * 1000)
    period_ps = round(period_ns * 1000)
    cycles = (end_ps - start_ps) // period_ps
    rows = read_trace(args.trace, start_ps, end_ps)
    with open(args.saif) as handle:
        root = saif_pins.parse_saif(handle.read())
    duration = [item for item in root if isinstance(item, list) and item[0] == "DURATION"]
    saif_ps = int(duration[0][1]) if duration else 0
    scope = args.scope.split("/")
    clock = net_values(root, scope, "clk")
    if clock is None:
        fail(f"the SAIF file has no clk in {args.scope}")
    print(f"VIRUS: window {figures['virus_start_ns']:.0f} to {figures['virus_end_ns']:.0f} ns, {cycles} cycles "
          f"of {period_ns:.3f} ns; trace {len(rows)} cycles, SAIF {saif_ps / 1000:.0f} ns with "
          f"{clock.get('TC', 0) // 2} clk cycles")
    # A period of no whole number of ps puts one edge more or less in the window, and the
    # simulator stops on the last event before its end.
    if (abs(len(rows) - cycles) > 1 or not end_ps - start_ps - period_ps < saif_ps <= end_ps - start_ps
            or abs(clock.get("TC", 0) // 2 - cycles) > 1):
        failures.append("the trace, the SAIF file and the run's figures cover different windows")

    # CLOCK GATES
    gates = clock_gates(args.netlist, args.top, args.clock_gate)
    if not gates:
        fail(f"no cell matches {args.clock_gate} in the netlists")
    closed = []
    for path, name, enable, gated in gates:
        where = scope + [saif_pins.saif_name(part) for part in path]
        label = "/".join(path + [name])
        if re.match(r"^\d*'[bB]1$", enable):
            enable_values = {"T0": 0, "TX": 0}
        else:
            enable_values = net_values(root, where, enable)
        gated_values = net_values(root, where, gated)
        if enable_values is None or gated_values is None:
            fail(f"clock gate {label}: its nets {enable} and {gated} are not in the SAIF file")
        if enable_values.get("T0", 0) or enable_values.get("TX", 0) or gated_values.get("TC", 0) < 2 * cycles - 1:
            closed.append((label, enable_values.get("T0", 0) // period_ps, gated_values.get("TC", 0) // 2))
    print(f"VIRUS: clock gates {len(gates)}, open through the window {len(gates) - len(closed)}")
    for label, low, pulses in closed[:20]:
        print(f"VIRUS: clock gate {label} closed, enable low {low} cycles, {pulses} clock pulses of {cycles}")
    if closed:
        failures.append(f"{len(closed)} clock gates closed in the window")

    # DRAINS
    print("VIRUS: stream  transfers  IDs   busy   longest idle  sink ready")
    streams = [(stream, [int(row[stream]) for row in rows]) for stream in STREAMS]
    streams.append(("inv", [int(row["results"]) for row in rows]))
    for stream, counts in streams:
        ready = net_values(root, scope, f"{stream}_tready")
        if ready is None:
            fail(f"the SAIF file has no {stream}_tready")
        transfers = sum(1 for count in counts if count)
        idle = longest_idle(counts)
        ready_pct = 100.0 * ready.get("T1", 0) / saif_ps if saif_ps else 0.0
        print(f"VIRUS: {stream:6s}  {transfers:9d}  {sum(counts):4d}  {100.0 * transfers / cycles:4.1f}%  "
              f"{idle:12d}  {ready_pct:.1f}%")
        if idle > args.idle_limit:
            failures.append(f"{stream} idle for {idle} cycles, the limit is {args.idle_limit}")
        if ready.get("T0", 0) or ready.get("TX", 0):
            failures.append(f"{stream} sink not ready through the window")
        valid = net_values(root, scope, f"{stream}_tvalid")
        if valid is None or abs(valid.get("T1", 0) / period_ps - transfers) > 1:
            failures.append(f"{stream}: the SAIF file's tvalid does not match the trace's transfers")

    # IDS AND OWNERS
    sent = sum(sum(counts) for stream, counts in streams[:4])
    results = sum(streams[4][1])
    repeats = sum(int(row["repeats"]) for row in rows)
    verdicts = [sum(int(row[name]) for row in rows) for name in ("unique", "duplicate", "collision")]
    print(f"VIRUS: IDs sent {sent}, sent again {repeats}; results {results}: unique {verdicts[0]}, "
          f"duplicate {verdicts[1]}, collision {verdicts[2]}")
    if repeats or verdicts[1]:
        failures.append("IDs repeat in the window")

    owners = collections.Counter()
    for row in rows:
        for index, stream in enumerate(STREAMS):
            if int(row[stream]):
                owners[int(row[f"dest{index}"])] += int(row[stream])
    mean = sent / 16.0
    spread = max(abs(owners.get(owner, 0) - mean) for owner in range(16)) / mean * 100.0 if mean else 100.0
    print("VIRUS: IDs by owner " + " ".join(f"{owner}:{owners.get(owner, 0)}" for owner in range(16)))
    print(f"VIRUS: owners within {spread:.1f}% of their mean, limit {args.owner_spread_pct:.0f}%")
    if spread > args.owner_spread_pct:
        failures.append("IDs are not spread evenly over the owners")

    # RATE
    ingest = [int(row["ids"]) for row in rows]
    rate = results / cycles
    least = args.batch_ids / args.batch_cycles
    print(f"VIRUS: results {rate:.2f} IDs a cycle, at least {least:.2f}; batch interval {figures['pass_cycles']:.0f} "
          f"cycles, at most {args.batch_cycles}")
    tail = len(ingest) - max([index + 1 for index, flag in enumerate(ingest) if flag], default=0)
    print(f"VIRUS: ingest accepted a beat in {100.0 * sum(ingest) / cycles:.1f}% of the cycles and was idle "
          f"for the last {tail}")
    if rate < least or figures["pass_cycles"] > args.batch_cycles:
        failures.append("the window is not at the full rate")

    # VERDICT
    for failure in failures:
        print(f"VIRUS: {failure}")
    if failures:
        print("VIRUS FAIL")
        sys.exit(1)
    print("VIRUS PASS")


if __name__ == "__main__":
    main()
