# Report of nets that straddle an SRAM row inside the row's span, on one database of the top:
# signal nets whose standard cells lie above and below an SRAM within its x-span (their wire has to
# run round the row), scan hops likewise, and clock tree nets whose driver lies inside the span
# with sinks on the far side. A report for judging placements and trees, not a check: it passes
# or fails nothing.
# Usage: openroad -python -no_init -exit scripts/row_crossings.py DATABASE
import collections
import sys

import odb

HALO = 40.0  # the top's SRAM halo on the non-pin sides, in um

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def middle(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)


srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() and master.getName() != "pair_tile":
        box = inst.getBBox()
        srams.append((inst.getName(), box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))
if not srams:
    sys.exit("row_crossings: no SRAM in %s" % sys.argv[1])


def straddled(points):
    """the first SRAM whose span holds every point, with points below and above it"""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    for name, x0, y0, x1, y1 in srams:
        if min(ys) < y0 and max(ys) > y1 and min(xs) > x0 - HALO and max(xs) < x1 + HALO:
            return name
    return None


signal = collections.Counter()
clock = collections.Counter()
for net in block.getNets():
    kind = net.getSigType()
    if kind in ("POWER", "GROUND"):
        continue
    cells = [t for t in net.getITerms() if not t.getInst().getMaster().isBlock()]
    if kind == "CLOCK":
        drivers = [t for t in cells if t.getMTerm().getIoType() == "OUTPUT"]
        sinks = [t for t in cells if t.getMTerm().getIoType() == "INPUT"]
        if len(drivers) != 1 or not sinks:
            continue
        dx, dy = middle(drivers[0].getInst())
        for name, x0, y0, x1, y1 in srams:
            if not x0 - HALO <= dx <= x1 + HALO or y0 <= dy <= y1:
                continue
            far = [middle(t.getInst()) for t in sinks]
            far = [(x, y) for x, y in far if x0 - HALO < x < x1 + HALO and (y > y1 if dy < y0 else y < y0)]
            if far:
                clock[name] += 1
                print("clock %s across %s, %d sinks beyond" % (net.getName(), name, len(far)))
                break
    elif len(cells) >= 2:
        name = straddled([middle(t.getInst()) for t in cells])
        if name:
            signal[name] += 1
# scan hops: the flop that drives each scan input, and the flop
hops = 0
hop_length = 0.0
hops_across = 0
for inst in block.getInsts():
    data = inst.findITerm("SCD")
    if data is None or data.getNet() is None:
        continue
    drivers = [t for t in data.getNet().getITerms() if t.getMTerm().getIoType() == "OUTPUT"]
    if not drivers:
        continue
    (x0, y0), (x1, y1) = middle(drivers[0].getInst()), middle(inst)
    hops += 1
    hop_length += abs(x1 - x0) + abs(y1 - y0)
    if straddled([(x0, y0), (x1, y1)]):
        hops_across += 1
print("scan hops: %d, %.0f um in all, %d across a row" % (hops, hop_length, hops_across))
print("signal nets across a row: %d (%s)" % (sum(signal.values()), ", ".join("%s %d" % kv for kv in sorted(signal.items()))))
print("clock nets with the driver in a row's span and sinks beyond it: %d" % sum(clock.values()))
