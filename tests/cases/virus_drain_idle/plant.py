# The send stream of u_part3 moves nothing for 100 cycles in the middle of the window.
import sys

case_dir = sys.argv[1]
path = f"{case_dir}/trace.txt"
with open(path) as handle:
    lines = handle.readlines()
header = lines[0].split()
column = header.index("snd3")
for index in range(1, len(lines)):
    fields = lines[index].split()
    if 1500000 <= int(fields[0]) < 1600000:
        fields[column] = "0"
        lines[index] = " ".join(fields) + "\n"
with open(path, "w") as handle:
    handle.writelines(lines)
