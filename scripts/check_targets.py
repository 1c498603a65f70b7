#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile


class InputError(Exception):
    pass


# targets
SLVT_SHARE_PCT = 35.0
# the outline is fixed at 50% with the synthesized cells, and the tree and
# repairs may add up to ten points before routing suffers
UTILIZATION_PCT = (48.0, 60.0)
# per corner: largest spread of the late clock arrival over the registers
# and memories, and the latest arrival, in ps
CLOCK_LIMITS = {"SS": {"skew": 100.0, "insertion": 400.0},
                "FF": {"skew": 70.0, "insertion": 260.0}}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ARRIVAL_TIMEOUT_S = 1800


def read_lefs(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    masters = {}
    sites = {}
    for path in files:
        name = None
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
                masters[name] = {"size": None, "block": False}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
    return masters, sites


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    units = None
    rows = []
    components = []
    inside = False
    ended = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
                if not match:
                    raise InputError(f"ROW cannot be read: {line.strip()}")
                rows.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END" and words[1:] == ["COMPONENTS"]:
                inside = False
                ended = True
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise InputError(f"component cannot be read: {line.strip()}")
                components.append((words[1], words[2]))
    if units is None or not rows or not components or not ended:
        raise InputError(f"{path} lacks UNITS, ROW or a whole COMPONENTS section")
    return units, rows, components


def layout_figures(def_file, lef_dir):
    masters, sites = read_lefs(lef_dir)
    units, rows, components = read_def(def_file)
    cells = 0
    slvt = 0
    area = 0.0
    for name, master in components:
        if master not in masters or masters[master]["size"] is None:
            raise InputError(f"component {name} of unknown master {master}")
        width, height = masters[master]["size"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += width * height
        if masters[master]["block"] or PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            raise InputError(f"cell {name} of {master} has no threshold flavor in its name")
        cells += 1
        slvt += flavor.group(1) == "SL"
    for row in rows:
        if row[0] not in sites:
            raise InputError(f"row site {row[0]} is not in the LEF files")
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + row[3] * round(sites[row[0]][0] * units) for row in rows)
    y1 = max(row[2] + round(sites[row[0]][1] * units) for row in rows)
    core = (x1 - x0) * (y1 - y0) / units ** 2
    return cells, 100.0 * slvt / cells, 100.0 * area / core


def clock_figures(arguments, process, folder):
    tool = shutil.which(arguments.openroad)
    if tool is None:
        raise InputError(f"{arguments.openroad} is not installed")
    output = os.path.join(folder, f"arrival_{process}.tsv")
    environment = dict(os.environ, ARRIVAL_PROCESS=process, ARRIVAL_DEF=os.path.abspath(arguments.def_file),
                       ARRIVAL_SPEF=os.path.abspath(arguments.spef), ARRIVAL_SDC=os.path.abspath(arguments.sdc),
                       ARRIVAL_OUT=output)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrival.tcl")
    log = os.path.join(folder, f"arrival_{process}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([tool, "-exit", script], env=environment, stdin=subprocess.DEVNULL,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=ARRIVAL_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise InputError(f"clock arrivals at {process} took over {ARRIVAL_TIMEOUT_S} s")
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.match(r"^\[?ERROR|^Error", line)]
    if result.returncode != 0 or errors:
        raise InputError(f"clock arrivals at {process} failed: {(errors or text.splitlines()[-1:] or ['no output'])[0]}")
    if not re.search(r"^arrival: \d+ clock pins", text, re.M):
        raise InputError(f"clock arrivals at {process}: no count in {log}")
    arrivals = []
    with open(output) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{output}: line cannot be read: {line.strip()}")
            try:
                arrivals.append((fields[0], float(fields[2])))
            except ValueError:
                raise InputError(f"{fields[0]} has no arrival at {process} ({fields[2]}), so its clock is not traced")
    if not arrivals:
        raise InputError(f"no clock pins at {process}")
    latest = max(arrivals, key=lambda item: item[1])
    earliest = min(arrivals, key=lambda item: item[1])
    mean = sum(value for _, value in arrivals) / len(arrivals)
    return len(arrivals), earliest, latest, mean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--work", help="folder for the timer's logs; a temporary one if not given")
    arguments = parser.parse_args()

    misses = []

    def miss(text):
        print(f"FAIL {text}")
        misses.append(text)

    try:
        for path in (arguments.def_file, arguments.spef, arguments.sdc):
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        cells, slvt_pct, utilization = layout_figures(arguments.def_file, arguments.lef_dir)
        print(f"     {cells} cells, SLVT {slvt_pct:.1f}%, utilization {utilization:.1f}%")
        if slvt_pct > SLVT_SHARE_PCT:
            miss(f"SLVT share {slvt_pct:.1f}% over {SLVT_SHARE_PCT:g}%")
        if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
            miss(f"utilization {utilization:.1f}% outside {UTILIZATION_PCT[0]:g} to {UTILIZATION_PCT[1]:g}%")

        folder = arguments.work or tempfile.mkdtemp(prefix="targets_")
        os.makedirs(folder, exist_ok=True)
        for process, limits in CLOCK_LIMITS.items():
            count, earliest, latest, mean = clock_figures(arguments, process, folder)
            skew = latest[1] - earliest[1]
            print(f"     {process}: {count} clock pins, arrival {earliest[1]:.1f} to {latest[1]:.1f} ps "
                  f"(mean {mean:.1f}), skew {skew:.1f} ps, latest {latest[0]}")
            if skew > limits["skew"]:
                miss(f"{process} skew {skew:.1f} ps over {limits['skew']:g} ps "
                              f"({earliest[0]} to {latest[0]})")
            if latest[1] > limits["insertion"]:
                miss(f"{process} insertion delay {latest[1]:.1f} ps over {limits['insertion']:g} ps")
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    if not misses:
        print("pass SLVT share, utilization, clock skew and insertion delay at SS and FF")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
