"""Holds a level's abstract to its layout and its netlist: every pin of the LEF must be in the
GDS on the same layer with the same shapes, and every signal pin must be a port of the
netlist with the same direction.

Usage: python view_pins.py LEVEL.lef LEVEL.gds LEVEL.v TECH.lyt CELL
"""

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

lef_file, gds_file, netlist_file, tech_file, cell_name = sys.argv[1:6]
faults = []


def fault(text):
    faults.append(text)


# abstract
text = open(lef_file).read()
lef_units = float(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
macro = re.search(rf"^MACRO {re.escape(cell_name)}\s*$(.*?)^END {re.escape(cell_name)}", text, re.S | re.M)
if macro is None:
    sys.exit(f"{lef_file}: no macro {cell_name}")
body = macro.group(1)
size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
    direction = re.search(r"DIRECTION (\w+)", pin).group(1)
    use = re.search(r"USE (\w+)", pin)
    rects = []
    for port in re.findall(r"PORT(.*?)END", pin, re.S):
        layer = None
        for line in port.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
    if not rects:
        fault(f"LEF pin {name} has no shape")
    pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "rects": rects}
signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
print(f"view pins: {lef_file} has {len(signal_pins)} signal and {len(pins) - len(signal_pins)} supply pins")

# netlist ports, one entry a bit
ports = {}
module = re.search(rf"^module {re.escape(cell_name)}\b.*?;(.*?)^endmodule", open(netlist_file).read(), re.S | re.M)
if module is None:
    sys.exit(f"{netlist_file}: no module {cell_name}")
for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                               module.group(1), re.M):
    if high:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction.upper()
    else:
        ports[name] = direction.upper()
for name in sorted(set(ports) - signal_pins):
    fault(f"netlist port {name} has no signal pin in the LEF")
for name in sorted(signal_pins - set(ports)):
    fault(f"LEF pin {name} is no port of the netlist")
for name in sorted(signal_pins & set(ports)):
    if pins[name]["direction"] != ports[name]:
        fault(f"{name} is {pins[name]['direction']} in the LEF and {ports[name]} in the netlist")

# pin and label layers of the GDS, as the kit's layer map names them
layer_map = {}
for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", open(tech_file).read()):
    layer_map[name] = (int(layer), int(datatype))

layout = db.Layout()
layout.read(gds_file)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"{gds_file}: no cell {cell_name}")
scale = round(1.0 / layout.dbu / lef_units)


def box(rect):
    return tuple(round(value * lef_units) * scale for value in rect)


def microns(key):
    left, bottom, right, top = (value * layout.dbu for value in key)
    return f"({left:.3f} {bottom:.3f} {right:.3f} {top:.3f})"


def shapes(name, kind):
    if f"{name}.{kind}" not in layer_map:
        return []
    index = layout.find_layer(*layer_map[f"{name}.{kind}"])
    if index is None:
        return []
    return list(cell.shapes(index).each())


# outline
die_layer = layout.find_layer(*layer_map["DIEAREA"]) if "DIEAREA" in layer_map else None
if die_layer is None or cell.bbox_per_layer(die_layer).empty():
    fault(f"{gds_file} has no outline")
elif size:
    die = cell.bbox_per_layer(die_layer)
    width, height = (round(float(value) * lef_units) * scale for value in size.groups())
    if (die.left, die.bottom, die.width(), die.height()) != (0, 0, width, height):
        fault(f"LEF size {size.group(1)} x {size.group(2)} against the GDS outline {die.to_dtype(layout.dbu)}")

# Each signal pin's shapes must be the GDS pin shapes that its labels stand on. Supply pins
# have one label a net and layer, so their shapes are compared by layer, with every label
# on a shape of its own net.
layers = sorted({layer for pin in pins.values() for layer, _ in pin["rects"]})
matched = 0
for layer in layers:
    pin_shapes = Counter()
    for shape in shapes(layer, "PIN"):
        if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
            bbox = shape.bbox()
            pin_shapes[(bbox.left, bbox.bottom, bbox.right, bbox.top)] += 1
        else:
            fault(f"{layer}: a pin shape that is not a rectangle at {shape.bbox().to_dtype(layout.dbu)}")
    labels = defaultdict(list)
    for shape in shapes(layer, "LABEL"):
        if shape.is_text():
            labels[shape.text.string].append(shape.text.trans.disp)
    supply = Counter()
    for name, pin in pins.items():
        expected = Counter(box(rect) for rect_layer, rect in pin["rects"] if rect_layer == layer)
        if not expected:
            continue
        if name not in signal_pins:
            supply += expected
            for point in labels.pop(name, []):
                if not any(left <= point.x <= right and bottom <= point.y <= top for left, bottom, right, top in expected):
                    fault(f"{layer}: label {name} at {point.to_dtype(layout.dbu)} is on no {name} pin shape of the LEF")
            continue
        found = Counter()
        for point in labels.pop(name, []):
            for left, bottom, right, top in pin_shapes:
                if left <= point.x <= right and bottom <= point.y <= top:
                    found[(left, bottom, right, top)] += 1
        if found.keys() != expected.keys():
            in_gds = ", ".join(microns(key) for key in sorted(found)) or "none"
            in_lef = ", ".join(microns(key) for key in sorted(expected))
            fault(f"{layer}: pin {name} is {in_lef} in the LEF and {in_gds} under its labels in the GDS")
        else:
            matched += len(expected)
            pin_shapes -= expected
    for name in labels:
        fault(f"{layer}: GDS label {name} names no pin of the LEF on this layer")
    if pin_shapes != supply:
        missing = supply - pin_shapes
        extra = pin_shapes - supply
        if missing:
            fault(f"{layer}: {sum(missing.values())} supply pin shapes of the LEF are not in the GDS,"
                  f" such as {microns(next(iter(missing)))}")
        if extra:
            fault(f"{layer}: {sum(extra.values())} GDS pin shapes belong to no LEF pin,"
                  f" such as {microns(next(iter(extra)))}")
    else:
        matched += sum(supply.values())

for line in faults[:20]:
    print(f"FAIL {line}")
if faults:
    print(f"view pins: FAIL, {len(faults)} faults in {lef_file} against {gds_file} and {netlist_file}")
    sys.exit(1)
print(f"view pins: PASS, {len(signal_pins)} signal pins and {matched} pin shapes on {len(layers)} layers"
      f" as in the GDS, {len(ports)} netlist ports with the same names and directions")
