# Clock tree picture

import argparse
from collections import Counter

import klayout.db as db

from layout_view import Picture, read_def, read_lef

# Colours from the root to the leaves, spread over the levels found
RAMP = ["#1a202c", "#9b2c2c", "#dd6b20", "#d69e2e", "#38a169", "#319795", "#3182ce", "#805ad5"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("output")
arguments = parser.parse_args()

# Read the layout
design = read_def(arguments.def_file, read_lef(arguments.lef, {}))
if arguments.clock not in design.pins:
    raise SystemExit(f"Clock tree image: no pin {arguments.clock} in {arguments.def_file}")
root_net, port = design.pins[arguments.clock]
pin_net = {}
for net in design.nets.values():
    for connection in net.connections:
        pin_net[connection] = net.name
print(f"Clock tree image: {len(design.components)} components, {len(design.nets)} nets")

# Walk the tree from the port, where a net's level is the number of buffers
# and gates between it and the port. A clock gate passes the clock from CLK
# to GCLK, and every other cell with a CLK pin, and every macro, is a sink.
level = {root_net: 0}
edges = []
buffers = []
registers = []
macro_pins = []
front = [root_net]
while front:
    next_front = []
    for name in front:
        driver = port
        sinks = []
        for instance, pin in design.nets[name].connections:
            if instance == "PIN":
                continue
            cell = design.components[instance]
            point = cell.pin_point(pin)
            if cell.master.pins[pin][0] == "OUTPUT":
                driver = point
            elif cell.master.block:
                macro_pins.append(point)
                sinks.append(point)
            elif pin == "CLK" and "GCLK" not in cell.master.pins:
                registers.append(point)
                sinks.append(point)
            else:
                sinks.append(point)
                for output in cell.master.outputs():
                    child = pin_net.get((instance, output))
                    if child is not None and child not in level:
                        level[child] = level[name] + 1
                        next_front.append(child)
                        buffers.append((level[child], cell.box()))
        edges += [(level[name], driver, sink) for sink in sinks]
    front = next_front
depth = max(level.values()) + 1
per_level = Counter(value for value, _ in buffers)
print(f"Clock tree image: {depth} net levels, {len(buffers)} buffers and gates "
      f"({', '.join(str(per_level[value]) for value in range(1, depth))} by level), "
      f"{len(registers)} register sinks, {len(macro_pins)} SRAM clock pins")
if not registers or not macro_pins:
    raise SystemExit("Clock tree image: the tree reaches no registers or no SRAMs")


def level_colour(value):
    position = value * (len(RAMP) - 1) / max(depth - 1, 1)
    low = int(position)
    high = min(low + 1, len(RAMP) - 1)
    part = position - low
    mix = [round(int(RAMP[low][k:k + 2], 16) * (1 - part) + int(RAMP[high][k:k + 2], 16) * part)
           for k in (1, 3, 5)]
    return "#%02x%02x%02x" % tuple(mix)


picture = Picture()
um = 1000

# Draw the macros faintly
macros = picture.layer("#f7fafc", "#cbd5e0")
for cell in design.components.values():
    if cell.master.block:
        macros.insert(cell.box())
outline = picture.layer("#a0aec0", solid=False)
outline.insert(design.die)

# Draw each level's nets from driver to sink, the leaves first and thinnest
level_layers = {}
for value in reversed(range(depth)):
    level_layers[value] = picture.layer(level_colour(value))
for value, driver, sink in edges:
    width = round(um * (1.6 - 1.45 * value / max(depth - 1, 1)))
    level_layers[value].insert(db.Path([driver, sink], width))

# Draw the sinks over the nets, then the buffers and gates in the colour of
# the net they drive, and the port
register_dots = picture.layer("#4a5568")
for point in registers:
    register_dots.insert(db.Polygon.ellipse(db.Box(point, point).enlarged(250), 8))
sram_dots = picture.layer("#000000")
for point in macro_pins:
    sram_dots.insert(db.Polygon.ellipse(db.Box(point, point).enlarged(900), 16))
buffer_layers = {}
for value in range(1, depth):
    buffer_layers[value] = picture.layer(level_colour(value), "#000000")
for value, box in buffers:
    buffer_layers[value].insert(db.Box(box.center(), box.center()).enlarged(700))
port_layer = picture.layer("#000000")
port_layer.insert(db.Polygon([port, port + db.Vector(-2 * um, 3 * um), port + db.Vector(2 * um, 3 * um)]))

# Legend under the die
text = picture.layer("#1a202c")
row = design.die.bottom - 10 * um
glyphs = picture.glyphs("Tree level", 4.5 * um)
text.insert(glyphs.moved(design.die.left, row))
x = design.die.left + glyphs.bbox().width() + 5 * um
buffer_key = picture.layer("#ffffff", "#000000")
items = [(str(value), level_layers[value]) for value in range(depth)]
items += [("Buffer or gate", buffer_key), ("Register", register_dots), ("SRAM clock pin", sram_dots)]
for label, shapes in items:
    if label == "Buffer or gate":
        x += 10 * um
    if shapes in (register_dots, sram_dots):
        shapes.insert(db.Polygon.ellipse(db.Box(x, row, x + 4.5 * um, row + 4.5 * um), 16))
    else:
        shapes.insert(db.Box(x, row, x + 5 * um, row + 4.5 * um))
    glyphs = picture.glyphs(label, 4.5 * um)
    text.insert(glyphs.moved(x + 7 * um, row))
    x += glyphs.bbox().width() + (10 if label.isdigit() else 16) * um
glyphs = picture.glyphs(f"{arguments.clock} port", 4.5 * um)
text.insert(glyphs.moved(port.x + 4 * um, design.die.top + 2 * um))
frame = db.Box(design.die.left - 2 * um, row - 3 * um, design.die.right + 2 * um, design.die.top + 8 * um)

# doc/clock_tree.png is generated here for the specification, through make layout-image
width, height = picture.save(arguments.output, frame, arguments.width)
print(f"Clock tree image: wrote {arguments.output}, {width} x {height} px")
