#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


class InputError(Exception):
    pass


# settings

def read_settings(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read settings {path}: {error}")
    for line in text.replace("\\\n", " ").splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(3).strip()
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise InputError(f"setting {name} is missing")
    try:
        return kind(settings[name])
    except ValueError:
        raise InputError(f"setting {name} = {settings[name]!r} cannot be read")


# library

def read_lefs(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    masters = {}
    sites = {}
    for path in files:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


# def

def statements(lines):
    """Join the lines of a section into statements that end with ';'."""
    buffer = []
    for number, line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield number, " ".join(buffer)
            buffer = []
    if buffer:
        raise InputError(f"line {lines[-1][0]}: statement without ';'")


def read_masters(path):
    """Each component's master, placed or not."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no COMPONENTS section")
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M))
    if len(components) != int(match.group(1)):
        raise InputError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


def read_def(path):
    try:
        raw = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "units": None, "die": None}
    sections = {}
    current = None
    for number, line in enumerate(raw, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if current:
            if words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
            else:
                sections[current].append((number, line))
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS",
                        "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            current = words[0]
            sections[current] = []
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise InputError(f"line {number}: DIEAREA is not a rectangle")
            design["die"] = numbers
        elif words[0] == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
            if not match:
                raise InputError(f"line {number}: ROW cannot be read")
            design["rows"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    if current:
        raise InputError(f"section {current} has no END")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise InputError(f"section {name} is missing")
    for key in ("units", "die"):
        if design[key] is None:
            raise InputError(f"{key.upper()} is missing")
    if not design["rows"]:
        raise InputError("no ROW")

    for number, text in statements(sections["COMPONENTS"]):
        match = re.match(r"^- (\S+) (\S+)(.*);$", text)
        if not match:
            raise InputError(f"line {number}: component cannot be read")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "placed": None}
        if place:
            component["placed"] = (int(place.group(2)), int(place.group(3)), place.group(4))
        elif "UNPLACED" not in rest:
            raise InputError(f"line {number}: component {name} has no placement status")
        design["components"][name] = component

    for number, text in statements(sections["PINS"]):
        match = re.match(r"^- (\S+) \+ NET (\S+)(.*);$", text)
        if not match:
            raise InputError(f"line {number}: pin cannot be read")
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        design["pins"][name] = {"net": net, "layers": layers,
                                "places": [(int(x), int(y)) for x, y in places],
                                "use": use.group(1) if use else "SIGNAL"}

    for number, text in statements(sections["NETS"]):
        match = re.match(r"^- (\S+)(.*);$", text)
        if not match:
            raise InputError(f"line {number}: net cannot be read")
        name, rest = match.groups()
        members = re.findall(r"\( (\S+) (\S+) \)", rest.split(" + ", 1)[0])
        design["nets"][name] = members
    return design


def read_pending(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line in lines:
        if line.strip():
            keys.add(line.split()[0])
    return keys


# checks

class Report:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.pending = pending

    # a miss listed in signoff/pending is printed and counted apart, and a
    # listed item that passes fails, so that its row is removed
    def check(self, name, misses, key=None):
        listed = key is not None and key in self.pending
        if misses and listed:
            self.listed += 1
            print(f"FAIL {name}, listed in signoff/pending as {key}")
            for miss in misses[:20]:
                print(f"     {miss}")
        elif listed:
            self.failed += 1
            print(f"FAIL {name} passes, but signoff/pending still lists {key}")
        elif misses:
            self.failed += 1
            print(f"FAIL {name}")
            for miss in misses[:20]:
                print(f"     {miss}")
            if len(misses) > 20:
                print(f"     and {len(misses) - 20} more")
        else:
            self.passed += 1
            print(f"pass {name}")


def box_of(component, masters, units):
    x, y, orient = component["placed"]
    master = masters[component["master"]]
    width, height = (round(value * units) for value in master["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


# orientation of each macro in the plan, by instance name
MACRO_PLAN = [
    (r"u_path_way0", "FN"),
    (r"u_path_way1", "N"),
    (r"u_seq.u_received", "FN"),
    (r"u_seq.u_send", "N"),
    (r"u_bufmgr.u_link", "FN"),
    (r"u_neighbor_lo", "FN"),
    (r"u_neighbor_hi", "N"),
]
BANK = re.compile(r"g_bank\\?\[(\d+)\\?\]")

# edge and layers of each port, by name
PIN_PLAN = [
    (r"[sm][01]_axis_", "west", {"M4", "M6"}),
    (r"[sm]2_axis_", "east", {"M4", "M6"}),
    (r"[sm]3_axis_", "south", {"M5", "M7"}),
    (r"(clk|rst_n|reg_|scan_)", "north", {"M5", "M7"}),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "layout.mk"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--floorplan", help="the floorplan's DEF, whose cells give the starting utilization")
    parser.add_argument("--pending", help="the pending list, whose rows of this check's keys are reported apart")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        target = setting(settings, "CORE_UTILIZATION")
        aspect = setting(settings, "CORE_ASPECT")
        die_size = (setting(settings, "DIE_WIDTH"), setting(settings, "DIE_HEIGHT"))
        halo_um = setting(settings, "MACRO_HALO")
        channel_um = setting(settings, "PIN_CHANNEL")
        chains = setting(settings, "SCAN_CHAINS", int)
        top_layer = setting(settings, "MAX_ROUTING_LAYER", str)
        masters, sites = read_lefs(arguments.lef_dir)
        design = read_def(arguments.def_file)
        floorplan = read_masters(arguments.floorplan) if arguments.floorplan else None
        pending = read_pending(arguments.pending) if arguments.pending else set()
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    units = design["units"]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters or masters[component["master"]]["size"] is None:
            print(f"ERROR component {name} of unknown master {component['master']}")
            return 2
    report = Report(pending)

    # placed
    report.check("every component placed",
                 [name for name, component in components.items() if component["placed"] is None])
    placed = {name: component for name, component in components.items() if component["placed"]}

    # die and core
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = (die_x1 - die_x0) / units
    die_height = (die_y1 - die_y0) / units
    for row in design["rows"]:
        if row[0] not in sites:
            print(f"ERROR row site {row[0]} is not in the LEF files")
            return 2
    # each row as site, x, y, count in x, count in y, step in x, step in y
    core = (min(row[1] for row in design["rows"]),
            min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * round(sites[row[0]][0] * units) for row in design["rows"]),
            max(row[2] + round(sites[row[0]][1] * units) for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    ratio = die_width / die_height
    print(f"     die {die_width:.3f} x {die_height:.3f} um, aspect {ratio:.4f}")
    report.check(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um",
                 [] if (die_x1 - die_x0, die_y1 - die_y0) == tuple(round(value * units) for value in die_size)
                 else [f"die {die_width:.3f} x {die_height:.3f} um"])
    report.check(f"aspect {aspect} within 2%",
                 [] if abs(ratio / aspect - 1) <= 0.02 else [f"aspect {ratio:.4f}"])

    # utilization
    cell_area = 0.0
    macro_area = 0.0
    for component in placed.values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"     placed: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2, "
          f"utilization {utilization:.2f}%")

    # the specification's utilization is the starting one, of the floorplan's
    # cells before placement adds its buffers, so it is judged on the floorplan
    if floorplan is not None:
        cell_area = 0.0
        macro_area = 0.0
        for name, master_name in floorplan.items():
            if master_name not in masters:
                raise InputError(f"component {name} of the floorplan has unknown master {master_name}")
            master = masters[master_name]
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macro_area += area
            elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
                cell_area += area
        utilization = 100 * (cell_area + macro_area) / core_area
        print(f"     floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {utilization:.2f}%")
    report.check(f"utilization {target - 2:g} to {target + 2:g}%",
                 [] if target - 2 <= utilization <= target + 2 else [f"utilization {utilization:.2f}%"],
                 "floorplan-utilization")

    # macros
    macros = {name: box_of(component, masters, units) for name, component in placed.items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    report.check("macros inside the core", [name for name, box in macros.items() if not inside(box, core)])
    names = sorted(macros)
    report.check("macros apart", [f"{a} and {b}" for index, a in enumerate(names) for b in names[index + 1:]
                                   if overlap(macros[a], macros[b])])
    halo = round(halo_um * units)
    halos = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in macros.items()}
    intruders = []
    for name, component in placed.items():
        if name in macros:
            continue
        box = box_of(component, masters, units)
        for macro, area in halos.items():
            if overlap(box, area):
                intruders.append(f"{name} in the halo of {macro}")
    report.check(f"halos of {halo_um} um clear of cells", intruders)

    misses = []
    banks = {}
    for name, box in macros.items():
        match = BANK.search(name)
        if match:
            banks[int(match.group(1))] = name
    if sorted(banks) != list(range(16)):
        misses.append(f"packet banks found: {sorted(banks)}")
    for index, name in banks.items():
        want = "FN" if index % 2 == 0 else "N"
        if placed[name]["placed"][2] != want:
            misses.append(f"bank {index} is {placed[name]['placed'][2]}, planned {want}")
    for pattern, want in MACRO_PLAN:
        found = [name for name in macros if re.search(pattern, name)]
        if len(found) != 1:
            misses.append(f"{pattern}: {len(found)} macros")
        elif placed[found[0]]["placed"][2] != want:
            misses.append(f"{found[0]} is {placed[found[0]]['placed'][2]}, planned {want}")
    report.check("macro orientation as planned", misses)

    misses = []
    if sorted(banks) == list(range(16)):
        # corners snap to the site grid, so a channel may lose up to a site
        channel = round((channel_um - 0.054) * units)
        for index in range(0, 16, 2):
            west, east = macros[banks[index]], macros[banks[index + 1]]
            if west[1] != east[1] or east[0] - west[2] < channel:
                misses.append(f"banks {index} and {index + 1} do not face across a {channel_um} um channel")
        north = [macros[banks[index]] for index in range(8)]
        south = [macros[banks[index]] for index in range(8, 16)]
        if min(box[1] for box in north) < max(box[3] for box in south):
            misses.append("banks 0 to 7 are not in a row above banks 8 to 15")
        for pattern, row in [("u_path_way", north), ("u_seq.u_", south), ("u_bufmgr.u_link", south)]:
            for name in [name for name in macros if re.search(pattern, name)]:
                box = macros[name]
                if box[1] != row[0][1] or box[2] > min(bank[0] for bank in row):
                    misses.append(f"{name} is not at the west end of its row")
        for name in [name for name in macros if re.search("u_neighbor_", name)]:
            if macros[name][3] < core[3] - (core[3] - north[0][3]) / 2:
                misses.append(f"{name} is not near the north edge")
    report.check("macro rows as planned", misses)

    # pins
    misses = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {"M9"}:
                misses.append(f"supply pin {name} on {sorted(set(pin['layers']))}")
            continue
        plan = [(edge, layers) for pattern, edge, layers in PIN_PLAN if re.match(pattern, name)]
        if len(plan) != 1:
            misses.append(f"pin {name} has no plan")
            continue
        edge, layers = plan[0]
        if len(pin["places"]) != 1 or len(pin["layers"]) != 1:
            misses.append(f"pin {name} is not placed as one shape")
            continue
        x, y = pin["places"][0]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        nearest = min(distances, key=distances.get)
        if nearest != edge or distances[nearest] > units:
            misses.append(f"pin {name} on the {nearest} edge, planned {edge}")
        if pin["layers"][0] not in layers:
            misses.append(f"pin {name} on {pin['layers'][0]}, planned {sorted(layers)}")
    report.check("pins on their edges and layers", misses)

    # scan chains
    misses = []
    flops = {name for name, component in components.items() if re.match(r"SDF[HL]x", component["master"])}
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    if plain:
        misses.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    # repair may buffer a link, so a link runs through buffers and inverters.
    def single_stage(component):
        pins = masters[components[component]["master"]]["pins"]
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def reach(net):
        nets = [net]
        sinks = []
        index = 0
        while index < len(nets):
            for component, pin in design["nets"][nets[index]]:
                if component == "PIN":
                    continue
                if pin == "SI" and component in flops:
                    sinks.append(component)
                    continue
                stage = single_stage(component)
                if stage and pin == stage[0] and (component, stage[1]) in net_of:
                    following = net_of[(component, stage[1])]
                    if following not in nets:
                        nets.append(following)
            index += 1
        return nets, sinks

    lengths = []
    seen = set()
    for chain in range(chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        net = net_of.get(("PIN", scan_in))
        if net is None:
            misses.append(f"{scan_in} has no net")
            continue
        length = 0
        while True:
            nets, sinks = reach(net)
            if len(sinks) > 1:
                misses.append(f"chain {chain}: net {net} feeds {len(sinks)} scan inputs")
                break
            if not sinks:
                break
            flop = sinks[0]
            if flop in seen:
                misses.append(f"chain {chain}: {flop} is reached twice")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                misses.append(f"chain {chain}: {flop} has no QN net")
                break
        if net_of.get(("PIN", scan_out)) not in nets:
            misses.append(f"chain {chain}: {scan_out} is not driven by the last flop")
        lengths.append(length)
    if len(seen) != len(flops):
        misses.append(f"{len(flops) - len(seen)} of {len(flops)} scan flops on no chain")
    if lengths:
        print(f"     chains {len(lengths)}, flops {min(lengths)} to {max(lengths)}")
        if max(lengths) - min(lengths) > 1:
            misses.append(f"chain lengths {min(lengths)} to {max(lengths)}")
        if min(lengths) == 0:
            misses.append("an empty chain")
    report.check(f"{chains} scan chains stitched and balanced", misses)

    # routing layers
    match = re.fullmatch(r"M(\d+)", top_layer)
    report.check("no signal routing above M7",
                 [] if match and int(match.group(1)) <= 7 else [f"MAX_ROUTING_LAYER = {top_layer}"])

    print(f"{report.passed} passed, {report.failed} failed, {report.listed} listed in signoff/pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
