# ==========================================================================
# layout_db.py  Minimal DEF and LEF reader for the project's checks
# ==========================================================================

import glob
import os
import re
import sys


class LayoutError(Exception):
    pass


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram7_256x32.lef", "fakeram7_64x28.lef"]
    return [os.path.join(lef_dir, "lef", name) for name in names]


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_tap(self):
        return "WELLTAP" in self.kind


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"LEF {path} is missing")
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.use = "SIGNAL"
        self.layer = None
        self.x = None
        self.y = None


class Layout:
    """Die, rows, components, pins and net connections of one DEF."""

    def __init__(self, def_path, lef_paths=None):
        if not os.path.isfile(def_path):
            raise LayoutError(f"DEF {def_path} is missing")
        self.masters = read_lefs(lef_paths or kit_lefs())
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self._read(def_path)
        for section, present in (("UNITS", self.units), ("DIEAREA", self.die), ("ROW", self.rows),
                                 ("COMPONENTS", self.components), ("PINS", self.pins), ("NETS", self.nets)):
            if not present:
                raise LayoutError(f"{def_path} has no {section} section")
        unknown = {c.master for c in self.components.values()} - self.masters.keys()
        if unknown:
            raise LayoutError(f"masters without LEF: {sorted(unknown)[:5]}")

    def _read(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if units:
            self.units = int(units.group(1))
        scale = 1.0 / (self.units or 1000)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if die:
            self.die = tuple(int(v) * scale for v in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x) * scale, int(y) * scale, int(count_x) * int(step_x) * scale))
        self._components(self._section(text, "COMPONENTS"), scale)
        self._pins(self._section(text, "PINS"), scale)
        self._nets(self._section(text, "NETS"))
        for layer in re.findall(r"\+ (?:ROUTED|FIXED|NEW) (\S+)", self._section(text, "SPECIALNETS") or ""):
            self.special_layers.add(layer)

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else None

    def _components(self, body, scale):
        if body is None:
            return
        for item in body.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", item, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name] = Component(name, master, status or "UNPLACED",
                                                  int(x) * scale if x else None, int(y) * scale if y else None, orient)

    def _pins(self, body, scale):
        if body is None:
            return
        for item in body.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?DIRECTION\s+(\S+)", item, re.S)
            if not found:
                continue
            pin = Pin(*found.groups())
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            pin.use = use.group(1) if use else "SIGNAL"
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if layer and place:
                pin.layer = layer.group(1)
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                pin.x = (int(place.group(1)) + (x0 + x1) / 2) * scale
                pin.y = (int(place.group(2)) + (y0 + y1) / 2) * scale
            self.pins[pin.name] = pin

    def _nets(self, body):
        if body is None:
            return
        for item in body.split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
            if not found:
                continue
            name, rest = found.groups()
            rest = rest.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    # ----------------------------------------------------------------------

    def master(self, component):
        return self.masters[component.master]

    def bbox(self, component):
        master = self.master(component)
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        """The core is the box of the rows, which the floorplan made from it."""
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] for row in self.rows)
        row_height = min(m.height for m in self.masters.values() if m.is_tap)
        y1 = max(row[1] for row in self.rows) + row_height
        return (x0, y0, x1, y1)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
