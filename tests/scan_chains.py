#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")
# the repair also takes the library's clock inverters (CKINVDC) as plain inverters
INVERTER_CELL = re.compile(r"^(INVx|CKINVDCx)")
SCAN_CELL = re.compile(r"^SDFHx")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def cell_directions(model_files):
    directions = {}
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                kind, names = declaration.groups()
                names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = kind
            directions[name] = pins
    return directions


def base_cell(name):
    return VT_SUFFIX.sub("_ASAP7_75t_R", name)


def write_flavors(path, directions, used):
    # the kit models only RVT, and the other flavors have the same functions
    lines = []
    for cell in sorted(used):
        base = base_cell(cell)
        if cell == base:
            continue
        if base not in directions:
            fail(f"no model for cell {cell}")
        pins = directions[base]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, kind in pins.items():
            lines.append(f"  {kind} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def parse_netlist(path, top):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def signal():
        # identifier with an optional bit select, or a constant
        name = take()
        if position < len(tokens) and tokens[position] == "[":
            select = []
            while tokens[position] != "]":
                select.append(take())
            select.append(take())
            name += "".join(select)
        return name.rstrip()

    inputs = set()
    instances = []
    assigns = []
    while position < len(tokens) and tokens[position] != "module":
        position += 1
    take()
    if take() != top:
        fail(f"first module of {path} is not {top}")
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    take()

    while position < len(tokens):
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                width = (msb, lsb)
            while True:
                name = take().rstrip()
                if word == "input":
                    if width:
                        low, high = min(width), max(width)
                        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        inputs.add(name)
                if take() == ";":
                    break
            continue
        if word == "assign":
            target = signal()
            if take() != "=":
                fail(f"unparsed assign to {target}")
            source = signal()
            if take() != ";":
                fail(f"unparsed assign to {target}")
            assigns.append((target, source))
            continue
        cell = word
        name = take().rstrip()
        if take() != "(":
            fail(f"unparsed statement at {cell} {name}")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"unparsed connection of {name}")
            pin = take()
            take()
            nets = []
            if tokens[position] == "{":
                take()
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        take()
                        continue
                    nets.append(signal())
                take()
            elif tokens[position] != ")":
                nets.append(signal())
            if take() != ")":
                fail(f"unparsed connection {name}.{pin}")
            pins[pin] = nets
        if take() != ";":
            fail(f"missing ';' after {name}")
        instances.append((cell, name, pins))
    return inputs, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--top", default="mfe")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", help="write the chains")
    parser.add_argument("--flavors", help="write LVT and SLVT cells that wrap the RVT models")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.macros:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cell_models = sorted(glob.glob(os.path.join(arguments.cells, "*.v")))
    if not cell_models:
        fail(f"no cell models in {arguments.cells}")
    directions = cell_directions(cell_models + arguments.macros)
    inputs, instances, assigns = parse_netlist(arguments.netlist, arguments.top)
    if arguments.flavors:
        write_flavors(arguments.flavors, directions, {cell for cell, _, _ in instances})
    if not arguments.out:
        return

    # driver of every net
    drivers = {}
    macros = 0
    scan_cells = set()
    for cell, name, pins in instances:
        base = base_cell(cell)
        if base not in directions:
            fail(f"no model for cell {cell} ({name})")
        if base.startswith("fakeram"):
            macros += 1
        if SCAN_CELL.match(base):
            scan_cells.add(name)
        for pin, nets in pins.items():
            kind = directions[base].get(pin)
            if kind is None:
                fail(f"{cell} has no pin {pin} ({name})")
            if kind != "output":
                continue
            for net in nets:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (base, name, pins)
    for target, source in assigns:
        if target in drivers:
            fail(f"net {target} has two drivers")
        drivers[target] = ("assign", target, {"A": [source]})

    # each chain from its output back to its input
    on_chain = set()
    lines = []
    for chain in range(arguments.chains):
        net = f"scan_out[{chain}]"
        length = 0
        inversion = 0
        visited = set()
        while net not in inputs:
            if net in visited:
                fail(f"chain {chain}: net {net} is reached twice")
            visited.add(net)
            if net not in drivers:
                fail(f"chain {chain}: net {net} has no driver")
            cell, name, pins = drivers[net]
            if cell == "assign" or BUFFER_CELL.match(cell):
                net = pins["A"][0]
            elif INVERTER_CELL.match(cell):
                inversion ^= 1
                net = pins["A"][0]
            elif SCAN_CELL.match(cell):
                if name in on_chain:
                    fail(f"chain {chain}: flop {name} is on another chain too")
                on_chain.add(name)
                length += 1
                inversion ^= 1
                net = pins["SI"][0]
            else:
                fail(f"chain {chain}: {net} is driven by {cell} {name}, not by a buffer, inverter or scan flop")
        if net != f"scan_in[{chain}]":
            fail(f"chain {chain}: scan_out[{chain}] starts at input {net}")
        if length == 0:
            fail(f"chain {chain}: no flops between scan_in and scan_out")
        lines.append(f"{chain} {length} {inversion}")

    missing = len(scan_cells - on_chain)
    if missing:
        fail(f"{missing} of {len(scan_cells)} scan flops are on no chain")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"macros {macros}\n")
    lengths = [int(line.split()[1]) for line in lines]
    print(f"scan chains: {len(lines)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, {macros} macros")


if __name__ == "__main__":
    main()
