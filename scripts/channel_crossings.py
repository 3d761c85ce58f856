# Counts the routed wires that cross each channel between two facing macros of a routed DEF, by layer,
# against the tracks that the channel holds on that layer. A channel lies between two macros whose
# spans overlap: wires along it are counted where they cross its middle line, and wires across it
# are counted on the two macros' facing edges. Used to size the top's channels, not as a check.
# Usage: python3 scripts/channel_crossings.py ROUTED.def LEF...
import re
import sys

PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}

if len(sys.argv) < 3:
    sys.exit("usage: channel_crossings.py ROUTED.def LEF...")

sizes = {}
for lef in sys.argv[2:]:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
            master = None
if not sizes:
    sys.exit("channel_crossings: no macro size in the LEFs")

unit = None
macros = []
segments = []
section = None
layer = None
last = None
with open(sys.argv[1]) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            unit = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            found = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            width, height = sizes[words[2]]
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(1)) / unit, int(found.group(2)) / unit
            macros.append((words[1], words[2], x, y, x + width, y + height))
        elif section == "NETS":
            if words[0] == "-":
                layer = None
            tokens = re.findall(r"\(|\)|[^\s()]+", line)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == ";":
                    layer = None
                elif token == "(" and layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    px = last[0] if x == "*" else int(x) / unit
                    py = last[1] if y == "*" else int(y) / unit
                    if last is not None and layer in PITCH and (px, py) != last:
                        segments.append((layer, last[0], last[1], px, py))
                    last = (px, py)
                    while tokens[index] != ")":
                        index += 1
                elif token == "RECT":
                    index += 9
                    continue
                index += 1
if unit is None or not macros or not segments:
    sys.exit("channel_crossings: no units, macros or routed wires in %s" % sys.argv[1])


def crossing(segment, horizontal_cut, position, low, high):
    """a segment crosses a cut line at position, between low and high along the line"""
    layer, x0, y0, x1, y1 = segment
    if horizontal_cut:
        return min(y0, y1) < position < max(y0, y1) and low <= x0 <= high and x0 == x1
    return min(x0, x1) < position < max(x0, x1) and low <= y0 <= high and y0 == y1


channels = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        for a, b in ((first, second), (second, first)):
            name_a, _, ax0, ay0, ax1, ay1 = a
            name_b, _, bx0, by0, bx1, by1 = b
            low, high = max(ax0, bx0), min(ax1, bx1)
            if high - low > 1 and 0 < by0 - ay1 < 300:
                blocked = any(m[2] < high and m[4] > low and m[3] < by0 and m[5] > ay1 for m in macros if m not in (a, b))
                if not blocked:
                    channels.append(("rows", name_a, name_b, low, high, ay1, by0))
            low, high = max(ay0, by0), min(ay1, by1)
            if high - low > 1 and 0 < bx0 - ax1 < 300:
                blocked = any(m[3] < high and m[5] > low and m[2] < bx0 and m[4] > ax1 for m in macros if m not in (a, b))
                if not blocked:
                    channels.append(("columns", name_a, name_b, low, high, ax1, bx0))

print("channel                                        gap_um  span_um  along: layer wires/tracks  across: layer wires")
for kind, name_a, name_b, low, high, near, far in channels:
    gap = far - near
    middle = (near + far) / 2
    along = {}
    across = {}
    for segment in segments:
        layer = segment[0]
        if kind == "rows":
            if layer in HORIZONTAL and crossing(segment, False, (low + high) / 2, near, far):
                along[layer] = along.get(layer, 0) + 1
            if layer not in HORIZONTAL and crossing(segment, True, middle, low, high):
                across[layer] = across.get(layer, 0) + 1
        else:
            if layer not in HORIZONTAL and crossing(segment, True, (low + high) / 2, near, far):
                along[layer] = along.get(layer, 0) + 1
            if layer in HORIZONTAL and crossing(segment, False, middle, low, high):
                across[layer] = across.get(layer, 0) + 1
    along_text = " ".join("%s %d/%d" % (layer, count, int(gap / PITCH[layer])) for layer, count in sorted(along.items()))
    across_text = " ".join("%s %d" % (layer, count) for layer, count in sorted(across.items()))
    label = "%s | %s" % (name_a.replace("u_lists.", "").replace(".u_macro", "").replace("u_feeder.", ""),
                         name_b.replace("u_lists.", "").replace(".u_macro", "").replace("u_feeder.", ""))
    print("%-8s %-38s %7.2f %8.2f  along: %s  across: %s" % (kind, label, gap, high - low, along_text or "none", across_text or "none"))
