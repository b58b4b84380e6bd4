"""Routed netlist and placement reading for the buffer and power counts."""

import re
import sys
from collections import defaultdict
from pathlib import Path

from layout import Unreadable

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "pme_top"))
from cell_units import OUTPUT_PINS, REGISTER, nets_of  # noqa: E402

# Buffers that the layout inserts on a net, which the counts walk through
CHAIN_NAME = re.compile(r"^(rebuffer|load_slew|max_length|hold|split|wire|remap|input|output|scan_hop_buffer_)\d+$")
CHAIN_MASTER = re.compile(r"^(BUF|HB|INV)")

# Names that the layout or synthesis made up, which carry no unit
MADE_NAME = re.compile(r"^(_|FILLER_|TAP_|PHY_EDGE_|clkbuf_|clkload\d|clone\d|"
                       r"(rebuffer|load_slew|max_length|hold|split|wire|remap|input|output)\d|"
                       r"scan_(en|en_n|hop|mux|in)_|scan_en_inverter|test_mode_tree_)")

STATEMENT = re.compile(r"\s*([^;]*);")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s,]*)\s*\)")
DECLARATION = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)


def unit_of(name):
    return re.split(r"[.\[]", name)[0]


def is_register(master):
    return bool(REGISTER.match(master)) or master.startswith("ASYNC")


def is_chain_buffer(name, master):
    return bool(CHAIN_NAME.match(name) and CHAIN_MASTER.match(master))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def inputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def named(self, name):
        return not MADE_NAME.match(name)

    def final_loads(self, name):
        """Loads beyond any chain buffers: (cell, pin) pairs, with (None, port) for an output port."""
        found = []
        seen = {name}
        pending = list(self.outputs(name))
        while pending:
            net = pending.pop()
            if self.ports.get(net) == "output":
                found.append((None, net))
            for load, pin in self.loads.get(net, []):
                if load in seen:
                    continue
                if is_chain_buffer(load, self.cells[load][0]):
                    seen.add(load)
                    pending.extend(self.outputs(load))
                else:
                    found.append((load, pin))
        return sorted(set(found), key=lambda item: (item[0] or "", item[1]))

    def root(self, name):
        """The first driver behind any chain buffers, as (cell, pin, net).

        A port or an undriven net gives (None, None, net). A cell that is
        not a buffer or inverter is its own root.
        """
        master = self.cells[name][0]
        if not CHAIN_MASTER.match(master):
            return name, None, None
        seen = {name}
        while True:
            nets = self.inputs(name)
            if len(nets) != 1:
                return name, None, None
            net = nets[0]
            if net not in self.drivers:
                return None, None, net
            driver, pin = self.drivers[net]
            if driver in seen or not is_chain_buffer(driver, self.cells[driver][0]):
                return driver, pin, net
            seen.add(driver)
            name = driver


def shown(statement):
    return " ".join(statement.split())[:72]


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    netlist = Netlist(path)

    header = re.match(r"\s*module\s+(\w+)\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise Unreadable(f"{path}: no module header")
    netlist.name = header.group(1)

    for match in STATEMENT.finditer(text, header.end()):
        statement = match.group(1)
        if statement.startswith("wire ") or statement.startswith("wire\n"):
            continue
        if statement.startswith(("input", "output", "inout")):
            declaration = DECLARATION.match(statement)
            if not declaration:
                raise Unreadable(f"{path}:{line_of(text, match.start(1))}: cannot read '{shown(statement)}'")
            direction, high, low, names = declaration.groups()
            for port in names.split(","):
                port = port.strip()
                if high is None:
                    netlist.ports[port] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{port}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            raise Unreadable(f"{path}:{line_of(text, match.start(1))}: an assign statement is not read")
        instance = INSTANCE.match(statement)
        if not instance:
            raise Unreadable(f"{path}:{line_of(text, match.start(1))}: cannot read '{shown(statement)}'")
        master, name, body = instance.groups()
        name = name.lstrip("\\")
        if PIN.sub("", body).replace(",", "").strip():
            raise Unreadable(f"{path}:{line_of(text, match.start(1))}: cannot read the pins of {name}")
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = [net for net in nets_of(nets) if not re.match(r"\d+'[bh]", net)]
        if name in netlist.cells:
            raise Unreadable(f"{path}:{line_of(text, match.start(1))}: {name} is placed twice")
        netlist.cells[name] = (master, pins)

    tail = text[text.rfind(";") + 1:].split()
    if tail != ["endmodule"]:
        raise Unreadable(f"{path}: does not end with endmodule")
    if not netlist.cells:
        raise Unreadable(f"{path}: no instance")

    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


def read_placements(path):
    """Origins of the placed components and signal pins of a DEF, in microns."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    places = {}
    units = None
    section = None
    seen = set()
    statement = []
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    section = words[0]
                continue
            if line.startswith("END "):
                if statement:
                    raise Unreadable(f"{path}: {section} ends inside a statement")
                seen.add(section)
                section = None
                if seen == {"COMPONENTS", "PINS"}:
                    break
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                raise Unreadable(f"{path}: cannot read '{' '.join(words[:8])}' in {section}")
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    try:
                        places[words[1].replace("\\", "")] = (int(words[index + 2]), int(words[index + 3]))
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}: cannot read the place of {words[1]}")
                    break
    if units is None or seen != {"COMPONENTS", "PINS"}:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS or PINS")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}
