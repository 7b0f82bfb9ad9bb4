#!/usr/bin/env python3
import bisect
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

SCOPE = "reset_sweep_tb.dut"
CLOCK_GATE = re.compile(r"u_clocking\.u_(core|rx)_mux\.")


def fail(message):
    print(f"CHECK FAIL reset_sweep: {message}")
    sys.exit(1)


def judge(log, violations, stage_list, reset_table, known_list):
    run = gate_sim.read_log(log)
    episodes = []
    problems = []
    done = False
    for line in open(log):
        if line.startswith("SWEEP FAIL"):
            problems.append(line.strip())
        elif line.startswith("SWEEP DONE"):
            done = True
        elif line.startswith("SWEEP "):
            parts = line.split()
            if len(parts) != 7:
                fail(f"unparsed sweep line: {line.strip()}")
            rate, reset, index = parts[1], parts[2], int(parts[3])
            offset, begun, ended = (float(value) for value in parts[4:])
            episodes.append((begun * 1000.0, ended * 1000.0, f"{rate} {reset} offset {index} ({offset:.3f} ns)"))
    if not done:
        problems.append("the sweep did not end")
    if not episodes:
        problems.append("no sweep episodes")
    print(f"FIGURE sweep_episodes {len(episodes)}")
    problems.extend(gate_sim.annotation_problems(run["annotation"]))
    if len(run["phases"]) != 4:
        problems.append("no clock phases")
    for label, high, low, faults in run["phases"]:
        print(f"FIGURE phase_{label}_min_ns {min(float(high), float(low)):.3f}")
    rows, found = gate_sim.read_violations(violations, run["summary"])
    problems.extend(found)

    # each failure is charged to the episode that holds it, else to the set-up before the sweep
    starts = [begun for begun, ended, label in episodes]

    def episode_of(time_ps):
        index = bisect.bisect_right(starts, time_ps) - 1
        return episodes[index][2] if index >= 0 else "set-up"

    failing = defaultdict(list)
    for fault in run["phase_faults"]:
        match = re.search(r"(?:ending )?at ([\d.]+) ns", fault)
        if not match:
            fail(f"unparsed phase line: {fault}")
        failing[episode_of(float(match.group(1)) * 1000.0)].append(fault[len("CHECK FAIL "):])

    classes = gate_sim.Classes(stage_list, reset_table, known_list, run["resets"], SCOPE)
    counts = defaultdict(int)
    for row in rows:
        name = classes.name(row)
        if CLOCK_GATE.match(name) and row[2].startswith("sg13g2_slgcp"):
            kind = "clock_gate"
        else:
            kind, erratum = classes.classify(row)
        counts[kind] += 1
        if kind in ("clock_gate", "outside"):
            failing[episode_of(int(row[0]))].append(f"{row[3]} at {name} ({kind.replace('_', ' ')}), "
                                                    f"{int(row[7])} ps short at {int(row[0]) / 1000.0:.3f} ns")
    print(f"FIGURE violations {len(rows)}")
    for kind in ("clock_gate",) + gate_sim.CLASSES:
        print(f"FIGURE violations_{kind} {counts[kind]}")

    labels = [label for begun, ended, label in episodes]
    for label in sorted(failing, key=lambda item: labels.index(item) if item in labels else -1):
        print(f"failed: {label}: {failing[label][0]}" + (f" and {len(failing[label]) - 1} more" if len(failing[label]) > 1 else ""))
    print(f"FIGURE sweep_failed_episodes {len(failing)}")
    if failing:
        problems.append(f"{len(failing)} of {len(episodes)} episodes failed")
    for problem in problems:
        print(f"CHECK FAIL reset_sweep: {problem}")
    if problems:
        sys.exit(1)
    print("CHECK PASS reset_sweep run")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        fail("usage: judge LOG VIOLATIONS STAGES RESETS KNOWN")
