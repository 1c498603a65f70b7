#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


class InputError(Exception):
    pass


SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
UPPER_LAYERS = {"M4", "M5", "M6", "M7"}

# cells that pass a bus bit on unchanged, so a bit is traced through them
REPEATER = re.compile(r"^(BUF|INV|HB)")

# bound on how far a bit may wander: routed length at most DETOUR times its
# reach (pin to farthest load, in x plus y) plus SLACK_UM
DETOUR = 1.5
SLACK_UM = 30.0

# how far the plan's places reach, in um
EDGE_REACH_UM = 60.0
BANK_REACH_UM = 15.0

# the bus plan: name, sources, width, longest reach in um and least share of
# wire on M4 to M7. Sources are register outputs (instance pattern) or macro
# output pins (instance pattern and pin prefix).
def bus_plan():
    buses = []
    for port in range(4):
        buses.append({
            "name": f"ingress write {port}",
            "registers": rf"u_ingress{port}\.stream_(data|count|first|last|bytes|truncated|item)\[",
            "data_width": 128,
            "reach_um": 320.0,
            "upper_share": 0.5,
            "station": ("spine", rf"u_write{port}\.station\["),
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
        })
    for port in range(4):
        buses.append({
            "name": f"lookup request {port}",
            "registers": rf"u_ingress{port}\.lookup_request_(da|valid)\b",
            "data_width": 48,
            "reach_um": 400.0,
            "upper_share": 0.5,
            "station": None,
        })
    buses.append({
        "name": "table read",
        "pins": (r"u_lookup\.u_(path_way[01]|neighbor_(lo|hi))\.u_macro", "rd_out"),
        "data_width": 128 + 56,
        "reach_um": 200.0,
        "upper_share": 0.0,
        "station": None,
    })
    return buses


# library

def read_lefs(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    masters = {}
    for path in files:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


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


def wire_lengths(text):
    """Length of each layer's wire in a net's ROUTED part, in DEF units."""
    lengths = {}
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?: \+ [A-Z]|;$|$)", text)
    if not routed:
        return lengths
    for piece in re.split(r"\bNEW\b", routed.group(1)):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and nx is not None and ny is not None and "RECT" not in piece:
                lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return lengths


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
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
        if not lines:
            raise InputError(f"section {name} is missing or empty")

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

    routed = 0
    for text in statements(sections["NETS"]):
        match = re.match(r"^- (\S+)(.*);$", text)
        if not match:
            raise InputError(f"net cannot be read: {text[:80]}")
        head = match.group(2).split(" + ", 1)[0]
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        lengths = wire_lengths(match.group(2))
        if lengths:
            routed += 1
        design["nets"][unescape(match.group(1))] = {"members": members, "wire": lengths}
    if routed == 0:
        raise InputError(f"{path} has no routed net")
    return design


def unescape(name):
    return name.replace("\\", "")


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


# tracing

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, data in design["nets"].items():
            for member in data["members"]:
                self.net_of[member] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.design["components"][inst][0]
        if master not in self.masters:
            raise InputError(f"master {master} of {inst} is not in the LEF files")
        if pin not in self.masters[master]["pins"]:
            raise InputError(f"pin {pin} is not in master {master}")
        return self.masters[master]["pins"][pin]

    def place(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"][pin]
        return centre(box_of(self.design, self.masters, inst))

    def output_of(self, inst):
        master = self.design["components"][inst][0]
        outputs = [pin for pin, direction in self.masters[master]["pins"].items() if direction == "OUTPUT"]
        return (inst, outputs[0]) if len(outputs) == 1 else None

    def trace(self, inst, pin):
        """Nets and loads of one bit, from a driving pin through repeaters."""
        nets = []
        loads = []
        pending = [(inst, pin)]
        while pending:
            driver = pending.pop()
            net = self.net_of.get(driver)
            if net is None:
                continue
            nets.append(net)
            for member in self.design["nets"][net]["members"]:
                if member == driver or self.direction(*member) == "OUTPUT":
                    continue
                load_inst = member[0]
                if load_inst != "PIN" and REPEATER.match(self.design["components"][load_inst][0]):
                    output = self.output_of(load_inst)
                    if output:
                        pending.append(output)
                        continue
                loads.append(member)
        return nets, loads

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--table", help="write the measured table here (reStructuredText list-table rows)")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef_dir)
        design = read_def(arguments.def_file)
        netlist = Netlist(design, masters)
        return check(design, masters, netlist, arguments)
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
    print(f"     spine {spine[0] / units:.1f} {spine[1] / units:.1f} {spine[2] / units:.1f} {spine[3] / units:.1f} um")

    failures = 0
    rows = []
    for bus in bus_plan():
        misses = []
        sources = sources_of(bus, netlist)
        if "inputs" in bus:
            width = len(sources)
        else:
            width = len(sources)
        if width < bus["data_width"]:
            misses.append(f"{width} bits found, at least {bus['data_width']} planned")

        lengths = []
        layers = {}
        over = []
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
                for layer, length in design["nets"][net]["wire"].items():
                    layers[layer] = layers.get(layer, 0) + length
                if reach > BANK_REACH_UM:
                    over.append(f"{driver} drives {inst}/{pin} from {reach:.1f} um")
        else:
            for inst, pin in sources:
                nets, loads = netlist.trace(inst, pin)
                if not nets or not loads:
                    misses.append(f"{inst}/{pin} drives nothing")
                    continue
                origin = netlist.place(inst, pin)
                reach = max(abs(netlist.place(*load)[0] - origin[0]) + abs(netlist.place(*load)[1] - origin[1])
                            for load in loads) / units
                routed = 0
                for net in nets:
                    for layer, length in design["nets"][net]["wire"].items():
                        layers[layer] = layers.get(layer, 0) + length
                        routed += length
                routed /= units
                if routed == 0:
                    misses.append(f"{inst}/{pin} is not routed")
                lengths.append(routed)
                if routed > DETOUR * reach + SLACK_UM:
                    over.append(f"{inst}/{pin}: {routed:.1f} um routed for a reach of {reach:.1f} um")
                if reach > bus["reach_um"]:
                    over.append(f"{inst}/{pin} reaches {reach:.1f} um, plan {bus['reach_um']:.0f}")
        misses.extend(over)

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
        if station and station[0] in ("spine", "edge"):
            pattern = re.compile(station[1])
            members = [name for name in components if pattern.match(name) and "$" in name]
            if not members:
                misses.append(f"no station register matches {station[1]}")
            for name in members:
                point = centre(box_of(design, masters, name))
                if station[0] == "spine" and not inside(point, spine):
                    misses.append(f"station {name} at {point[0] / units:.1f} {point[1] / units:.1f} is not in the spine")
                if station[0] == "edge":
                    edge = port_edge(design, bus["port"])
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
        print(f"{status} {bus['name']}: {width} bits, routed mean {mean:.1f} um, longest {longest:.1f} um, "
              f"layers {used or 'none'}{', ' + placed if placed else ''}")
        for miss in misses[:10]:
            print(f"     {miss}")
        if len(misses) > 10:
            print(f"     and {len(misses) - 10} more")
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


def edge_distance(design, edge, point):
    die = design["die"]
    return {"west": point[0] - die[0], "east": die[2] - point[0],
            "south": point[1] - die[1], "north": die[3] - point[1]}[edge]


if __name__ == "__main__":
    sys.exit(main())
