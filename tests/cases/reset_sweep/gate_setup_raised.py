"""Deliberate test bug: a clock gate of the core mux takes its enable with a setup limit of nearly a full-rate period."""
import re
import sys

sdf, limit = sys.argv[1], float(sys.argv[2])
lines = open(sdf).read().split("\n")
gate = False
changed = 0
for index, line in enumerate(lines):
    if line.strip().startswith("(INSTANCE"):
        gate = re.fullmatch(r"\(INSTANCE u_clocking\\\.u_core_mux\\\.u_gate_full\\\.\S+\)", line.strip()) is not None
    elif gate and re.match(r"\s*\(SETUP \((posedge|negedge) GATE\)", line):
        lines[index] = re.sub(r"\(([-\d.]+)::([-\d.]+)\)\)\s*$", f"({limit:.4f}::{limit:.4f}))", line)
        changed += 1
if changed == 0:
    sys.exit(f"no setup check of the core mux's full-rate clock gate in {sdf}")
open(sdf, "w").write("\n".join(lines))
print(f"setup limit of the core mux's full-rate clock gate raised to {limit} ns in {changed} checks")
