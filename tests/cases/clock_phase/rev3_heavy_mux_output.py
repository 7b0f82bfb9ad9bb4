"""Deliberate test bug: the core mux's output net carries many times its extracted capacitance."""
import re
import sys

spef, netlist, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
instance = "u_clocking.u_core_mux.u_or"
text = open(netlist).read()
match = re.search(re.escape("\\" + instance) + r"\s*\(([^;]*)\);", text)
if not match:
    sys.exit(f"no cell {instance} in {netlist}")
net = re.search(r"\.X\(\s*(\S+?)\s*\)", match.group(1)).group(1).lstrip("\\")

lines = open(spef).read().split("\n")
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    parts = line.split()
    if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
        names[parts[1]] = parts[0]
key = names.get(net, names.get(net.replace(".", "\\."), net))
inside = False
section = None
changed = 0
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        inside = line.split()[1] == key
        if inside:
            parts = line.split()
            lines[index] = f"{parts[0]} {parts[1]} {float(parts[2]) * factor:.6g}"
        continue
    if not inside:
        continue
    if line.startswith("*"):
        section = line.split()[0]
        if section == "*END":
            inside = False
        continue
    if section == "*CAP" and line.strip():
        parts = line.split()
        parts[-1] = f"{float(parts[-1]) * factor:.6g}"
        lines[index] = " ".join(parts)
        changed += 1
if changed == 0:
    sys.exit(f"no capacitance of {net} in {spef}")
open(spef, "w").write("\n".join(lines))
print(f"{net}, the output of {instance}, carries {factor:g} times its capacitance in {changed} entries of {spef}")
