"""DEF and LEF reading for the flow's own checks."""

import os
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TILE_LEF = ROOT / "build" / "pme_tile" / "views" / "pme_tile.lef"


class Unreadable(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None

    @property
    def area(self):
        return self.size[0] * self.size[1]


def read_lef(path, macros, sites):
    """Adds the macros and sites of one LEF file: class and size only."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macro = site = None
    depth = []
    properties = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None and site is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
            elif words == ["END", macro.name]:
                if macro.kind is None or macro.size is None:
                    raise Unreadable(f"{path}:{number}: {macro.name} has no CLASS or SIZE")
                macros[macro.name] = macro
                macro = None
            elif words[0] in ("PIN", "OBS", "PORT"):
                depth.append(words[0])
            elif depth and words[0] == "END":
                depth.pop()
            elif not depth and words[0] == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif not depth and words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if macro is not None or site is not None:
        raise Unreadable(f"{path}: ends inside {macro.name if macro else site}")


def cell_lefs():
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    files = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not files:
        raise Unreadable(f"no cell LEF in {folder}")
    return folder, files


def read_views(design, tile_lef=TILE_LEF):
    """Macros and sites of every master that the design places."""
    folder, files = cell_lefs()
    macros, sites = {}, {}
    for path in files:
        read_lef(path, macros, sites)
    for master in sorted({component["master"] for component in design.components.values()} - set(macros)):
        path = Path(tile_lef) if master == "pme_tile" else folder / f"{master}.lef"
        if not path.exists():
            raise Unreadable(f"no LEF for {master} ({path})")
        read_lef(path, macros, sites)
        if master not in macros:
            raise Unreadable(f"{path} does not define {master}")
    return macros, sites


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}


def statements(handle, path):
    """Statements up to and with END COMPONENTS; END lines have no semicolon."""
    current = []
    ending = False
    for line in handle:
        for token in line.split():
            if token.startswith("#"):
                break
            if ending:
                yield ["END", token]
                if token == "COMPONENTS":
                    return
                ending = False
            elif not current and token == "END":
                ending = True
            elif token == ";":
                yield current
                current = []
            else:
                current.append(token)
    raise Unreadable(f"{path}: no END COMPONENTS")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_def(path):
    """Die, rows and components of a DEF; the rest is only seen to end."""
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        declared = None
        for tokens in statements(handle, path):
            try:
                key = tokens[0]
                if declared is not None:
                    if key == "-":
                        read_component(design, tokens[1:])
                    elif tokens != ["END", "COMPONENTS"]:
                        raise ValueError
                elif key == "DESIGN":
                    design.name = tokens[1]
                elif key == "UNITS":
                    design.units = int(tokens[3])
                elif key == "DIEAREA":
                    if len(tokens) != 9:
                        raise ValueError
                    design.die = (*point(tokens, 1), *point(tokens, 5))
                elif key == "ROW":
                    if tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
                        raise ValueError
                    design.rows.append({"site": tokens[2], "origin": (int(tokens[3]), int(tokens[4])),
                                        "count": (int(tokens[7]), int(tokens[9])),
                                        "step": (int(tokens[11]), int(tokens[12]))})
                elif key == "COMPONENTS":
                    declared = int(tokens[1])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: cannot read '{' '.join(tokens[:14])}'")
        if not any(line.startswith("END DESIGN") for line in handle):
            raise Unreadable(f"{path}: no END DESIGN")
    for name, value in (("DESIGN", design.name), ("UNITS", design.units), ("DIEAREA", design.die),
                        ("COMPONENTS", declared)):
        if value is None:
            raise Unreadable(f"{path}: no {name}")
    if declared != len(design.components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and holds {len(design.components)}")
    return design


def read_component(design, tokens):
    component = {"master": tokens[1], "status": None, "location": None, "orientation": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            component["status"] = token
            component["location"] = point(tokens, index + 1)
            component["orientation"] = tokens[index + 5]
            break
        if token == "UNPLACED":
            component["status"] = token
            break
    design.components[tokens[0]] = component
