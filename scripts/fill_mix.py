import os
import sys


def fail(message):
    print(f"FAIL: cannot run: {message}")
    sys.exit(1)


def read_spef(path):
    # Header lines up to the first net, the name map and the nets' blocks in file order.
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = []
    names = {}
    blocks = []
    with file:
        for line in file:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"unparsed line of {path}: {line.strip()}")
                blocks.append([words[1], [line]])
            elif blocks:
                blocks[-1][1].append(line)
            else:
                header.append(line)
                words = line.split()
                if len(words) == 2 and words[0][:1] == "*" and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not blocks:
        fail(f"{path} holds no nets")
    for index, lines in blocks:
        if not lines[-1].startswith("*END") and not (len(lines) > 1 and lines[-2].startswith("*END")):
            fail(f"the net {index} of {path} does not end")
    return header, names, blocks


if len(sys.argv) != 6 or sys.argv[4] not in ("clock", "data"):
    fail("usage: fill_mix.py SIGNOFF_SPEF FILL_SPEF CLOCK_NETS clock|data OUTPUT")
signoff_path, fill_path, clock_path, side, output = sys.argv[1:]

signoff_header, names, signoff_blocks = read_spef(signoff_path)
fill_header, fill_names, fill_blocks = read_spef(fill_path)

# SAME BASIS
# Both files must come from one layout and one name map, so that a net's block can move between them. Only the
# date may differ.
def comparable(header):
    return [line for line in header if not line.startswith("*DATE")]


if comparable(signoff_header) != comparable(fill_header):
    fail(f"{signoff_path} and {fill_path} differ in their header or name map")
if [index for index, _ in signoff_blocks] != [index for index, _ in fill_blocks]:
    fail(f"{signoff_path} and {fill_path} hold different nets")

try:
    with open(clock_path) as file:
        clock_nets = {line.strip().replace("\\", "") for line in file if line.strip()}
except OSError as error:
    fail(f"cannot read {clock_path}: {error}")
if not clock_nets:
    fail(f"{clock_path} lists no clock nets")

# MIX
# Clock nets take the fill's block in set clock and sign-off's in set data, and every other net the opposite.
found = set()
taken = 0
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
with open(output + ".tmp", "w") as file:
    file.writelines(signoff_header)
    for (index, signoff_lines), (_, fill_lines) in zip(signoff_blocks, fill_blocks):
        name = names.get(index, index).replace("\\", "")
        is_clock = name in clock_nets
        if is_clock:
            found.add(name)
        with_fill = is_clock == (side == "clock")
        taken += with_fill
        file.writelines(fill_lines if with_fill else signoff_lines)

missing = sorted(clock_nets - found)
print(f"     {side}: {len(signoff_blocks)} nets, {len(found)} clock nets, {taken} nets with fill")
if missing:
    print(f"FAIL {len(missing)} clock nets have no parasitics, first {missing[0]}")
    print(f"FAIL: mixed parasitics, fill on {side} nets")
    sys.exit(1)
os.replace(output + ".tmp", output)
print(f"PASS: mixed parasitics, fill on {side} nets, written to {output}")
