# deliberate test damage: a copy of the top's parasitics with a large capacitance on one tile's
# clock pin, so that the tile's registers are clocked well after the top's and clock_tree fails
# on that tile's balance alone
import os
import re
import sys

netlist = os.environ["FAULT_NETLIST"]
source = os.environ["FAULT_SOURCE"]
target = os.environ["FAULT_TARGET"]
tile = os.environ["FAULT_TILE"]
added_cap = float(os.environ["FAULT_CAP"])

with open(netlist) as handle:
    found = re.search(r"\bpair_tile\s+" + re.escape(tile) + r"\s*\((.*?)\);", handle.read(), re.S)
if not found:
    sys.exit(f"no pair_tile {tile} in {netlist}")
port = re.search(r"\.clk\(\s*([^\s)]+)\s*\)", found.group(1))
if not port:
    sys.exit(f"{tile} has no clk connection in {netlist}")
net = port.group(1)

with open(source) as handle:
    lines = handle.read().split("\n")
names = {}
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
        continue
    if in_map:
        if not line.startswith("*"):
            if line.strip():
                break
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0][1:].isdigit():
            break
        names[fields[1].replace("\\", "")] = fields[0]
if net not in names or tile not in names:
    sys.exit(f"{net} or {tile} not in the name map of {source}")

# the file's capacitances are in units of its *C_UNIT, which carries the corner's RC factor
unit = next((line.split() for line in lines if line.startswith("*C_UNIT")), None)
scale = {"PF": 1.0, "FF": 1e-3}
if not unit or len(unit) != 3 or unit[2] not in scale:
    sys.exit(f"no capacitance unit in {source}")
added = added_cap / (float(unit[1]) * scale[unit[2]])

net_id = names[net]
node = f"{names[tile]}:clk"
changed = 0
inside = False
section = ""
for number, line in enumerate(lines):
    if line.startswith("*D_NET "):
        inside = line.split()[1] == net_id
        section = ""
        continue
    if not inside:
        continue
    if line.startswith("*"):
        section = line.split()[0]
        if section == "*END":
            inside = False
        continue
    fields = line.split()
    if section == "*CAP" and len(fields) == 3 and fields[1] == node:
        fields[2] = f"{float(fields[2]) + added:.6g}"
        lines[number] = " ".join(fields)
        changed += 1
if changed != 1:
    sys.exit(f"{changed} ground capacitances of {node} on {net} in {source}, expected 1")

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"{tile}/clk on {net}: {added_cap} pF added to its ground capacitance in {target}")
