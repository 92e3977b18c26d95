"""Prints the [power] sources of the top's sign-off configuration: one feed point a bump,
on the 50 um bump map, each on its net's M9 strap in the bump's column.

Bumps stand at the centres of a 50 um grid from the die's origin. A bump over a partition
is VDD_SNS and any other VDD, except that every second bump, in a checkerboard, is VSS.

Usage: python bump_sources.py FLOORPLAN.def PARTITION.lef
"""

import re
import sys

PITCH = 50.0

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

partitions = []
size = None
for name, x, y in re.findall(r"- (u_chan\d) niamey_chan .*?\( (-?\d+) (-?\d+) \)", text):
    partitions.append((float(x) / units, float(y) / units))
macro = re.search(r"SIZE (\S+) BY (\S+)", open(sys.argv[2]).read()) if len(sys.argv) > 2 else None
if len(partitions) != 8 or macro is None:
    sys.exit("need the eight partitions and the partition's LEF")
width, height = float(macro.group(1)), float(macro.group(2))

straps = {}
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
net = None
for line in special.splitlines():
    start = re.match(r"\s+- (\S+)", line)
    if start:
        net = start.group(1)
    stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \S+ \)", line)
    if stripe and net:
        straps.setdefault(net, set()).add(float(stripe.group(1)) / units)
for name in ("VDD", "VDD_SNS", "VSS"):
    if name not in straps:
        sys.exit(f"no M9 strap of {name}")


def over_partition(x, y):
    return any(px <= x <= px + width and py <= y <= py + height for px, py in partitions)


points = {"VDD": [], "VDD_SNS": [], "VSS": []}
columns = int(die[2] // PITCH)
rows = int(die[3] // PITCH)
for column in range(columns):
    for row in range(rows):
        x = (column + 0.5) * PITCH
        y = (row + 0.5) * PITCH
        if (column + row) % 2:
            name = "VSS"
        else:
            name = "VDD_SNS" if over_partition(x, y) else "VDD"
        inside = [s for s in straps[name] if column * PITCH <= s < (column + 1) * PITCH]
        if not inside:
            continue
        points[name].append((min(inside, key=lambda s: abs(s - x)), y))

print("# feed points, one a bump: written by flow/lib/bump_sources.py from the top's floorplan")
for name, found in points.items():
    entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
    print(f"sources.{name} = [{entries}]")
