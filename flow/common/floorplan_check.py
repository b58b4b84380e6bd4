#!/usr/bin/env python3
"""Floorplan and scan targets of a placed pme_tile or pme_top."""

import argparse
import ast
import operator
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Targets
TARGETS = {
    "pme_tile": {
        "pin_side": "S",
        "pin_layers": {"M3", "M5"},
        "scan_ports": 5,
        "tile_chains": 0,
        "signal_top": "M5",
        "supply": {"M5"},
    },
    "pme_top": {
        "pin_side": "W",
        "pin_layers": {"M4", "M6"},
        "scan_ports": 16,
        "tile_chains": 4,
        "core_chains": 15,
        "signal_top": "M7",
        "supply": {"M8", "M9"},
        "macros": {"pme_tile": 12, "fakeram_256x64": 26, "fakeram7_256x256": 4},
    },
}
UTILIZATION_LIMITS = (0.45, 0.60)
ASPECT_LIMITS = (0.9, 1.1)
CHANNEL_LIMIT = 10.0
CLOCK_PIN_TOLERANCE = 1.0

# Cell pins
ASYNC_CLEAR_PINS = ("RESETN", "SETN")
DRIVER_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Scan chains
# A synchronizer's first stage stays plain and off the chains. A flop with an
# asynchronous clear joins through an AO22 scan mux on B1. The top's head
# stages are plain flops of the RTL's scan path and join on D.
OFF_CHAIN = re.compile(r"sync\.stage1\$")
HEAD_STAGE = re.compile(r"^scan_head\\?\[")
CHAIN_BALANCE = 0.01

# Edges and orientations
SIDE_NAMES = {"S": "south", "N": "north", "W": "west", "E": "east"}
SIDE_VECTORS = {"S": (0, -1), "N": (0, 1), "W": (-1, 0), "E": (1, 0)}
REGION_SIDES = {"bottom": "S", "top": "N", "left": "W", "right": "E"}
TCL_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
DEF_ORIENTATIONS = {value: key for key, value in TCL_ORIENTATIONS.items()}
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def level_of(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Unreadable(f"{layer} is not a metal layer")
    return int(match.group(1))


def layer_list(layers):
    return " ".join(sorted(layers, key=level_of)) or "none"


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def turn_side(side, orientation):
    vector = TURNS[orientation](*SIDE_VECTORS[side])
    return next(key for key, value in SIDE_VECTORS.items() if value == vector)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def pin_side(self):
        """The one edge that every signal pin touches, or None."""
        width, height = self.size
        shared = None
        for pin in self.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            touched = set()
            for _, x1, y1, x2, y2 in pin["rects"]:
                if min(x1, x2) <= 1e-6:
                    touched.add("W")
                if max(x1, x2) >= width - 1e-6:
                    touched.add("E")
                if min(y1, y2) <= 1e-6:
                    touched.add("S")
                if max(y1, y2) >= height - 1e-6:
                    touched.add("N")
            shared = touched if shared is None else shared & touched
        return next(iter(shared)) if shared and len(shared) == 1 else None


def read_lef(path, macros, sites):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macro = pin = pin_name = site = layer = None
    in_obstruction = in_properties = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        try:
            if in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif key == "MACRO":
                    macro = Macro(words[1])
                elif key == "SITE":
                    site = words[1]
                elif site and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words == ["END", site]:
                    site = None
            elif words == ["END", macro.name]:
                if macro.kind is None or macro.size is None:
                    raise Unreadable(f"{path}:{number}: {macro.name} has no CLASS or SIZE")
                macros[macro.name] = macro
                macro = pin = None
            elif key == "CLASS":
                macro.kind = words[1]
            elif key == "SIZE" and pin is None:
                macro.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin_name = words[1]
                pin = {"use": "SIGNAL", "rects": []}
                macro.pins[pin_name] = pin
                in_obstruction = False
            elif key == "OBS":
                pin = None
                in_obstruction = True
            elif words == ["END"]:
                in_obstruction = False
            elif pin is not None and words == ["END", pin_name]:
                pin = None
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin is not None and not in_obstruction:
                numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                pin["rects"].append((layer, *map(float, numbers)))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if macro is not None:
        raise Unreadable(f"{path}: {macro.name} has no END")


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_nets = {}
        self.signal_layers = set()
        self.supply_segments = []


def statements(path):
    # END lines are the only statements without a semicolon.
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    current = []
    pending_end = False
    with handle:
        for line in handle:
            for token in line.split():
                if token.startswith("#"):
                    break
                if pending_end:
                    yield ["END", token]
                    pending_end = False
                elif not current and token == "END":
                    pending_end = True
                elif token == ";":
                    yield current
                    current = []
                else:
                    current.append(token)
    if current or pending_end:
        raise Unreadable(f"{path}: ends inside a statement")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError
    return int(tokens[index + 1]), int(tokens[index + 2])


def wiring(tokens):
    """Segments of a routed net as (layer, shape, number of points)."""
    segments = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW") or index + 1 == len(tokens):
            index += 1
            continue
        layer = tokens[index + 1]
        shape = None
        points = 0
        index += 2
        while index < len(tokens) and tokens[index] != "NEW":
            if tokens[index] == "+":
                if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
                continue
            points += tokens[index] == "("
            index += 1
        segments.append((layer, shape, points))
    return segments


def read_component(design, tokens):
    component = {"master": tokens[1], "location": None, "orientation": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            component["location"] = point(tokens, index + 1)
            component["orientation"] = tokens[index + 5]
            break
    design.components[tokens[0]] = component


def read_pin(design, tokens):
    pin = {"use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "PORT" or (token in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
            port = {"rects": [], "location": None, "orientation": None}
            pin["ports"].append(port)
        if token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 1
            port["rects"].append((layer, point(tokens, index), point(tokens, index + 4)))
            index += 8
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            port["location"] = point(tokens, index + 1)
            port["orientation"] = tokens[index + 5]
            index += 6
            continue
        elif token in ("POLYGON", "VIA"):
            raise ValueError
        index += 1
    design.pins[tokens[0]] = pin


def read_net(design, tokens, special):
    connections = []
    index = 1
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    segments = wiring(tokens[index:])
    if special:
        design.supply_segments.extend(segments)
        return
    design.nets[tokens[0]] = connections
    for connection in connections:
        design.pin_nets[connection] = tokens[0]
    design.signal_layers.update(layer for layer, _, _ in segments)


READERS = {
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "NETS": lambda design, tokens: read_net(design, tokens, False),
    "SPECIALNETS": lambda design, tokens: read_net(design, tokens, True),
}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "STYLES", "SCANCHAINS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}


def read_def(path):
    design = Design()
    section = None
    items = {}
    finished = False
    for tokens in statements(path):
        try:
            key = tokens[0]
            if finished:
                raise ValueError
            if section == "PROPERTYDEFINITIONS":
                if tokens == ["END", section]:
                    section = None
            elif section:
                if tokens == ["END", section]:
                    declared, found = items[section]
                    if declared != found:
                        raise Unreadable(f"{path}: {section} declares {declared} items and holds {found}")
                    section = None
                elif key == "-":
                    items[section][1] += 1
                    if section in READERS:
                        READERS[section](design, tokens[1:])
                else:
                    raise ValueError
            elif key == "PROPERTYDEFINITIONS":
                section = key
            elif key in READERS or key in SKIPPED_SECTIONS:
                section = key
                items[section] = [int(tokens[1]), 0]
            elif key == "DESIGN":
                design.name = tokens[1]
            elif key == "UNITS":
                design.units = int(tokens[3])
            elif key == "DIEAREA":
                if len(tokens) != 9:
                    raise ValueError
                design.die = (*point(tokens, 1), *point(tokens, 5))
            elif key == "ROW":
                design.rows.append({"site": tokens[2], "origin": (int(tokens[3]), int(tokens[4])),
                                    "count": (int(tokens[7]), int(tokens[9])),
                                    "step": (int(tokens[11]), int(tokens[12]))})
            elif tokens == ["END", "DESIGN"]:
                finished = True
            elif key not in SKIPPED_STATEMENTS:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot read '{' '.join(tokens[:12])}'")

    if not finished:
        raise Unreadable(f"{path}: no END DESIGN")
    for name, value in (("DESIGN", design.name), ("UNITS", design.units), ("DIEAREA", design.die)):
        if value is None:
            raise Unreadable(f"{path}: no {name}")
    for name in READERS:
        if name not in items:
            raise Unreadable(f"{path}: no {name} section")
    unplaced = [name for name, component in design.components.items() if component["location"] is None]
    if unplaced:
        raise Unreadable(f"{path}: {counted(len(unplaced), 'component')} not placed, such as {unplaced[0]}")
    return design


# Flow settings

class Flow:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.texts = {}
        for name in ("setup.tcl", "floorplan.tcl", "pdn.tcl"):
            try:
                text = (self.folder / name).read_text()
            except OSError as error:
                raise Unreadable(f"{self.folder / name}: {error.strerror}")
            self.texts[name] = text.replace("\\\n", " ")
        self.settings = dict(re.findall(r"^\s*set\s+(\w+)\s+([\w.:+-]+)\s*$", self.texts["setup.tcl"], re.M))

    def setting(self, name):
        if name not in self.settings:
            raise Unreadable(f"no 'set {name}' in {self.folder / 'setup.tcl'}")
        return self.settings[name]

    def number(self, name):
        try:
            return float(self.setting(name))
        except ValueError:
            raise Unreadable(f"{name} in {self.folder / 'setup.tcl'} is not a number")

    def find(self, file, pattern):
        match = re.search(pattern, self.texts[file], re.M)
        if not match:
            raise Unreadable(f"nothing matches '{pattern}' in {self.folder / file}")
        return match

    def value(self, word):
        """A number, a setting or a plain expr of settings, such as [expr {$pin_channel / 2}]."""
        expression = re.fullmatch(r"\[expr\s*\{(.*)\}\]", word)
        text = expression.group(1) if expression else word
        text = re.sub(r"\$(\w+)", lambda match: self.setting(match.group(1)), text)
        operators = {ast.Add: operator.add, ast.Sub: operator.sub,
                     ast.Mult: operator.mul, ast.Div: operator.truediv}

        def evaluate(node):
            if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
                return node.value
            if isinstance(node, ast.BinOp) and type(node.op) in operators:
                return operators[type(node.op)](evaluate(node.left), evaluate(node.right))
            raise Unreadable(f"cannot evaluate '{word}' from {self.folder}")

        try:
            return float(evaluate(ast.parse(text.strip(), mode="eval").body))
        except SyntaxError:
            raise Unreadable(f"cannot evaluate '{word}' from {self.folder}")

    def signal_layers(self):
        word = self.find("floorplan.tcl", r"set_routing_layers\b.*-signal\s+(\S+)").group(1)
        if word.startswith("$"):
            word = self.setting(word[1:])
        match = re.fullmatch(r"(M\d+)-(M\d+)", word)
        if not match:
            raise Unreadable(f"cannot read the signal layers '{word}' in {self.folder}")
        return match.group(1), match.group(2)

    def supply_grid(self):
        pins = self.find("pdn.tcl", r"define_pdn_grid\s+-name\s+core\b.*-pins\s+(\{[^}]*\}|\S+)").group(1)
        straps = re.findall(r"add_pdn_stripe\s+-grid\s+core\b.*-layer\s+(M\d+)", self.texts["pdn.tcl"])
        if not straps:
            raise Unreadable(f"no straps on the core grid in {self.folder / 'pdn.tcl'}")
        return set(pins.strip("{}").split()), set(straps)

    def pin_plan(self):
        sides = set()
        for region in re.findall(r"set_io_pin_constraint\b.*-region\s+(\S+)", self.texts["floorplan.tcl"]):
            if region.startswith("$"):
                region = self.find("floorplan.tcl", rf"^\s*set\s+{region[1:]}\s+(\w+):").group(1)
            sides.add(REGION_SIDES.get(region.split(":")[0]))
        if len(sides) != 1 or None in sides:
            raise Unreadable(f"no single pin region in {self.folder / 'floorplan.tcl'}")
        side = sides.pop()
        option = "ver_layers" if side in ("S", "N") else "hor_layers"
        layers = self.find("floorplan.tcl", rf"place_pins\b.*-{option}\s+(\{{[^}}]*\}}|\S+)").group(1)
        return side, set(layers.strip("{}").split())

    def macro_orientations(self):
        # Each paragraph that places macros selects one master by ref_name, and
        # its orientations are literals or a variable set in the same paragraph.
        orientations = {}
        for paragraph in re.split(r"\n\s*\n", self.texts["floorplan.tcl"]):
            if "place_macro" not in paragraph:
                continue
            masters = set(re.findall(r"ref_name\s*==\s*(\w+)", paragraph))
            if len(masters) != 1:
                raise Unreadable(f"cannot tell which master a place_macro paragraph of {self.folder} places")
            values = set()
            for word in re.findall(r"place_macro\b.*-orientation\s+(\S+)", paragraph):
                if word.startswith("$"):
                    values.update(re.findall(rf"\bset\s+{word[1:]}\s+(\w+)", paragraph))
                    for listed in re.findall(rf"\bforeach\b.*\s{word[1:]}\s+\{{([^}}]*)\}}", paragraph):
                        values.update(listed.split())
                else:
                    values.add(word)
            if not values or not values <= set(TCL_ORIENTATIONS):
                raise Unreadable(f"cannot read the orientations of {masters.pop()} in {self.folder}")
            orientations.setdefault(masters.pop(), set()).update(values)
        return orientations

    def halo(self):
        match = self.find("floorplan.tcl", r"tapcell\b.*-halo_width_x\s+(\[[^\]]*\]|\S+)"
                                           r"\s+-halo_width_y\s+(\[[^\]]*\]|\S+)")
        return self.value(match.group(1)), self.value(match.group(2))


# Checks

class Check:
    def __init__(self, level, design, macros, sites, flow):
        self.design = design
        self.macros = macros
        self.sites = sites
        self.flow = flow
        self.target = TARGETS[level]
        self.units = design.units

    def um(self, value):
        return value / self.units

    def dbu(self, value):
        return round(value * self.units)

    def master(self, name):
        return self.macros[self.design.components[name]["master"]]

    def orientation(self, name):
        return self.design.components[name]["orientation"]

    def box(self, name):
        width, height = (self.dbu(size) for size in self.master(name).size)
        if self.orientation(name) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = self.design.components[name]["location"]
        return x, y, x + width, y + height

    def blocks(self, master=None):
        return sorted(name for name, component in self.design.components.items()
                      if self.macros[component["master"]].kind == "BLOCK"
                      and master in (None, component["master"]))

    def srams(self):
        return [name for name in self.blocks() if self.master(name).name != "pme_tile"]

    def pin_box(self, name):
        xs, ys = [], []
        for port in self.design.pins[name]["ports"]:
            if port["location"] is None:
                raise Unreadable(f"pin {name} is not placed")
            turn = TURNS[port["orientation"]]
            for _, low, high in port["rects"]:
                for corner in (low, high):
                    x, y = turn(*corner)
                    xs.append(x + port["location"][0])
                    ys.append(y + port["location"][1])
        if not xs:
            raise Unreadable(f"pin {name} has no shape")
        return min(xs), min(ys), max(xs), max(ys)

    def pin_layers(self, name):
        return {rect[0] for port in self.design.pins[name]["ports"] for rect in port["rects"]}

    def signal_pins(self):
        return sorted(name for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND"))

    # Tile size

    def utilization(self):
        if not self.design.rows:
            raise Unreadable("the DEF has no rows")
        xs, ys = [], []
        for row in self.design.rows:
            if row["site"] not in self.sites:
                raise Unreadable(f"no LEF for site {row['site']}")
            width, height = (self.dbu(size) for size in self.sites[row["site"]])
            xs += [row["origin"][0], row["origin"][0] + (row["count"][0] - 1) * row["step"][0] + width]
            ys += [row["origin"][1], row["origin"][1] + (row["count"][1] - 1) * row["step"][1] + height]
        core = self.um(max(xs) - min(xs)) * self.um(max(ys) - min(ys))
        cells = sum(self.master(name).size[0] * self.master(name).size[1] for name in self.design.components)
        target = self.flow.number("utilization")
        low, high = UTILIZATION_LIMITS
        figure = cells / core
        return (low <= figure <= high and low <= target <= high,
                f"{100 * figure:.1f}% ({cells:.0f} um2 of cells in {core:.0f} um2 of core), "
                f"floorplan target {100 * target:.0f}%, limits {100 * low:.0f}% to {100 * high:.0f}%")

    def aspect(self):
        x1, y1, x2, y2 = self.design.die
        figure = (x2 - x1) / (y2 - y1)
        low, high = ASPECT_LIMITS
        return (low <= figure <= high,
                f"{figure:.3f} for a die of {self.um(x2 - x1):.3f} x {self.um(y2 - y1):.3f} um, "
                f"limits {low} to {high}")

    # Keep-outs

    def channels(self):
        rows = {}
        for name in self.blocks("pme_tile"):
            box = self.box(name)
            rows.setdefault(box[1], []).append(box)
        gaps = []
        for boxes in rows.values():
            boxes.sort()
            gaps += [self.um(right[0] - left[2]) for left, right in zip(boxes, boxes[1:])]
        if not gaps:
            return False, "no two tiles share a row"
        planned = self.flow.number("channel")
        return (planned <= min(gaps) and max(gaps) <= CHANNEL_LIMIT and planned <= CHANNEL_LIMIT,
                f"{min(gaps):.3f} to {max(gaps):.3f} um between neighbouring tiles in "
                f"{counted(len(rows), 'row')}, flow {planned} um, limit {CHANNEL_LIMIT} um")

    def macros_placed(self):
        names = self.blocks()
        counts = {}
        for name in names:
            counts[self.master(name).name] = counts.get(self.master(name).name, 0) + 1
        faults = []
        if counts != self.target["macros"]:
            faults.append(f"{self.target['macros']} expected")
        x1, y1, x2, y2 = self.design.die
        for index, name in enumerate(names):
            box = self.box(name)
            if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2:
                faults.append(f"{name} leaves the die")
            faults += [f"{name} overlaps {other}" for other in names[index + 1:] if overlap(box, self.box(other))]
        summary = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
        if faults:
            return False, f"{summary}, {counted(len(faults), 'fault')}, first {faults[0]}"
        return True, f"{summary}, all inside the die and none overlapping"

    def halo(self):
        halo_x, halo_y = self.flow.halo()
        width, height = self.dbu(halo_x), self.dbu(halo_y)
        srams = self.srams()
        zones = [(x1 - width, y1 - height, x2 + width, y2 + height)
                 for x1, y1, x2, y2 in (self.box(name) for name in srams)]
        intruders = [name for name in self.design.components
                     if self.master(name).kind != "BLOCK" and any(overlap(self.box(name), zone) for zone in zones)]
        figure = f"halo of {halo_x:.1f} um (x) and {halo_y:.1f} um (y) around {counted(len(srams), 'SRAM')}"
        if intruders:
            return False, f"{counted(len(intruders), 'standard cell')} inside the {figure}, such as {intruders[0]}"
        return True, f"no standard cell inside the {figure}"

    def pin_channels(self):
        planned = self.flow.number("pin_channel")
        boxes = {name: self.box(name) for name in self.blocks()}
        die = self.design.die
        clear = []
        for name in self.srams():
            side = self.master(name).pin_side()
            if side is None:
                return False, f"{self.master(name).name} has signal pins on more than one edge"
            side = turn_side(side, self.orientation(name))
            x1, y1, x2, y2 = boxes[name]
            axis = 0 if side in ("W", "E") else 1
            forward = side in ("E", "N")
            edge = boxes[name][axis + 2] if forward else boxes[name][axis]
            room = die[axis + 2] - edge if forward else edge - die[axis]
            for other, box in boxes.items():
                beside = box[1] < y2 and y1 < box[3] if axis == 0 else box[0] < x2 and x1 < box[2]
                if other == name or not beside:
                    continue
                distance = box[axis] - edge if forward else edge - box[axis + 2]
                if distance >= 0:
                    room = min(room, distance)
            clear.append((self.um(room), name))
        if not clear:
            return False, "no SRAM found"
        least, name = min(clear)
        return (least >= planned,
                f"at least {least:.3f} um clear in front of every SRAM pin edge (least at {name}), "
                f"flow {planned} um")

    # Pins

    def pins(self):
        side, layers = self.flow.pin_plan()
        wanted_side, wanted_layers = self.target["pin_side"], self.target["pin_layers"]
        x1, y1, x2, y2 = self.design.die
        faults = []
        if side != wanted_side or layers != wanted_layers:
            faults.append(f"the flow puts pins on the {SIDE_NAMES[side]} edge on {layer_list(layers)}")
        by_layer = {}
        names = self.signal_pins()
        for name in names:
            box = self.pin_box(name)
            touches = {"W": box[0] <= x1, "S": box[1] <= y1, "E": box[2] >= x2, "N": box[3] >= y2}
            on_layers = self.pin_layers(name)
            for layer in on_layers:
                by_layer[layer] = by_layer.get(layer, 0) + 1
            if not touches[wanted_side]:
                edges = [SIDE_NAMES[key] for key, value in touches.items() if value] or ["no"]
                faults.append(f"{name} on the {' and '.join(edges)} edge")
            if not on_layers <= wanted_layers:
                faults.append(f"{name} on {layer_list(on_layers)}")
        layout = ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items()))
        figure = (f"{len(names)} signal pins ({layout}), target {SIDE_NAMES[wanted_side]} edge on "
                  f"{layer_list(wanted_layers)}")
        if faults:
            return False, f"{counted(len(faults), 'fault')}, first {faults[0]}, of {figure}"
        return True, figure

    def clock_pin(self):
        if "core_clk" not in self.design.pins:
            return False, "no core_clk pin"
        box = self.pin_box("core_clk")
        x1, _, x2, _ = self.design.die
        offset = self.um(abs((box[0] + box[2]) - (x1 + x2)) / 2)
        return (offset <= CLOCK_PIN_TOLERANCE,
                f"core_clk at x = {self.um((box[0] + box[2]) / 2):.3f} um, {offset:.3f} um from the middle "
                f"of the edge, limit {CLOCK_PIN_TOLERANCE} um")

    # Orientation

    def tiles(self):
        names = {}
        for name in self.blocks("pme_tile"):
            match = re.search(r"(?:^|[./])u_tile_(\d+)$", name)
            if match:
                names[int(match.group(1))] = name
        if sorted(names) != list(range(12)):
            return False, f"tiles {sorted(names)} found, u_tile_0 to u_tile_11 expected"
        tile_side = self.macros["pme_tile"].pin_side()
        planned = self.flow.macro_orientations().get("pme_tile", set())
        faults = []
        if planned != {"R0", "MX"}:
            faults.append(f"the flow places tiles {' '.join(sorted(planned)) or 'nowhere'}")
        rows = {"north": (range(0, 6), "R0", "S"), "south": (range(6, 12), "MX", "N")}
        heights = {}
        for row, (indices, wanted, facing) in rows.items():
            boxes = [self.box(names[index]) for index in indices]
            heights[row] = {box[1] for box in boxes}
            if len(heights[row]) != 1:
                faults.append(f"the {row} row is not level")
            if any(left[0] >= right[0] for left, right in zip(boxes, boxes[1:])):
                faults.append(f"the {row} row is not west to east in index order")
            for index in indices:
                placed = DEF_ORIENTATIONS.get(self.orientation(names[index]))
                if placed != wanted:
                    faults.append(f"u_tile_{index} is {placed}, {wanted} expected")
                elif tile_side is None or turn_side(tile_side, TCL_ORIENTATIONS[placed]) != facing:
                    faults.append(f"the pin edge of u_tile_{index} does not face the spine")
        if min(heights["north"]) <= max(heights["south"]):
            faults.append("the north row is not above the south row")
        if faults:
            return False, f"{counted(len(faults), 'fault')}, first {faults[0]}"
        return True, ("u_tile_0 to u_tile_5 R0 in the north row, u_tile_6 to u_tile_11 MX in the south row, "
                      "west to east, pin edges toward the spine")

    def sram_orientations(self):
        planned = self.flow.macro_orientations()
        counts = {}
        faults = []
        for name in self.srams():
            master = self.master(name).name
            placed = DEF_ORIENTATIONS.get(self.orientation(name))
            counts.setdefault(master, {}).setdefault(placed, 0)
            counts[master][placed] += 1
            if placed not in planned.get(master, set()):
                faults.append(f"{name} is {placed}, the flow sets {' '.join(sorted(planned.get(master, [])))}")
        summary = ", ".join(
            f"{master} " + " ".join(f"{count} {orientation}" for orientation, count in sorted(placed.items()))
            + f" (flow {' '.join(sorted(planned.get(master, []))) or 'none'})"
            for master, placed in sorted(counts.items()))
        if faults:
            return False, f"{counted(len(faults), 'fault')}, first {faults[0]}, of {summary}"
        return True, summary

    # Scan

    def driver(self, net):
        connections = self.design.nets.get(net, [])
        for instance, pin in connections:
            if instance != "PIN" and pin in DRIVER_PINS:
                return instance, pin
        for instance, pin in connections:
            if instance == "PIN":
                return instance, pin
        return None

    def tied(self, net):
        found = self.driver(net)
        return found is not None and found[0] != "PIN" and self.master(found[0]).name.startswith("TIE")

    def driven(self, net):
        return self.driver(net) is not None and not self.tied(net)

    def clock_root(self, instance, cache):
        """The port whose clock reaches a flop through buffers, inverters and clock gates."""
        net = self.design.pin_nets.get((instance, "CLK"))
        path = []
        root = None
        while net is not None:
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            found = self.driver(net)
            net = None
            if found is None:
                break
            cell, pin = found
            if cell == "PIN":
                root = pin
            elif pin == "GCLK":
                net = self.design.pin_nets.get((cell, "CLK"))
            elif pin == "Y" and set(self.master(cell).pins) - {"VDD", "VSS"} == {"A", "Y"}:
                net = self.design.pin_nets.get((cell, "A"))
            if net in path:
                net = None
        for step in path:
            cache[step] = root
        return root

    def flop_classes(self):
        # A flop without a scan twin is plain for a reason only when its clear
        # is driven by logic and not tied off, when it is a synchronizer's
        # first stage, or when it is a head stage, which counts with the
        # cleared flops as a chain flop without SI.
        scan, cleared, plain, first = [], [], [], []
        for name in self.design.components:
            pins = self.master(name).pins
            if "CLK" not in pins or not {"Q", "QN"} & set(pins):
                continue
            if "SE" in pins and "SI" in pins:
                scan.append(name)
            elif HEAD_STAGE.search(name):
                cleared.append(name)
            elif OFF_CHAIN.search(name):
                first.append(name)
            elif any(pin in pins and self.driven(self.design.pin_nets.get((name, pin)))
                     for pin in ASYNC_CLEAR_PINS):
                cleared.append(name)
            else:
                plain.append(name)
        return scan, cleared, sorted(plain), first

    def flops(self):
        scan, cleared, plain, first = self.flop_classes()
        heads = sum(1 for name in cleared if HEAD_STAGE.search(name))
        figure = (f"{len(scan)} scan flops, {len(cleared) - heads} with an asynchronous clear, "
                  f"{heads} head stages, "
                  f"{len(first)} synchronizer first stages, {len(plain)} plain")
        if plain:
            return False, f"{figure}, such as {plain[0]} ({self.master(plain[0]).name})"
        return True, figure

    def clock_domains(self):
        scan, cleared, _, _ = self.flop_classes()
        cache = {}
        counts = {}
        for name in scan + cleared:
            root = self.clock_root(name, cache)
            counts[root] = counts.get(root, 0) + 1
        figure = ", ".join(f"{count} chain flops on {root or 'an untraced clock'}"
                           for root, count in sorted(counts.items(), key=lambda item: item[0] or "~"))
        return None not in counts, figure

    # Chains

    def passes_through(self, name):
        return set(self.master(name).pins) - {"VDD", "VSS"} == {"A", "Y"}

    def scan_loads(self, net, seen):
        """Scan inputs that a net reaches through buffers and inverters."""
        loads = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    loads.append((instance, pin))
                continue
            if pin in DRIVER_PINS:
                continue
            master = self.master(instance)
            if master.kind == "BLOCK":
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    loads.append((instance, pin))
            elif pin == "SI" and "SE" in master.pins:
                loads.append((instance, pin))
            elif pin == "D" and HEAD_STAGE.search(instance):
                loads.append((instance, pin))
            elif pin == "B1" and master.name.startswith("AO22") and self.mux_flop(instance):
                loads.append((instance, pin))
            elif pin == "A" and self.passes_through(instance):
                onward = self.design.pin_nets.get((instance, "Y"))
                if onward is not None and onward not in seen:
                    seen.add(onward)
                    loads.extend(self.scan_loads(onward, seen))
        return loads

    def mux_flop(self, mux):
        """The flop with a clear whose D a scan mux drives, or None."""
        output = self.design.pin_nets.get((mux, "Y"))
        for instance, pin in self.design.nets.get(output, []):
            if instance != "PIN" and pin == "D" and any(
                    clear in self.master(instance).pins for clear in ASYNC_CLEAR_PINS):
                return instance
        return None

    def trace(self, index):
        """Walks one chain from scan_in[index]: its flops, its tile chains and a fault, if any."""
        flops, tiles = [], []
        net = self.design.pin_nets.get(("PIN", f"scan_in[{index}]"))
        seen = {net}
        while True:
            if net is None:
                return flops, tiles, "an open scan input"
            loads = self.scan_loads(net, seen)
            if len(loads) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                return flops, tiles, f"{counted(len(loads), 'scan load')} after {where}"
            instance, pin = loads[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    return flops, tiles, f"it ends on {pin}"
                return flops, tiles, None
            if pin == "B1":
                instance = self.mux_flop(instance)
            if self.master(instance).kind == "BLOCK":
                tiles.append(f"{instance}/{pin}")
                output = ("scan_out" + pin[len("scan_in"):])
            else:
                flops.append(instance)
                output = "QN"
            net = self.design.pin_nets.get((instance, output))
            if net in seen:
                return flops, tiles, f"a loop at {instance}"
            seen.add(net)

    def chains(self):
        scan, cleared, _, _ = self.flop_classes()
        wanted = self.target["scan_ports"]
        tied = [name for name in scan if self.tied(self.design.pin_nets.get((name, "SI")))]
        faults = []
        lengths = []
        tile_chains = []
        on_chains = {}
        cache = {}
        for index in range(wanted):
            flops, tiles, fault = self.trace(index)
            if fault:
                faults.append(f"chain {index} breaks at {fault}")
            for name in flops:
                on_chains[name] = on_chains.get(name, 0) + 1
            clocks = {self.clock_root(name, cache) for name in flops} | ({"core_clk"} if tiles else set())
            if len(clocks) > 1:
                faults.append(f"chain {index} mixes {' and '.join(sorted(map(str, clocks)))}")
            lengths.append(len(flops))
            tile_chains.append(len(tiles))
        missing = [name for name in scan + cleared if name not in on_chains]
        twice = [name for name, count in on_chains.items() if count > 1]
        if tied:
            faults.append(f"{counted(len(tied), 'scan input')} tied, such as {tied[0]}")
        if missing:
            faults.append(f"{counted(len(missing), 'flop')} on no chain, such as {missing[0]}")
        if twice:
            faults.append(f"{counted(len(twice), 'flop')} on two chains, such as {twice[0]}")
        if self.target["tile_chains"]:
            balanced = [length for length, tiles in zip(lengths, tile_chains) if tiles]
            if tile_chains.count(self.target["tile_chains"]) != len(balanced) or \
                    len(balanced) != self.target["core_chains"]:
                faults.append(f"tile chains per chain {tile_chains}, {self.target['tile_chains']} "
                              f"on each of {self.target['core_chains']} expected")
        else:
            balanced = lengths
        if balanced and max(balanced) - min(balanced) > max(1, CHAIN_BALANCE * max(balanced)):
            faults.append(f"lengths {min(balanced)} to {max(balanced)} differ by more than "
                          f"{CHAIN_BALANCE:.0%}")
        figure = f"{wanted} chains of {', '.join(map(str, lengths))} flops"
        if any(tile_chains):
            figure += f" and {', '.join(map(str, tile_chains))} tile chains"
        figure += f", {len(tied)} scan inputs tied"
        if faults:
            return False, f"{counted(len(faults), 'fault')}, first {faults[0]}, of {figure}"
        return True, figure

    def scan_ports(self):
        wanted = self.target["scan_ports"]
        found = {port: sum(1 for name in self.design.pins if re.fullmatch(rf"{port}(\[\d+\])?", name))
                 for port in ("scan_in", "scan_out")}
        return (all(count == wanted for count in found.values()),
                f"{found['scan_in']} scan_in and {found['scan_out']} scan_out, target {wanted} each")

    # Layers

    def routing_layers(self):
        low, high = self.flow.signal_layers()
        wanted = self.target["signal_top"]
        pin_layers = set().union(*(self.pin_layers(name) for name in self.signal_pins()))
        used = pin_layers | self.design.signal_layers
        wiring = "no wiring yet"
        if self.design.signal_layers:
            wiring = f"wiring on {layer_list(self.design.signal_layers)}"
        return (high == wanted and used and level_of(max(used, key=level_of)) <= level_of(wanted),
                f"flow {low}-{high}, target up to {wanted}, pins on {layer_list(pin_layers)}, {wiring}")

    def supply_layers(self):
        pins, straps = self.flow.supply_grid()
        _, signal_top = self.flow.signal_layers()
        above = {layer for layer in straps if level_of(layer) > level_of(signal_top)}
        supply = pins | above
        wanted = self.target["supply"]
        pin_layers = set().union(*(self.pin_layers(name) for name, pin in self.design.pins.items()
                                   if pin["use"] in ("POWER", "GROUND")))
        wires = {layer for layer, shape, points in self.design.supply_segments
                 if points >= 2 and shape != "DRCFILL"}
        wires_above = {layer for layer in wires if level_of(layer) > level_of(signal_top)}
        return (supply == wanted and pin_layers and pin_layers <= supply and wires_above == above,
                f"flow pins on {layer_list(pins)} and straps on {layer_list(straps)}, so supply on "
                f"{layer_list(supply)}, target {layer_list(wanted)}, DEF pins on {layer_list(pin_layers)}, "
                f"wiring on {layer_list(wires)}")


CHECKS = {
    "pme_tile": [
        ("utilization", Check.utilization),
        ("aspect", Check.aspect),
        ("pins", Check.pins),
        ("clock pin", Check.clock_pin),
        ("flops", Check.flops),
        ("clock domains", Check.clock_domains),
        ("scan ports", Check.scan_ports),
        ("chains", Check.chains),
        ("routing layers", Check.routing_layers),
        ("supply layers", Check.supply_layers),
    ],
    "pme_top": [
        ("tile channels", Check.channels),
        ("macros", Check.macros_placed),
        ("SRAM halo", Check.halo),
        ("SRAM pin channels", Check.pin_channels),
        ("pins", Check.pins),
        ("tile orientation", Check.tiles),
        ("SRAM orientation", Check.sram_orientations),
        ("flops", Check.flops),
        ("clock domains", Check.clock_domains),
        ("scan ports", Check.scan_ports),
        ("chains", Check.chains),
        ("routing layers", Check.routing_layers),
        ("supply layers", Check.supply_layers),
    ],
}


def load(level, def_file, flow_folder):
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set")
    lef_folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    flow = Flow(flow_folder or ROOT / "flow" / level)
    design = read_def(def_file)
    if design.name != level:
        raise Unreadable(f"{def_file} holds {design.name}, not {level}")

    macros, sites = {}, {}
    cell_lefs = sorted(lef_folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not cell_lefs:
        raise Unreadable(f"no cell LEF in {lef_folder}")
    for path in cell_lefs:
        read_lef(path, macros, sites)

    # Blocks have a LEF of their own name, the tile among its views.
    folders = [lef_folder, ROOT / "build" / "pme_tile" / "views"]
    for master in sorted({component["master"] for component in design.components.values()} - set(macros)):
        path = next((folder / f"{master}.lef" for folder in folders if (folder / f"{master}.lef").exists()), None)
        if path is None:
            raise Unreadable(f"no LEF for {master}")
        read_lef(path, macros, sites)
        if master not in macros:
            raise Unreadable(f"{path} does not define {master}")
    return Check(level, design, macros, sites, flow)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--flow", help="folder of the level's setup.tcl, floorplan.tcl and pdn.tcl")
    arguments = parser.parse_args()

    try:
        check = load(arguments.level, arguments.def_file, arguments.flow)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    failures = 0
    for label, method in CHECKS[arguments.level]:
        try:
            passed, figure = method(check)
        except Unreadable as error:
            passed, figure = False, str(error)
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {label}: {figure}")
    total = len(CHECKS[arguments.level])
    print(f"{arguments.level}: {total - failures} of {total} checks pass on {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
