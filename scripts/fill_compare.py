import re
import sys


def fail(message):
    print(f"FAIL: cannot run: {message}")
    sys.exit(1)


def totals(path):
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    nets = {}
    unit = None
    with file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    fail(f"unparsed line of {path}: {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or unit is None:
                    fail(f"unparsed line of {path}: {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                nets[name] = float(words[2]) * unit
            elif re.match(r"\*\d+ ", line) and not nets:
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if not nets:
        fail(f"{path} holds no nets")
    return nets


arguments = sys.argv[1:]
tolerance = None
if arguments[:1] == ["--match"]:
    tolerance = float(arguments[1])
    arguments = arguments[2:]
if len(arguments) < 3:
    fail("usage: fill_compare.py [--match TOLERANCE] BEFORE AFTER LABEL [CLOCK_NET_PATTERN]")
before_path, after_path, label = arguments[:3]
clock_pattern = re.compile(arguments[3]) if len(arguments) > 3 else None
before = totals(before_path)
after = totals(after_path)

# TOTALS
common = sorted(set(before) & set(after))
only_before = sorted(set(before) - set(after))
only_after = sorted(set(after) - set(before))
total_before = sum(before[name] for name in common)
total_after = sum(after[name] for name in common)
print(f"     {label}: {len(common)} nets in both, {len(only_before)} only before, {len(only_after)} only after")
print(f"     {label}: total {total_before:.1f} fF before, {total_after:.1f} fF after, "
      f"{100 * (total_after / total_before - 1):+.2f}%")

changes = sorted(common, key=lambda name: after[name] - before[name], reverse=True)
for name in changes[:10] if tolerance is None else []:
    print(f"     {label}: {name} {before[name]:.2f} -> {after[name]:.2f} fF ({after[name] - before[name]:+.2f})")
if clock_pattern:
    clocks = [name for name in common if clock_pattern.search(name)]
    if clocks:
        clock_before = sum(before[name] for name in clocks)
        clock_after = sum(after[name] for name in clocks)
        print(f"     {label}: {len(clocks)} clock nets {clock_before:.1f} -> {clock_after:.1f} fF "
              f"({100 * (clock_after / clock_before - 1):+.2f}%)")

if tolerance is None:
    print(f"PASS: {label}")
    sys.exit(0)

# REPEAT CHECK
# An extraction meant to repeat another must give the same nets, each within the relative tolerance.
worst = max(common, key=lambda name: abs(after[name] - before[name]) / max(before[name], 1e-6))
worst_share = abs(after[worst] - before[worst]) / max(before[worst], 1e-6)
print(f"     {label}: largest difference {worst} {before[worst]:.4f} against {after[worst]:.4f} fF")
problems = []
if only_before or only_after:
    problems.append(f"the nets differ, first {(only_before + only_after)[0]}")
if worst_share > tolerance:
    problems.append(f"{worst} differs by {100 * worst_share:.3f}%, more than {100 * tolerance:.3f}%")
if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"FAIL: {label}")
    sys.exit(1)
print(f"PASS: {label}")
