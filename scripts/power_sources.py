#!/usr/bin/env python3
"""Write the top's supply feed points for sign-off: both ends of each TopMetal2 strap of the final DEF.

Usage: power_sources.py DEF OUT.toml
"""
import re
import sys

INSET_UM = 1.0


def strap_ends(text, net):
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    match = re.search(r"^\s*- %s\b.*?;\s*$" % net, special, re.S | re.M)
    if not match:
        sys.exit("no special net %s" % net)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    ends = []
    pattern = r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, match.group(0)):
        x2 = x1 if x2 == "*" else x2
        if y2 not in ("*", y1):
            sys.exit("%s has an upright TopMetal2 strap" % net)
        left, right = sorted((int(x1), int(x2)))
        y = int(y1) / units
        ends.append((left / units + INSET_UM, y))
        ends.append((right / units - INSET_UM, y))
    if not ends:
        sys.exit("%s has no TopMetal2 strap" % net)
    return ends


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    lines = [
        "# Written by scripts/power_sources.py from the top's final DEF: both ends of each TopMetal2 strap.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = ", ".join('["TopMetal2", %.2f, %.2f]' % point for point in strap_ends(text, net))
        lines.append("sources.%s = [%s]" % (net, points))
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
