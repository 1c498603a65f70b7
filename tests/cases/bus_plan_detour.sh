#!/usr/bin/env bash
# a routed DEF in which one bit of port 2's egress read bus runs through a 200 um loop on M4 must fail the bus
# plan check on that bus for the detour, on a bus that the routed design passes
set -uo pipefail
good_def="$1"
work="$2"
mkdir -p "$work"
bad_def="$work/detour.def"
bus="egress read 2"
chosen_file="$work/detour_source.txt"
rm -f "$chosen_file"

python3 scripts/check_bus_plan.py "$good_def" > "$work/good.log" 2>&1
if ! grep -q "^pass $bus:" "$work/good.log"; then
    echo "bus_plan_detour: the routed design does not pass '$bus', so a detour on it tells nothing" >&2
    exit 1
fi

# follow the bit through its buffers to the first net of two pins joined at two M1 vias, and route that net
# again from the first via up to M4, 100 um out and 100 um back, and down at the second via
python3 - "$good_def" "$bad_def" "$chosen_file" <<'EOF'
import re
import sys

good_def, bad_def, chosen_file = sys.argv[1:]
lines = open(good_def).readlines()

masters = {}
nets = {}
section = None
name = None
for number, line in enumerate(lines):
    words = line.split()
    if words and words[0] in ("COMPONENTS", "NETS", "END"):
        section = words[0] if words[0] != "END" else None
    elif section == "COMPONENTS" and words[:1] == ["-"]:
        masters[words[1]] = words[2]
    elif section == "NETS" and words[:1] == ["-"]:
        name = words[1]
        nets[name] = {"members": [], "routing": None, "last": None}
    if section == "NETS" and name:
        if re.match(r"\s*\+ ROUTED", line):
            nets[name]["routing"] = number
        if nets[name]["routing"] is None:
            nets[name]["members"] += re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
        if line.rstrip().endswith(";"):
            nets[name]["last"] = number
            name = None

net_of = {member: net for net, data in nets.items() for member in data["members"]}

# the first bit of the bus, from 256 on, whose path has such a net
chosen = None
for bit in range(256, 384):
    source = f"u_xbar.read_data\\[{bit}\\]$_DFF_P_"
    driver = (source, "QN")
    while driver in net_of and chosen is None:
        data = nets[net_of[driver]]
        routing = "".join(lines[data["routing"]:data["last"] + 1])
        vias = re.findall(r"M1 \( (-?\d+) (-?\d+) \) VIA12", routing)
        if len(data["members"]) == 2 and len(vias) == 2:
            chosen = net_of[driver]
            break
        buffers = [inst for inst, pin in data["members"]
                   if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, ""))]
        driver = (buffers[0], "Y") if buffers else None
    if chosen is not None:
        break
if chosen is None:
    sys.exit("no net of two pins joined at two M1 vias on the way from any bit of read_data 256 to 383")
open(chosen_file, "w").write(f"{bit}\n")

data = nets[chosen]
(first_x, first_y), (second_x, second_y) = [(int(x), int(y)) for x, y in
                                            re.findall(r"M1 \( (-?\d+) (-?\d+) \) VIA12",
                                                       "".join(lines[data["routing"]:data["last"] + 1]))]
turn = first_y + 100000 if first_y < 100000 else first_y - 100000
loop = [
    f"      + ROUTED M1 ( {first_x} {first_y} ) VIA12\n",
    f"      NEW M2 ( {first_x} {first_y} ) VIA23\n",
    f"      NEW M3 ( {first_x} {first_y} ) VIA34\n",
    f"      NEW M4 ( {first_x} {first_y} ) ( * {turn} ) ( {second_x} * ) ( * {second_y} )\n",
    f"      NEW M3 ( {second_x} {second_y} ) VIA34\n",
    f"      NEW M2 ( {second_x} {second_y} ) VIA23\n",
    f"      NEW M1 ( {second_x} {second_y} ) VIA12 ;\n",
]
lines[data["routing"]:data["last"] + 1] = loop
open(bad_def, "w").writelines(lines)
print(f"bus_plan_detour: net {chosen} of {source} now loops 100 um out and back on M4")
EOF
if [ $? -ne 0 ] || cmp -s "$good_def" "$bad_def" || [ ! -s "$chosen_file" ]; then
    echo "bus_plan_detour: no net of egress read 2 was rerouted" >&2
    exit 1
fi
bit=$(cat "$chosen_file")

python3 scripts/check_bus_plan.py "$bad_def" > "$work/detour.log" 2>&1
status=$?
grep -A3 "^FAIL $bus:" "$work/detour.log"
if [ "$status" -ne 1 ]; then
    echo "bus_plan_detour: the check exited $status, expected 1" >&2
    exit 1
fi
detour="^ *u_xbar.read_data\\[$bit\\]\$_DFF_P_/QN: .* um routed to "
if ! grep -A10 "^FAIL $bus:" "$work/detour.log" | grep -q "$detour"; then
    echo "bus_plan_detour: the check did not name the detour of read_data[$bit]" >&2
    exit 1
fi
echo "bus_plan_detour: the check failed as it must"
