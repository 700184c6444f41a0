# ==========================================================================
# def_places.py  Outline, placed instances and pin shapes of a DEF
# ==========================================================================

import re

from layout_db import LayoutError

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NUMBER = re.compile(r"-?\d+")


def turn(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


class Instance:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, master):
        width, height = master.width, master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class PinShape:
    def __init__(self, layer, x0, y0, x1, y1):
        self.layer = layer
        self.box = (x0, y0, x1, y1)

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []


class Placement:
    """Everything of a DEF up to its nets, which are never read."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.instances = []
        self.pins = {}
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        with handle:
            self._read(handle)
        for section, present in (("UNITS", self.units), ("DIEAREA", self.die), ("ROW", self.rows),
                                 ("COMPONENTS", self.instances), ("PINS", self.pins)):
            if not present:
                raise LayoutError(f"{path} has no {section} section")

    def _read(self, handle):
        section = None
        entry = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    self.design = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in NUMBER.findall(line)]
                    self.die = tuple(self._um(value) for value in numbers[:4])
                elif words[0] == "ROW":
                    self._row(words)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    return
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                if section == "COMPONENTS":
                    self._instance(text)
                else:
                    self._pin(text)

    def _um(self, value):
        if self.units is None:
            raise LayoutError(f"{self.path} gives coordinates before UNITS")
        return value / self.units

    def _row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = int(words[3]), int(words[4])
        count = int(words[7])
        step = int(words[11]) if len(words) > 11 else 0
        self.rows.append((self._um(x), self._um(y), self._um(count * step)))

    def _instance(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-":
            return
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                status = word
                x, y = self._um(int(words[index + 1])), self._um(int(words[index + 2]))
                orient = words[index + 3]
        self.instances.append(Instance(words[1].replace("\\", ""), words[2], status, x, y, orient))

    def _pin(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            return
        name = words[1].replace("\\", "")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = Pin(name, direction, use)
        layers = []
        for index, word in enumerate(words):
            if word == "LAYER":
                layers.append((words[index + 1], [int(value) for value in words[index + 2:index + 6]]))
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                if not layers or orient not in ORIENTS:
                    raise LayoutError(f"{self.path}: pin {name} has no layer or orientation")
                for layer, (left, bottom, right, top) in layers:
                    corners = [turn(orient, left, bottom), turn(orient, right, top)]
                    xs = sorted(x + cx for cx, _ in corners)
                    ys = sorted(y + cy for _, cy in corners)
                    pin.shapes.append(PinShape(layer, self._um(xs[0]), self._um(ys[0]),
                                               self._um(xs[1]), self._um(ys[1])))
                layers = []
        self.pins[name] = pin

    def core(self):
        """Box of the rows, with the top row's height taken from the row pitch."""
        levels = sorted({row[1] for row in self.rows})
        row_height = min((b - a for a, b in zip(levels, levels[1:])), default=0.0)
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + row_height
        return (x0, y0, x1, y1)

    def edge(self, pin):
        """The die edge nearest a pin's first shape."""
        x0, y0, x1, y1 = pin.shapes[0].box
        left, bottom, right, top = self.die
        gaps = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
        return min(gaps, key=gaps.get)
