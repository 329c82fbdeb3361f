# One clock gate of u_part2 is closed for the first 200 cycles of the window.
import re
import sys

case_dir, activity_dir = sys.argv[1:3]
gate = r"\g_engine[1].u_engine.u_bitmap_gate.u_icg"

with open(f"{activity_dir}/idp_part.v") as handle:
    netlist = handle.read()
start = netlist.index(gate + " ")
cell = netlist[start:netlist.index(";", start)]
enable = re.search(r"\.ENA\(([^)]*)\)", cell).group(1)
gated = re.search(r"\.GCLK\(([^)]*)\)", cell).group(1)

path = f"{case_dir}/nets.saif"
with open(path) as handle:
    lines = handle.readlines()
scope = next(index for index, line in enumerate(lines) if line.strip() == "(INSTANCE u_part2")
planted = {enable: 0, gated: 0}
for index in range(scope + 1, len(lines)):
    name = lines[index].strip()[1:].split(" ")[0]
    if name not in planted or planted[name]:
        continue
    values = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", lines[index]))
    total = sum(int(values[key]) for key in ("T0", "T1", "TX"))
    if name == enable:
        values = {"T0": 200000, "T1": total - 200000, "TX": 0, "TC": 1}
    else:
        values["TC"] = int(values["TC"]) - 400
    lines[index] = "(" + name + " " + " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC")) + ")\n"
    planted[name] = 1
if not all(planted.values()):
    sys.exit(f"plant: nets {enable} and {gated} not found under u_part2")
with open(path, "w") as handle:
    handle.writelines(lines)
