import os
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+")

# A figure that only the run without fill prints, judged in its own log.
OWN_FIGURES = re.compile(r"against sign-off$")

# Hold counts the fill that slows the clock alone, setup the fill that slows the data alone, each with the full
# fill and none.
BOUND_SETS = {"setup": ("signoff", "fill", "data"), "hold": ("signoff", "fill", "clock")}


def figures(path):
    # Figure lines ("     name   value[, value] unit"), in order, and the final verdict.
    found = []
    verdict = None
    with open(path) as file:
        for line in file:
            if line.startswith("PASS: ") or line.startswith("FAIL: "):
                verdict = line[:4]
            match = re.match(r"^     (\S.{43}) (.*)$", line.rstrip("\n"))
            if match and NUMBER.search(match.group(2)) and not OWN_FIGURES.search(match.group(1).strip()):
                found.append((match.group(1).strip(), NUMBER.findall(match.group(2))))
    return found, verdict


folder = sys.argv[1]
groups = []
sets = None
for argument in sys.argv[2:]:
    if sets is False:
        sets = argument.split(",")
        continue
    if argument == "--sets":
        sets = False
        continue
    if not sets:
        print("FAIL: cannot run: --sets must come before the runs")
        sys.exit(1)
    groups.append((argument, sets))
if not groups:
    print("FAIL: cannot run: no runs named")
    sys.exit(1)

problems = []
bounds = []
width = 9
print(f"{'run':<34} {'figure':<36} " + " ".join(f"{name:>{width}}" for name in BOUND_SETS["setup"] + ("clock",)))
for run, run_sets in groups:
    paths = {name: os.path.join(folder, f"{run}_{name}.log") for name in run_sets}
    missing = [path for path in paths.values() if not os.path.exists(path)]
    if missing:
        problems.append(f"{run}: no log {missing[0]}")
        continue
    logs = {name: figures(path) for name, path in paths.items()}
    if any(verdict is None for _, verdict in logs.values()):
        problems.append(f"{run}: a log has no verdict")
        continue
    names = {name: [figure for figure, _ in found] for name, (found, _) in logs.items()}
    if any(listed != names["signoff"] for listed in names.values()):
        problems.append(f"{run}: the logs give different figures")
        continue
    label = run.split("/", 1)[-1]
    for position, title in enumerate(names["signoff"]):
        values = {name: logs[name][0][position][1] for name in run_sets}
        if len({len(value) for value in values.values()}) != 1:
            problems.append(f"{run}: {title} has different numbers of values")
            continue
        for index in range(len(values["signoff"])):
            name = title if len(values["signoff"]) == 1 else f"{title} [{index + 1}]"
            cells = " ".join(f"{values[side][index] if side in values else '':>{width}}" for side in ("signoff", "fill", "data", "clock"))
            print(f"{label:<34} {name:<36} {cells}")
        kind = title.split()[0]
        if kind in BOUND_SETS and all(side in values for side in BOUND_SETS[kind]):
            worst_side = min(BOUND_SETS[kind], key=lambda side: float(values[side][0]))
            worst = float(values[worst_side][0])
            bounds.append((label, title, worst, worst_side))
            if worst < 0:
                problems.append(f"{run}: {title} bound {worst:.3f} ns from the {worst_side} set")
    print(f"{label:<34} {'verdict':<36} " + " ".join(f"{logs[side][1] if side in logs else '':>{width}}" for side in ("signoff", "fill", "data", "clock")))

# BOUNDS
print()
print(f"{'run':<34} {'figure':<36} {'bound':>9}  set")
for label, title, worst, side in bounds:
    print(f"{label:<34} {title:<36} {worst:>9.3f}  {side}")

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    print("FAIL: table of fill timing")
    sys.exit(1)
print(f"PASS: table of fill timing, {len(groups)} runs, {len(bounds)} bounds")
