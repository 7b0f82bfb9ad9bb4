"""Deliberate test bug: the cell that drives a register's data input gets 8 ns more delay in a delay file."""
import re
import sys

sdf, netlist, register = sys.argv[1:4]
text = open(netlist).read()
match = re.search(re.escape("\\" + register) + r"\s*\(([^;]*)\);", text)
if not match:
    sys.exit(f"no register {register}")
data = re.search(r"\.D\(\s*(\S+?)\s*\)", match.group(1)).group(1)
driver = re.search(r"\n\s*\w+\s+(\\\S+\s|\S+)\s*\((?:[^;]*?)\.(?:X|Y|Q)\(" + re.escape(data) + r"\)", text)
if not driver:
    sys.exit(f"no driver of {data}")
name = driver.group(1).strip().lstrip("\\")
escaped = re.sub(r"([.\[\]$])", r"\\\1", name)

lines = open(sdf).read().split("\n")
inside = False
changed = 0
for index, line in enumerate(lines):
    if line.strip().startswith("(INSTANCE"):
        inside = line.strip() == f"(INSTANCE {escaped})"
    elif inside and "(IOPATH" in line:
        lines[index] = re.sub(r"\(([-\d.]+)::([-\d.]+)\)",
                              lambda m: f"({float(m.group(1)) + 8.0:.4f}::{float(m.group(2)) + 8.0:.4f})", line)
        changed += 1
if changed == 0:
    sys.exit(f"no delay of {name} in {sdf}")
open(sdf, "w").write("\n".join(lines))
print(f"{name}, which drives {register}/D, is 8 ns slower in {changed} paths")
