"""Draws the static drop of one supply net, as the sign-off command's IR results give it at
each cell pin, over the level's outline with its macros and partitions outlined.

Usage: python drop_map.py NET.voltage.csv OUT.png --def LEVEL.def --lef MACRO.lef ...
           --volts 0.7 [--ground] --scale-mv 5.6 --title TEXT
"""

import argparse
import csv
import re
import struct
import subprocess
import sys
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("output")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--ground", action="store_true")
parser.add_argument("--scale-mv", type=float, required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--width", type=int, default=600)
arguments = parser.parse_args()

# macro and partition sizes
sizes = {}
for name in arguments.lef:
    text = open(name).read()
    for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
        if size:
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
if not sizes:
    sys.exit("no macro size in the LEF files given")

# outline and the placed macros, from the DEF's header and components
die = None
units = 1000.0
outlines = {}
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.startswith("END COMPONENTS"):
            break
        else:
            placed = re.match(r"\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed and placed.group(2) in sizes:
                width, height = sizes[placed.group(2)]
                if placed.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(placed.group(3)) / units, float(placed.group(4)) / units
                outlines[placed.group(1).replace("\\", "")] = (x, y, x + width, y + height)
if die is None:
    sys.exit(f"{arguments.def_file} has no DIEAREA")

# drop at every pin
names, xs, ys, volts = [], [], [], []
with open(arguments.voltages) as handle:
    reader = csv.reader(handle)
    header = next(reader)
    if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        sys.exit(f"{arguments.voltages}: unexpected header {header}")
    for row in reader:
        names.append(row[0].replace("\\", ""))
        xs.append(float(row[3]))
        ys.append(float(row[4]))
        volts.append(float(row[5]))
if not volts:
    sys.exit(f"{arguments.voltages} has no pins")
xs, ys, volts = np.array(xs), np.array(ys), np.array(volts)
drop_mv = 1000.0 * (volts if arguments.ground else arguments.volts - volts)
worst = int(np.argmax(drop_mv))

# each pixel takes the worst pin inside it
step = max(die) / arguments.width
columns, rows = int(np.ceil(die[0] / step)), int(np.ceil(die[1] / step))
raster = np.full((rows, columns), np.nan)
blocks = np.array([name in outlines for name in names])
column = np.clip((xs / step).astype(int), 0, columns - 1)
row = np.clip(((die[1] - ys) / step).astype(int), 0, rows - 1)
cells = ~blocks
np.fmax.at(raster, (row[cells], column[cells]), drop_mv[cells])


def pixels(box):
    left, bottom, right, top = box
    return (int(left / step), int((die[1] - top) / step),
            int(np.ceil(right / step)), int(np.ceil((die[1] - bottom) / step)))


inside = np.zeros(raster.shape, bool)
for box in outlines.values():
    left, top, right, bottom = pixels(box)
    inside[top:bottom, left:right] = True

# Rails of one net lie two rows apart, which can be more than a pixel, so an empty pixel
# outside the macros takes the worst of its neighbours, twice.
for _ in range(2):
    padded = np.pad(raster, 1, constant_values=np.nan)
    around = np.fmax.reduce([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    empty = np.isnan(raster) & ~inside
    raster[empty] = around[empty]

# macros and partitions at their own pins' drop
for index in np.flatnonzero(blocks):
    left, top, right, bottom = pixels(outlines[names[index]])
    area = raster[top:bottom, left:right]
    area[np.isnan(area) | (area < drop_mv[index])] = drop_mv[index]

# colours: blue through green and yellow to red at the scale's end, dark red beyond it
anchors = np.array([[48, 18, 150], [30, 110, 230], [40, 190, 120], [250, 220, 40], [215, 30, 30]], float)
fraction = np.clip(np.nan_to_num(raster) / arguments.scale_mv, 0.0, 1.0) * (len(anchors) - 1)
lower = np.minimum(fraction.astype(int), len(anchors) - 2)
weight = (fraction - lower)[..., None]
image = (anchors[lower] * (1.0 - weight) + anchors[lower + 1] * weight).astype(np.uint8)
image[raster > arguments.scale_mv] = (110, 0, 40)
image[np.isnan(raster)] = (255, 255, 255)
image[np.isnan(raster) & inside] = (215, 215, 215)
for box in outlines.values():
    left, top, right, bottom = pixels(box)
    right, bottom = min(right, columns) - 1, min(bottom, rows) - 1
    image[top, left:right + 1] = image[bottom, left:right + 1] = (60, 60, 60)
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = (60, 60, 60)

# ring around the worst pin
yy, xx = np.mgrid[0:rows, 0:columns]
radius = np.hypot(xx - column[worst], yy - row[worst])
image[(radius >= 6) & (radius < 8)] = (0, 0, 0)

# scale bar under the map
bar = np.linspace(0.0, 1.0, columns) * (len(anchors) - 1)
lower = np.minimum(bar.astype(int), len(anchors) - 2)
weight = (bar - lower)[:, None]
strip = (anchors[lower] * (1.0 - weight) + anchors[lower + 1] * weight).astype(np.uint8)
gap = np.full((10, columns, 3), 255, np.uint8)
image = np.concatenate([image, gap, np.repeat(strip[None], 14, axis=0)])


def write_png(name, pixels_rgb):
    height, width, _ = pixels_rgb.shape
    raw = b"".join(b"\x00" + pixels_rgb[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


write_png(arguments.output, image)

# title and scale labels
percent = drop_mv[worst] / (10.0 * arguments.volts)
title = (f"{arguments.title}\nworst {drop_mv[worst]:.2f} mV ({percent:.2f}%) "
         f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um")
labels = [("0 mV", "southwest"), (f"{arguments.scale_mv:g} mV", "southeast")]
command = ["convert", arguments.output, "-background", "white", "-gravity", "north", "-splice", "0x36",
           "-gravity", "south", "-splice", "0x18", "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black",
           "-gravity", "north", "-annotate", "+0+4", title]
for text, corner in labels:
    command += ["-gravity", corner, "-annotate", "+2+2", text]
command += ["-colors", "64", "-define", "png:exclude-chunks=date,time",
            "-set", "comment", f"generated by flow/lib/drop_map.py from {arguments.voltages}", arguments.output]
subprocess.run(command, check=True)
print(f"{arguments.output}: {len(volts)} pins, worst {drop_mv[worst]:.3f} mV at {names[worst]}")
