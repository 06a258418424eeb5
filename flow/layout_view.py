# Layout reading and drawing

import re

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0
        self.height = 0
        self.block = False
        self.pins = {}

    def outputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "OUTPUT"]

    def is_physical(self):
        return all(use in ("POWER", "GROUND") for _, use, _ in self.pins.values())


class Component:
    def __init__(self, name, master, trans):
        self.name = name
        self.master = master
        self.trans = trans

    def box(self):
        return self.trans * db.Box(0, 0, self.master.width, self.master.height)

    def pin_point(self, pin):
        shape = self.master.pins.get(pin, (None, None, None))[2]
        if shape is None:
            return self.box().center()
        return self.trans * shape.center()


class Net:
    def __init__(self, name, connections, clock):
        self.name = name
        self.connections = connections
        self.clock = clock


class Design:
    def __init__(self):
        self.die = db.Box()
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}


def to_dbu(text):
    return int(round(float(text) / DBU))


def read_lef(paths, masters):
    for path in paths:
        master = None
        pin = None
        in_port = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "SIZE" and pin is None:
                    master.width = to_dbu(words[1])
                    master.height = to_dbu(words[3])
                elif key == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL", None]
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and key == "USE":
                    master.pins[pin][1] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif in_port and key == "RECT" and master.pins[pin][2] is None:
                    master.pins[pin][2] = db.Box(*(to_dbu(value) for value in words[1:5]))
                elif key == "END" and len(words) == 1:
                    in_port = False
                elif key == "END" and words[1] == pin:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif key == "END" and words[1] == master.name:
                    master = None
    return masters


def placement(master, x, y, orientation):
    rotation = ORIENTATIONS[orientation]
    box = rotation * db.Box(0, 0, master.width, master.height)
    return db.Trans(x - box.left, y - box.bottom) * rotation


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


def section(text, name):
    start = re.search(r"^%s\b.*$" % name, text, re.M)
    if start is None:
        return ""
    end = text.index("END " + name, start.end())
    return text[start.end():end]


def read_def(path, masters):
    design = Design()
    with open(path) as stream:
        text = stream.read()

    # Die and components
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    points = [tuple(map(int, point)) for point in POINT.findall(die.group(1))]
    design.die = db.Box(*points[0], *points[1])
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed is None or words[1] not in masters:
            continue
        master = masters[words[1]]
        trans = placement(master, int(placed.group(1)), int(placed.group(2)), placed.group(3))
        design.components[words[0]] = Component(words[0], master, trans)

    # Block pins at their placed location
    for statement in statements(section(text, "PINS")):
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if placed is not None:
            design.pins[statement.split()[0]] = (net.group(1) if net else None,
                                                 db.Point(int(placed.group(1)), int(placed.group(2))))

    # Connections of each net, without its routing
    for statement in statements(section(text, "NETS")):
        head, _, tail = statement.partition("+")
        name = head.split()[0]
        clock = re.search(r"\+\s*USE\s+CLOCK", statement) is not None
        design.nets[name] = Net(name, CONNECTION.findall(head), clock)

    # Fences and their cells
    for statement in statements(section(text, "REGIONS")):
        points = [db.Point(int(x), int(y)) for x, y in POINT.findall(statement)]
        design.regions[statement.split()[0]] = [db.Box(points[k], points[k + 1])
                                                for k in range(0, len(points) - 1, 2)]
    for statement in statements(section(text, "GROUPS")):
        head, _, tail = statement.partition("+")
        words = head.split()
        region = re.search(r"REGION\s+(\S+)", tail)
        design.groups[words[0]] = (region.group(1) if region else None, words[1:])
    return design


def rgb(colour):
    return int(colour.lstrip("#"), 16)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, solid=True, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, solid, width))
        return self.top.shapes(index)

    def glyphs(self, string, height, vertical=False):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, DBU, height * DBU / (generator.height() * generator.dbu()))
        if vertical:
            glyphs.transform(db.Trans.R90)
        return glyphs.moved(-glyphs.bbox().left, -glyphs.bbox().bottom)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, solid, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.fill_color = rgb(fill)
            properties.frame_color = rgb(frame)
            properties.dither_pattern = 0 if solid else 1
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, box.to_dtype(DBU), False)
        return width, height
