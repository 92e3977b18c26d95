"""Prints the [power] sources of the top's sign-off configuration: the bumps of the 50 um
map, each fed along every M9 strap of its net under its pad, over the width of the pad.

Supply bumps stand at the centres of a 50 um grid from the die's origin and VSS bumps at
its corners, between them. The package has a bump only where its whole pad lies on the
die. A supply bump is VDD over the spine or the west column and VDD_SNS over a partition;
the package has none over the channels, the edge strips or the east channel.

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


rows = sorted(set(py for px, py in partitions))
if len(rows) != 2:
    sys.exit("need two rows of partitions")
spine = (rows[0] + height, rows[1])
west_column = min(px for px, py in partitions)


def over_always_on(x, y):
    return x < west_column or spine[0] <= y <= spine[1]


PAD = 16.0


def pad_on_die(x, y):
    return PAD / 2 <= x <= die[2] - PAD / 2 and PAD / 2 <= y <= die[3] - PAD / 2
points = {"VDD": [], "VDD_SNS": [], "VSS": []}


def add_bump(name, x, y):
    under = sorted(strap for strap in straps[name] if abs(strap - x) <= PAD / 2)
    if not under:
        sys.exit(f"no M9 strap of {name} under the bump at ({x:.1f}, {y:.1f})")
    for strap in under:
        for step in (-0.5, -0.25, 0.0, 0.25, 0.5):
            points[name].append((strap, y + step * PAD))


for column in range(int(die[2] // PITCH) + 2):
    for row in range(int(die[3] // PITCH) + 2):
        x = (column + 0.5) * PITCH
        y = (row + 0.5) * PITCH
        if pad_on_die(x, y) and over_partition(x, y):
            add_bump("VDD_SNS", x, y)
        elif pad_on_die(x, y) and over_always_on(x, y):
            add_bump("VDD", x, y)
        if pad_on_die(column * PITCH, row * PITCH):
            add_bump("VSS", column * PITCH, row * PITCH)

print("# feed points, five along each bump's pad: written by flow/lib/bump_sources.py from the top's floorplan")
for name, found in points.items():
    entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
    print(f"sources.{name} = [{entries}]")
