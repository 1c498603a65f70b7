#!/usr/bin/env python3
import argparse
import glob
import heapq
import os
import re
import sys


class InputError(Exception):
    pass


SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
UPPER_LAYERS = {"M4", "M5", "M6", "M7"}

# cells that pass a bus bit on unchanged, so a bit is traced through them
REPEATER = re.compile(r"^(BUF|INV|HB)")

# scan chains are stitched by place after placement, so a scan flop's SI and
# SE are never bus loads
SCAN_PINS = ("SI", "SE")

# bound on how far the path to a load may wander: the routed path from the
# source pin to the load pin, through repeaters, at most DETOUR times the
# distance of the two pins (x plus y) plus SLACK_UM
DETOUR = 1.5
SLACK_UM = 30.0

# a pin joins its net's wires at the nearest wire node on one of the pin's
# own layers, and that node must lie within PIN_REACH_UM of the pin's shapes
PIN_REACH_UM = 1.0

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# how far the plan's places reach, in um
# a bank's write multiplexers stand under it at the middle of the spine, so
# within half the spine's height (43 um) and half a channel (5 um) of it
EDGE_REACH_UM = 60.0
BANK_REACH_UM = 48.0

# the bus plan: name, sources, width, longest reach in um and least share of
# wire on M4 to M7. Sources are register outputs (instance pattern) or macro
# output pins (instance pattern and pin prefix). A bus's loads are the cells of
# the units at its far end and the cells at the top level; loads in other
# units, such as the source's own, are not on the bus.
def bus_plan():
    buses = []
    for port in range(4):
        buses.append({
            "name": f"ingress write {port}",
            "registers": rf"u_ingress{port}\.stream_(data|count|first|last|bytes|truncated|item)\[",
            "data_width": 128,
            "reach_um": 320.0,
            "upper_share": 0.5,
            "station": ("strip", rf"u_write{port}\.station\["),
            "port": port,
            "load_units": (f"u_write{port}", "u_xbar"),
        })
    buses.append({
        "name": "bank write",
        "pins": (r"u_xbar\.g_bank\[\d+\]\.u_bank\.u_macro", "wd_in"),
        "inputs": True,
        "data_width": 16 * 64,
        "reach_um": BANK_REACH_UM,
        "upper_share": 0.0,
        "station": ("bank", None),
    })
    buses.append({
        "name": "bank read",
        "pins": (r"u_xbar\.g_bank\[\d+\]\.u_bank\.u_macro", "rd_out"),
        "data_width": 16 * 64,
        "reach_um": 260.0,
        "upper_share": 0.5,
        "station": ("spine", r"u_xbar\.read_data\["),
        "load_units": ("u_xbar",),
    })
    for port in range(4):
        first = port * 128
        buses.append({
            "name": f"egress read {port}",
            "registers": r"u_xbar\.read_data\[(\d+)\]",
            "index": range(first, first + 128),
            "data_width": 128,
            "reach_um": 320.0,
            "upper_share": 0.5,
            "station": ("edge", rf"u_egress{port}\.fifo_data\["),
            "port": port,
            "load_units": (f"u_egress{port}",),
        })
    for port in range(4):
        buses.append({
            "name": f"lookup request {port}",
            "registers": rf"u_ingress{port}\.lookup_request_(da|valid)\b",
            "data_width": 48,
            "reach_um": 400.0,
            "upper_share": 0.5,
            "station": None,
            "load_units": ("u_lookup",),
        })
    # the table bits the RTL reads, per macro
    way_bits = [*range(48), *range(56, 62), 63]
    buses.append({
        "name": "table read",
        "pins": (r"u_lookup\.u_(path_way[01]|neighbor_(lo|hi))\.u_macro", "rd_out"),
        "read_bits": {
            "u_lookup.u_path_way0.u_macro": way_bits,
            "u_lookup.u_path_way1.u_macro": way_bits,
            "u_lookup.u_neighbor_lo.u_macro": range(28),
            "u_lookup.u_neighbor_hi.u_macro": range(23),
        },
        "data_width": 2 * 55 + 28 + 23,
        "reach_um": 200.0,
        "upper_share": 0.0,
        "station": None,
        "load_units": ("u_lookup",),
    })
    return buses


# library

def read_lefs(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    library = {"masters": {}, "layers": set(), "vias": {}}
    for path in files:
        read_lef(path, library)
    if not library["layers"]:
        raise InputError(f"no routing layer in the LEF files of {lef_dir}")
    for via, layers in library["vias"].items():
        library["vias"][via] = [layer for layer in layers if layer in library["layers"]]
    return library


def read_lef(path, library):
    block = None
    macro = None
    pin = None
    port_layer = None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        words = line.split()
        if not words:
            continue

        # top level: single statements end in ';', blocks end in 'END name'
        if block is None:
            if words[0] == "END" or line.rstrip().endswith(";"):
                continue
            block = (words[0], words[1] if len(words) > 1 else words[0])
            if block[0] == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "shapes": {}}
                library["masters"][block[1]] = macro
            elif block[0] == "VIA":
                library["vias"][block[1]] = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == block[1] and pin is None:
            block = None
            continue

        kind = block[0]
        if kind == "LAYER":
            if words[:2] == ["TYPE", "ROUTING"]:
                library["layers"].add(block[1])
        elif kind == "VIA":
            if words[0] == "LAYER":
                library["vias"][block[1]].append(words[1])
        elif kind == "MACRO":
            if pin is None:
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["shapes"][pin] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                port_layer = None
            elif words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "LAYER":
                port_layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    numbers = [float(value) for value in values if value != ";"]
                except ValueError:
                    numbers = []
                if len(numbers) != 4:
                    raise InputError(f"{path}:{number}: pin shape cannot be read")
                macro["shapes"][pin].append((port_layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                             max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif words[0] == "POLYGON":
                raise InputError(f"{path}:{number}: pin {pin} has a polygon, which is not read")


# routed def

def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        raise InputError("statement without ';' at the end of a section")


def read_def(path, library):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "vias": dict(library["vias"]),
              "routed": 0}
    sections = {"COMPONENTS": [], "PINS": [], "NETS": [], "VIAS": []}
    current = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and len(words) == 2 and words[1] == current:
                    current = None
                elif current in sections:
                    sections[current].append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "REGIONS", "GROUPS",
                            "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                current = words[0]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if current:
        raise InputError(f"section {current} has no END")
    for key in ("units", "die"):
        if design[key] is None:
            raise InputError(f"{key.upper()} is missing")
    for name, lines in sections.items():
        if not lines and name != "VIAS":
            raise InputError(f"section {name} is missing or empty")

    for text in statements(sections["VIAS"]):
        match = re.match(r"^- (\S+) (.*);$", text)
        if not match:
            raise InputError(f"via cannot be read: {text[:80]}")
        stack = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if stack:
            layers = [stack.group(1), stack.group(2)]
        else:
            layers = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", text) if layer in library["layers"]})
        if len(layers) != 2:
            raise InputError(f"via {match.group(1)} does not join two routing layers")
        design["vias"][match.group(1)] = layers

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"^- (\S+) (\S+)(.*);$", text)
        if not match:
            raise InputError(f"component cannot be read: {text[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise InputError(f"component {match.group(1)} is not placed")
        design["components"][unescape(match.group(1))] = (
            match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))

    for text in statements(sections["PINS"]):
        match = re.match(r"^- (\S+) \+ NET (\S+)(.*);$", text)
        if not match:
            raise InputError(f"pin cannot be read: {text[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            design["pins"][unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))

    for text in statements(sections["NETS"]):
        match = re.match(r"^- (\S+)(.*);$", text)
        if not match:
            raise InputError(f"net cannot be read: {text[:80]}")
        parts = match.group(2).split(" + ")
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", parts[0])]
        routes = [part.split(None, 1) for part in parts[1:]]
        routing = " NEW ".join(route[1] for route in routes
                               if route[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and len(route) > 1)
        if routing:
            design["routed"] += 1
        design["nets"][unescape(match.group(1))] = {"members": members, "routing": routing}
    return design


def read_guides(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read guides {path}: {error}")
    guides = {}
    net = None
    boxes = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("] and net is not None and not boxes:
                boxes = True
            elif words == [")"] and boxes:
                net = None
                boxes = False
            elif len(words) == 1 and net is None and words[0] not in ("(", ")"):
                net = unescape(words[0])
                guides[net] = {}
            elif len(words) == 5 and boxes and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                left, bottom, right, top = (int(word) for word in words[:4])
                # an estimate: each box counts its long side less its short
                # side, the span between the centres of its end cells, so a
                # one-cell box (pin access or via stack) adds no wire; the whole
                # long side would double the wire and put every pin on M1
                span = abs(abs(right - left) - abs(top - bottom))
                guides[net][words[4]] = guides[net].get(words[4], 0) + span
            else:
                raise InputError(f"{path}:{number}: line cannot be read: {line.strip()[:80]}")
    if net is not None:
        raise InputError(f"{path} ends inside the guides of {net}")
    if not guides:
        raise InputError(f"{path} holds no guide")
    return guides


def unescape(name):
    return name.replace("\\", "")


def read_wire(net, routing, design, layers):
    """Wire segments and via joints of a net's routing, in DEF units."""
    segments = []
    nodes = set()
    joints = []
    for piece in routing.split(" NEW "):
        tokens = re.findall(r"[()]|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in layers:
            raise InputError(f"net {net} has wire on {layer}, which is not a routing layer")
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    raise InputError(f"net {net} has a point that cannot be read: {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    if x != point[0] and y != point[1]:
                        raise InputError(f"net {net} has a diagonal wire on {layer} at {x} {y}")
                    segments.append((layer, point, (x, y)))
                point = (x, y)
                nodes.add((layer, x, y))
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token in design["vias"]:
                pair = design["vias"][token]
                if point is None or layer not in pair:
                    raise InputError(f"net {net} has via {token} off its path on {layer}")
                other = pair[1] if pair[0] == layer else pair[0]
                joints.append(((layer, *point), (other, *point)))
                layer = other
                nodes.add((layer, *point))
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
            else:
                raise InputError(f"net {net} has '{token}' in its routing, which is not read")
    return segments, nodes, joints


def wire_graph(segments, nodes, joints):
    """Nodes and weighted edges of a net's wires, every segment split at the nodes that lie on it."""
    nodes = set(nodes)
    flat = {}
    upright = {}
    for layer, start, end in segments:
        if start[1] == end[1]:
            flat.setdefault(layer, []).append((start[1], min(start[0], end[0]), max(start[0], end[0])))
        else:
            upright.setdefault(layer, []).append((start[0], min(start[1], end[1]), max(start[1], end[1])))

    # crossing wires of one layer touch
    for layer in flat:
        for y, left, right in flat[layer]:
            for x, bottom, top in upright.get(layer, []):
                if left <= x <= right and bottom <= y <= top:
                    nodes.add((layer, x, y))

    rows = {}
    columns = {}
    for layer, x, y in nodes:
        rows.setdefault((layer, y), []).append(x)
        columns.setdefault((layer, x), []).append(y)
    edges = {node: [] for node in nodes}

    def join(first, second, length):
        edges[first].append((second, length))
        edges[second].append((first, length))

    for layer, lines in flat.items():
        for y, left, right in lines:
            stops = sorted(x for x in rows[(layer, y)] if left <= x <= right)
            for a, b in zip(stops, stops[1:]):
                join((layer, a, y), (layer, b, y), b - a)
    for layer, lines in upright.items():
        for x, bottom, top in lines:
            stops = sorted(y for y in columns[(layer, x)] if bottom <= y <= top)
            for a, b in zip(stops, stops[1:]):
                join((layer, x, a), (layer, x, b), b - a)
    for first, second in joints:
        join(first, second, 0)
    return edges


def shortest_paths(edges, start):
    lengths = {start: 0}
    queue = [(0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > lengths[node]:
            continue
        for neighbour, step in edges[node]:
            if length + step < lengths.get(neighbour, float("inf")):
                lengths[neighbour] = length + step
                heapq.heappush(queue, (length + step, neighbour))
    return lengths


# geometry

def box_of(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = (round(value * design["units"]) for value in masters[master]["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def distance_to_box(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return dx + dy


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# tracing

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.masters = library["masters"]
        self.net_of = {}
        for net, data in design["nets"].items():
            for member in data["members"]:
                self.net_of[member] = net
        self.wires = {}
        self.graphs = {}
        self.guides = None

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.design["components"][inst][0]
        if master not in self.masters:
            raise InputError(f"master {master} of {inst} is not in the LEF files")
        if pin not in self.masters[master]["pins"]:
            raise InputError(f"pin {pin} is not in master {master}")
        return self.masters[master]["pins"][pin]

    def shapes(self, inst, pin):
        """Layer and box of each shape of a pin, in DEF units; a block pin is a point on any layer."""
        if inst == "PIN":
            x, y = self.design["pins"][pin]
            return [(None, x, y, x, y)]
        master, x, y, orient = self.design["components"][inst]
        cell = self.masters[master]
        units = self.design["units"]
        width, height = (round(value * units) for value in cell["size"])
        boxes = []
        for layer, *corners in cell["shapes"].get(pin, []):
            left, bottom, right, top = (round((value + cell["origin"][index % 2]) * units)
                                        for index, value in enumerate(corners))
            # rows flip cells about x or y; a turned cell would need its own transform
            if orient == "N":
                box = (x + left, y + bottom, x + right, y + top)
            elif orient == "S":
                box = (x + width - right, y + height - top, x + width - left, y + height - bottom)
            elif orient == "FN":
                box = (x + width - right, y + bottom, x + width - left, y + top)
            elif orient == "FS":
                box = (x + left, y + height - top, x + right, y + height - bottom)
            else:
                raise InputError(f"{inst} is placed turned ({orient}), which the pin lookup does not handle")
            boxes.append((layer, *box))
        if not boxes:
            raise InputError(f"pin {pin} of master {master} has no shape")
        return boxes

    def place(self, inst, pin):
        boxes = self.shapes(inst, pin)
        return ((min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2,
                (min(box[2] for box in boxes) + max(box[4] for box in boxes)) / 2)

    def wire(self, net):
        if net not in self.wires:
            self.wires[net] = read_wire(net, self.design["nets"][net]["routing"], self.design, self.library["layers"])
        return self.wires[net]

    def layer_lengths(self, net):
        if self.guides is not None:
            return self.guides.get(net)
        lengths = {}
        for layer, start, end in self.wire(net)[0]:
            lengths[layer] = lengths.get(layer, 0) + manhattan(start, end)
        return lengths

    def attach(self, net, member):
        """Wire node of a net nearest to one of its pins, or None when no node is near enough."""
        boxes = self.shapes(*member)
        best = None
        for node in self.graph(net):
            for layer, *box in boxes:
                if layer is None or layer == node[0]:
                    gap = distance_to_box(node[1:], box)
                    if best is None or gap < best[0]:
                        best = (gap, node)
        if best is None or best[0] > PIN_REACH_UM * self.design["units"]:
            return None
        return best[1]

    def graph(self, net):
        if net not in self.graphs:
            self.graphs[net] = wire_graph(*self.wire(net))
        return self.graphs[net]

    def paths(self, net, driver):
        """Routed path length from a driver to each pin of its net; None for a pin its wires do not reach."""
        start = self.attach(net, driver)
        lengths = shortest_paths(self.graph(net), start) if start else {}
        found = {}
        for member in self.design["nets"][net]["members"]:
            node = self.attach(net, member) if start else None
            found[member] = lengths.get(node) if node else None
        return found

    def is_scan_link(self, inst, pin):
        if inst == "PIN" or pin not in SCAN_PINS:
            return False
        pins = self.masters[self.design["components"][inst][0]]["pins"]
        return all(name in pins for name in SCAN_PINS)

    def output_of(self, inst):
        master = self.design["components"][inst][0]
        outputs = [pin for pin, direction in self.masters[master]["pins"].items() if direction == "OUTPUT"]
        return (inst, outputs[0]) if len(outputs) == 1 else None

    def trace(self, inst, pin):
        """Nets of one bit and each load with its routed path, from a driving pin through repeaters."""
        nets = []
        loads = []
        feeds = {}
        pending = [((inst, pin), 0, None)]
        while pending:
            driver, offset, feed = pending.pop()
            net = self.net_of.get(driver)
            if net is None or net in feeds:
                continue
            feeds[net] = feed
            paths = self.paths(net, driver) if self.guides is None else {}
            for member in self.design["nets"][net]["members"]:
                if member == driver or self.direction(*member) == "OUTPUT" or self.is_scan_link(*member):
                    continue
                path = None if offset is None or paths.get(member) is None else offset + paths[member]
                load_inst = member[0]
                if load_inst != "PIN" and REPEATER.match(self.design["components"][load_inst][0]):
                    output = self.output_of(load_inst)
                    if output:
                        pending.append((output, path, net))
                        continue
                loads.append((member, path))

                # wire to scan links and idle repeaters is no bus wire
                carrier = net
                while carrier is not None and carrier not in nets:
                    nets.append(carrier)
                    carrier = feeds[carrier]
        return nets, loads

    def feeds_units(self, starts, units):
        """Whether top-level cells lead into one of units, through other top-level cells short of a register."""
        seen = set()
        pending = [inst for inst in starts if inst != "PIN"]
        while pending:
            inst = pending.pop()
            if inst in seen:
                continue
            seen.add(inst)
            pins = self.masters[self.design["components"][inst][0]]["pins"]
            if "CLK" in pins:
                continue
            for pin in (name for name, direction in pins.items() if direction == "OUTPUT"):
                net = self.net_of.get((inst, pin))
                for member in self.design["nets"][net]["members"] if net else ():
                    if member[0] == "PIN" or self.direction(*member) == "OUTPUT" or self.is_scan_link(*member):
                        continue
                    unit = unit_of(member[0])
                    if unit in units:
                        return True
                    if unit is None:
                        pending.append(member[0])
        return False

    def driver_back(self, inst, pin):
        """Cell that drives a load pin, through repeaters."""
        while True:
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            drivers = [member for member in self.design["nets"][net]["members"]
                       if member[0] != "PIN" and self.direction(*member) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            inst = drivers[0][0]
            if not REPEATER.match(self.design["components"][inst][0]):
                return inst
            master = self.design["components"][inst][0]
            inputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "INPUT"]
            pin = inputs[0]


def unit_of(inst):
    """Top-level unit of a cell; None for a cell or block pin at the top level."""
    return inst.split(".", 1)[0] if inst != "PIN" and "." in inst else None


def register_output(netlist, inst):
    master = netlist.design["components"][inst][0]
    for pin in ("QN", "Q"):
        if pin in netlist.masters[master]["pins"]:
            return (inst, pin)
    raise InputError(f"{inst} ({master}) has no Q or QN")


def sources_of(bus, netlist):
    components = netlist.design["components"]
    if "registers" in bus:
        pattern = re.compile(bus["registers"])
        found = []
        for name in components:
            match = pattern.match(name)
            if match and "$" in name:
                if "index" in bus and int(match.group(1)) not in bus["index"]:
                    continue
                found.append(register_output(netlist, name))
        return sorted(found)
    pattern, prefix = bus["pins"]
    found = []
    for name, (master, *_rest) in components.items():
        if re.fullmatch(pattern, name):
            for pin in netlist.masters[master]["pins"]:
                if pin.startswith(prefix + "["):
                    found.append((name, pin))
    return sorted(found)


def add_wire(netlist, net, layers, unguided):
    found = netlist.layer_lengths(net)
    if found is None:
        unguided.append(net)
        return 0
    for layer, length in found.items():
        layers[layer] = layers.get(layer, 0) + length
    return sum(found.values())


def read_bits(bus, sources, netlist, misses, notes):
    """Macro read pins that the plan lists; the others must drive nothing."""
    prefix = bus["pins"][1]
    listed = []
    unread = {}
    for inst, pin in sources:
        bit = int(pin[len(prefix) + 1:-1])
        if bit in bus["read_bits"].get(inst, ()):
            listed.append((inst, pin))
        elif netlist.trace(inst, pin)[1]:
            misses.append(f"{inst}/{pin} drives a load but is not among the plan's read bits")
        else:
            unread.setdefault(inst, []).append(bit)
    for inst, bits in bus["read_bits"].items():
        for bit in bits:
            if (inst, f"{prefix}[{bit}]") not in listed:
                misses.append(f"{inst}/{prefix}[{bit}] is not found")
    for inst, bits in sorted(unread.items()):
        notes.append(f"{inst}/{prefix} bits {spans(bits)} are unread")
    return listed


def spans(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in runs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--guides", help="take each net's wire from this global-route guide file")
    parser.add_argument("--table", help="write the measured table here (reStructuredText list-table rows)")
    parser.add_argument("--summary", action="store_true", help="print only the first 3 misses of each failing bus")
    arguments = parser.parse_args()

    try:
        library = read_lefs(arguments.lef_dir)
        design = read_def(arguments.def_file, library)
        netlist = Netlist(design, library)
        if arguments.guides:
            netlist.guides = read_guides(arguments.guides)
        elif design["routed"] == 0:
            raise InputError(f"{arguments.def_file} has no routed net")
        return check(design, library["masters"], netlist, arguments)
    except InputError as error:
        print(f"ERROR {error}")
        return 2


def check(design, masters, netlist, arguments):
    units = design["units"]
    components = design["components"]
    for name, (master, *_rest) in components.items():
        if master not in masters or masters[master]["size"] is None:
            raise InputError(f"component {name} of unknown master {master}")

    # spine and bank boxes
    banks = {name: box_of(design, masters, name) for name in components
             if re.fullmatch(r"u_xbar\.g_bank\[\d+\]\.u_bank\.u_macro", name)}
    if len(banks) != 16:
        raise InputError(f"{len(banks)} packet banks found, 16 planned")
    middle = sum(box[1] + box[3] for box in banks.values()) / (2 * len(banks))
    north = [box for box in banks.values() if box[1] > middle]
    south = [box for box in banks.values() if box[1] <= middle]
    spine = (min(box[0] for box in banks.values()), max(box[3] for box in south),
             max(box[2] for box in banks.values()), min(box[1] for box in north))
    guided = netlist.guides is not None
    if guided:
        print("     detours not judged on guides")
    print(f"     spine {spine[0] / units:.1f} {spine[1] / units:.1f} {spine[2] / units:.1f} {spine[3] / units:.1f} um")

    failures = 0
    rows = []
    for bus in bus_plan():
        misses = []
        notes = []
        sources = sources_of(bus, netlist)
        if "read_bits" in bus:
            sources = read_bits(bus, sources, netlist, misses, notes)
        width = len(sources)
        if width < bus["data_width"]:
            misses.append(f"{width} bits found, at least {bus['data_width']} planned")

        lengths = []
        layers = {}
        over = []
        unguided = []
        bus_loads = 0
        top_loads = 0
        left_out = {}
        if "inputs" in bus:
            # the mux that drives each bank input must stand at that bank
            for inst, pin in sources:
                driver = netlist.driver_back(inst, pin)
                if driver is None:
                    misses.append(f"{inst}/{pin} has no single driver")
                    continue
                reach = distance_to_box(centre(box_of(design, masters, driver)), banks[inst]) / units
                lengths.append(reach)
                net = netlist.net_of.get((inst, pin))
                add_wire(netlist, net, layers, unguided)
                if reach > BANK_REACH_UM:
                    over.append(f"{driver} drives {inst}/{pin} from {reach:.1f} um")
        else:
            far_units = bus["load_units"]
            for inst, pin in sources:
                nets, loads = netlist.trace(inst, pin)
                if not nets or not loads:
                    misses.append(f"{inst}/{pin} drives nothing")
                    continue
                wire = sum(add_wire(netlist, net, layers, unguided) for net in nets) / units

                # bus loads and those left out
                on_bus = set()
                for load, _path in loads:
                    unit = unit_of(load[0])
                    if unit is None or unit in far_units:
                        on_bus.add(load)
                    else:
                        left_out[unit] = left_out.get(unit, 0) + 1
                top = [load[0] for load in on_bus if unit_of(load[0]) is None]
                top_loads += len(top)
                bus_loads += len(on_bus)
                if len(top) == len(on_bus) and not netlist.feeds_units(top, far_units):
                    misses.append(f"{inst}/{pin} reaches no load in {' or '.join(far_units)}")
                    continue

                # path to each load against its distance
                origin = netlist.place(inst, pin)
                reach = 0.0
                longest = 0.0
                worst = None
                lost = []
                for load, path in loads:
                    distance = manhattan(origin, netlist.place(*load)) / units
                    if load in on_bus:
                        reach = max(reach, distance)
                    if guided:
                        continue
                    if path is None:
                        lost.append(load)
                        continue
                    if load not in on_bus:
                        continue
                    path /= units
                    longest = max(longest, path)
                    excess = path - DETOUR * distance - SLACK_UM
                    if excess > 0 and (worst is None or excess > worst[0]):
                        worst = (excess, load, path, distance)
                lengths.append(wire if guided else longest)
                if lost:
                    misses.append(f"{inst}/{pin}: {len(lost)} of {len(loads)} loads not reached by their net's "
                                  f"wires, {lost[0][0]}/{lost[0][1]} first")
                if worst:
                    over.append(f"{inst}/{pin}: {worst[2]:.1f} um routed to {worst[1][0]}/{worst[1][1]} "
                                f"at {worst[3]:.1f} um")
                if reach > bus["reach_um"]:
                    over.append(f"{inst}/{pin} reaches {reach:.1f} um, plan {bus['reach_um']:.0f}")
        misses.extend(over)
        if unguided:
            misses.append(f"no route guide for {len(unguided)} of its nets, {unguided[0]} first")

        total = sum(layers.values())
        wrong = sorted(layer for layer in layers if layer not in SIGNAL_LAYERS and layers[layer] > 0)
        if wrong:
            misses.append(f"wire on {', '.join(wrong)}")
        upper = sum(length for layer, length in layers.items() if layer in UPPER_LAYERS)
        share = upper / total if total else 0.0
        if share < bus["upper_share"]:
            misses.append(f"{100 * share:.0f}% of the wire on M4 to M7, plan at least {100 * bus['upper_share']:.0f}%")

        # stations
        station = bus["station"]
        placed = ""
        if station and station[0] in ("spine", "edge", "strip"):
            pattern = re.compile(station[1])
            members = [name for name in components if pattern.match(name) and "$" in name]
            if not members:
                misses.append(f"no station register matches {station[1]}")
            edge = port_edge(design, bus["port"]) if "port" in bus else None
            for name in members:
                point = centre(box_of(design, masters, name))
                if station[0] == "spine" and not inside(point, spine):
                    misses.append(f"station {name} at {point[0] / units:.1f} {point[1] / units:.1f} is not in the spine")
                if station[0] == "strip" and not in_strip(edge, point, spine):
                    misses.append(f"station {name} at {point[0] / units:.1f} {point[1] / units:.1f} "
                                  f"is not in the {edge} strip")
                if station[0] == "edge":
                    gap = edge_distance(design, edge, point) / units
                    if gap > EDGE_REACH_UM:
                        misses.append(f"station {name} lies {gap:.1f} um from the {edge} edge")
            placed = f"{len(members)} station registers"

        longest = max(lengths) if lengths else 0.0
        mean = sum(lengths) / len(lengths) if lengths else 0.0
        used = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in
                         sorted(layers.items(), key=lambda item: -item[1]) if total and length / total >= 0.05)
        rows.append((bus["name"], width, mean, longest, used))
        status = "FAIL" if misses else "pass"
        measure = "guided" if guided else "routed"
        print(f"{status} {bus['name']}: {width} bits, {measure} mean {mean:.1f} um, longest {longest:.1f} um, "
              f"layers {used or 'none'}{', ' + placed if placed else ''}")
        shown = 3 if arguments.summary else 10
        for miss in misses[:shown]:
            print(f"     {miss}")
        if len(misses) > shown:
            print(f"     and {len(misses) - shown} more")
        if "load_units" in bus:
            others = ", ".join(f"{count} in {unit}" for unit, count in sorted(left_out.items()))
            print(f"     {bus_loads} bus loads in {' and '.join(bus['load_units'])} or at the top level, "
                  f"{top_loads} of them at the top level; left out {others or 'none'}")
        for note in notes:
            print(f"     note: {note}")
        failures += bool(misses)

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for name, width, mean, longest, used in rows:
                handle.write(f"{name}\t{width}\t{mean:.0f}\t{longest:.0f}\t{used}\n")
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


def port_edge(design, port):
    die = design["die"]
    places = [place for name, place in design["pins"].items() if re.match(rf"[sm]{port}_axis_", name)]
    if not places:
        raise InputError(f"port {port} has no pins")
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def in_strip(edge, point, spine):
    # a west or east strip runs from the array's side to the edge, a south or
    # north strip from the spine's side to the edge
    return {"west": point[0] < spine[0], "east": point[0] > spine[2],
            "south": point[1] < spine[1], "north": point[1] > spine[3]}[edge]


def edge_distance(design, edge, point):
    die = design["die"]
    return {"west": point[0] - die[0], "east": die[2] - point[0],
            "south": point[1] - die[1], "north": die[3] - point[1]}[edge]


if __name__ == "__main__":
    sys.exit(main())
