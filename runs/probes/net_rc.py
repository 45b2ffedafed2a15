# ============================================================
# net_rc.py  one top net's route length, resistance and Elmore delay
# ============================================================

# Run: python3 runs/probes/net_rc.py DEF SPEF NET
# Reads the net's routing from the DEF (length per layer) and its RC network from the SPEF (grounded and coupling
# capacitance both to ground), then gives the resistance and Elmore delay from the driver to each pin.
import collections
import re
import sys

def_path, spef_path, net = sys.argv[1:4]

# ---------------- route length ----------------

with open(def_path) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index(f"\n    - {net} ")
body = text[start:text.index(";\n", start)]
length = collections.defaultdict(int)
for segment in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
    layer = re.match(r"\s*(M\d+)", segment)
    if not layer:
        continue
    previous = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous:
            length[layer.group(1)] += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
print("route " + ", ".join(f"{layer} {value / units:.1f} um" for layer, value in sorted(length.items()))
      + f", total {sum(length.values()) / units:.1f} um")

# ---------------- RC network ----------------

names = {}
caps = collections.defaultdict(float)
resistors = []
pins = []
with open(spef_path) as stream:
    section = None
    found = False
    for line in stream:
        fields = line.split()
        if not found:
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[:1] == ["*D_NET"] and names.get(fields[1], fields[1]) == net:
                found = True
            continue
        if fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
            section = fields[0]
        elif fields[:1] == ["*END"]:
            break
        elif section == "*CONN" and fields[:1] == ["*I"]:
            pins.append((fields[1], fields[2]))
        elif section == "*CAP" and len(fields) == 3:
            caps[fields[1]] += float(fields[2])
        elif section == "*CAP" and len(fields) == 4:
            caps[fields[1]] += float(fields[3])
        elif section == "*RES" and len(fields) == 4:
            resistors.append((fields[1], fields[2], float(fields[3])))

def readable(node):
    instance, _, pin = node.partition(":")
    return f"{names.get(instance, instance)}/{pin}"

driver = next(node for node, direction in pins if direction == "O")
neighbours = collections.defaultdict(list)
for a, b, ohms in resistors:
    neighbours[a].append((b, ohms))
    neighbours[b].append((a, ohms))
parent = {driver: (None, 0.0)}
order = [driver]
for node in order:
    for other, ohms in neighbours[node]:
        if other not in parent:
            parent[other] = (node, ohms)
            order.append(other)
downstream = dict(caps)
for node in reversed(order):
    above = parent[node][0]
    if above:
        downstream[above] = downstream.get(above, 0.0) + downstream.get(node, 0.0)

print(f"net {net}: {sum(caps.values()) * 1000:.1f} fF, {sum(r for *_, r in resistors):.0f} ohm in "
      f"{len(resistors)} resistors, driver {readable(driver)}")
for node, direction in pins:
    if direction == "O":
        continue
    ohms = 0.0
    elmore = 0.0
    at = node
    while parent[at][0]:
        above, resistance = parent[at]
        ohms += resistance
        elmore += resistance * downstream.get(at, 0.0)
        at = above
    print(f"  {readable(node):32s} {ohms:8.0f} ohm  Elmore {elmore:7.1f} ps")
