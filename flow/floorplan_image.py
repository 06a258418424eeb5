# Floorplan picture

import argparse
from collections import Counter, defaultdict

import klayout.db as db

from layout_view import Picture, read_def, read_lef

# Legend groups and their instances
GROUPS = [
    ("Transmit path", "#2b6cb0", ["u_tx_path"]),
    ("Receive path", "#c53030", ["u_rx_path"]),
    ("Centre units", "#2f855a", ["u_config", "u_link_reset", "u_reset_sync_core", "u_reset_sync_rx0",
                                 "u_reset_sync_rx1", "u_reset_sync_tx", "u_reset_sync_hk"]),
    ("Lane units", "#805ad5", ["u_capture0", "u_capture1", "u_lane_transmit"]),
    ("Register port", "#dd6b20", ["u_reg_port"]),
]
UNASSIGNED = ("Not assigned", "#a0aec0")
UNITS = [unit for _, _, units in GROUPS for unit in units]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("output")
arguments = parser.parse_args()

# Read the layout
design = read_def(arguments.def_file, read_lef(arguments.lef, {}))
logic = {name: cell for name, cell in design.components.items()
         if not cell.master.block and not cell.master.is_physical() and not name.startswith("spare_")}
spares = [cell for name, cell in design.components.items() if name.startswith("spare_")]
macros = [cell for cell in design.components.values() if cell.master.block]
print(f"Floorplan image: {len(logic)} logic cells, {len(spares)} spare cells, {len(macros)} macros, "
      f"{len(design.regions)} fences")


def unit_of_name(name):
    instance = name.split(".")[0]
    if "." not in name or not instance.startswith("u_"):
        return None
    if instance not in UNITS:
        raise SystemExit(f"Floorplan image: {name} is in {instance}, which no legend group holds")
    return instance


# Take the unit from the instance path, then from the fence group
unit = {}
for name in logic:
    found = unit_of_name(name)
    if found:
        unit[name] = found
named = len(unit)
for group, (_, members) in design.groups.items():
    fence_unit = unit_of_name(group.removeprefix("fence_") + ".")
    for name in members:
        if name in logic and name not in unit:
            unit[name] = fence_unit
print(f"Floorplan image: {named} cells by name, {len(unit) - named} more by fence")

# Assign the rest by connection, since synthesis drops the instance path of
# most logic and the clock and repair buffers never had one. In each round,
# every open cell takes the unit with the largest weight among its neighbours
# on shared nets, where each net counts 1 / (its cells - 1) per neighbour, so
# that a wide net weighs as much as a single connection. A unit once given is
# kept, ties go to the first unit in the legend, and the rounds stop when no
# open cell has an assigned neighbour.
cell_nets = defaultdict(list)
net_cells = []
for net in design.nets.values():
    members = sorted({inst for inst, _ in net.connections if inst in logic})
    if len(members) > 1:
        for name in members:
            cell_nets[name].append(len(net_cells))
        net_cells.append(members)
open_cells = [name for name in logic if name not in unit]
rank = {name: index for index, name in enumerate(UNITS)}
round_number = 0
while open_cells:
    round_number += 1
    found = {}
    for name in open_cells:
        score = Counter()
        for net in cell_nets[name]:
            members = net_cells[net]
            for other in members:
                if other in unit:
                    score[unit[other]] += 1.0 / (len(members) - 1)
        if score:
            found[name] = max(score, key=lambda candidate: (score[candidate], -rank[candidate]))
    if not found:
        break
    unit.update(found)
    open_cells = [name for name in open_cells if name not in found]
    print(f"Floorplan image: round {round_number}, {len(found)} cells by connection, {len(open_cells)} left")

# Count the cells of each unit and group
unit_count = Counter(unit.values())
for name in UNITS:
    print(f"Floorplan image: {name:18} {unit_count[name]:6d} cells")
print(f"Floorplan image: {'not assigned':18} {len(open_cells):6d} cells")

# Draw the cells of each group
picture = Picture()
group_of = {}
group_layers = []
for label, colour, units in GROUPS:
    shapes = picture.layer(colour)
    group_layers.append((label, colour, shapes))
    for name in units:
        group_of[name] = shapes
unassigned_shapes = picture.layer(UNASSIGNED[1])
for name, cell in logic.items():
    group_of.get(unit.get(name), unassigned_shapes).insert(cell.box())

# Draw the spare cells over the logic, each island as one block
spare_shapes = picture.layer("#1a202c")
for cell in spares:
    spare_shapes.insert(cell.box())

# Draw the macros, tinted by the path that owns them
macro_layers = {
    "u_tx_path": picture.layer("#bee3f8", "#1a202c", width=2),
    "u_rx_path": picture.layer("#fed7d7", "#1a202c", width=2),
}
for cell in macros:
    macro_layers[unit_of_name(cell.name)].insert(cell.box())

# Draw the die and the fences as outlines, and name each fence
um = 1000
outline = picture.layer("#718096", solid=False)
outline.insert(design.die)
fences = picture.layer("#000000", solid=False, width=3)
fence_labels = picture.layer("#ffffff", "#000000")
fence_names = picture.layer("#1a202c")
for region, boxes in design.regions.items():
    for box in boxes:
        fences.insert(box)

    # Name a narrow fence beside it and a wide one inside, on a white label
    name = region.split(".")[-1].removeprefix("fence_").removeprefix("u_").replace("_", " ")
    box = boxes[0]
    if box.width() < 10 * um:
        glyphs = picture.glyphs(name, 4 * um)
        glyphs.move(box.right + 2 * um, box.center().y - glyphs.bbox().height() // 2)
    else:
        glyphs = picture.glyphs(name, 4 * um, vertical=True)
        glyphs.move(box.center().x - glyphs.bbox().width() // 2, box.top - 2 * um - glyphs.bbox().height())
    fence_labels.insert(glyphs.bbox().enlarged(um // 2))
    fence_names.insert(glyphs)

# Legend under the die
text = picture.layer("#1a202c")
row = design.die.bottom - 10 * um
x = design.die.left
items = [(label, shapes) for label, _, shapes in group_layers]
if open_cells:
    items.append((UNASSIGNED[0], unassigned_shapes))
if spares:
    items.append(("Spare cells", spare_shapes))
items += [("Queue SRAM", macro_layers["u_tx_path"]), ("Reassembly SRAM", macro_layers["u_rx_path"]),
          ("Fence", fences)]
for label, shapes in items:
    shapes.insert(db.Box(x, row, x + 5 * um, row + 4.5 * um))
    glyphs = picture.glyphs(label, 4.5 * um)
    text.insert(glyphs.moved(x + 7 * um, row))
    x += glyphs.bbox().width() + 18 * um
frame = db.Box(design.die.left - 2 * um, row - 3 * um, design.die.right + 2 * um, design.die.top + 2 * um)

# doc/layout.png is generated here for the README, through make layout-image
width, height = picture.save(arguments.output, frame, arguments.width)
print(f"Floorplan image: wrote {arguments.output}, {width} x {height} px")
