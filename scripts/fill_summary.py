import os
import re
import sys

folder = sys.argv[1]
runs = sys.argv[2:]
if not runs:
    print("FAIL: cannot run: no runs named")
    sys.exit(1)

NUMBER = re.compile(r"-?\d+\.\d+")


def figures(path):
    # Figure lines ("     name   value[, value] unit"), in order, and the final verdict.
    found = []
    verdict = None
    with open(path) as file:
        for line in file:
            if line.startswith("PASS: ") or line.startswith("FAIL: "):
                verdict = line[:4]
            match = re.match(r"^     (\S.{43}) (.*)$", line.rstrip("\n"))
            if match and NUMBER.search(match.group(2)):
                found.append((match.group(1).strip(), NUMBER.findall(match.group(2))))
    return found, verdict


problems = []
print(f"{'run':<34} {'figure':<36} {'sign-off':>9} {'fill':>9} {'change':>8}")
for run in runs:
    paths = [os.path.join(folder, f"{run}_{side}.log") for side in ("signoff", "fill")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        problems.append(f"{run}: no log {missing[0]}")
        continue
    (before, before_verdict), (after, after_verdict) = (figures(path) for path in paths)
    if before_verdict is None or after_verdict is None:
        problems.append(f"{run}: a log has no verdict")
        continue
    if [name for name, _ in before] != [name for name, _ in after]:
        problems.append(f"{run}: the two logs give different figures")
        continue
    label = run.split("/", 1)[-1]
    for (name, old), (_, new) in zip(before, after):
        if len(old) != len(new):
            problems.append(f"{run}: {name} has {len(old)} and {len(new)} values")
            continue
        for index, (value, other) in enumerate(zip(old, new)):
            title = name if len(old) == 1 else f"{name} [{index + 1}]"
            change = float(other) - float(value)
            print(f"{label:<34} {title:<36} {value:>9} {other:>9} {change:>+8.3f}")
    print(f"{label:<34} {'verdict':<36} {before_verdict:>9} {after_verdict:>9}")

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    print("FAIL: table of fill timing")
    sys.exit(1)
print(f"PASS: table of fill timing, {len(runs)} runs")
