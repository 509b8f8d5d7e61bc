# Routed wires across the spine

import os
import sys

import odb

source = os.environ["STUDY_SOURCE"]
step = float(os.environ.get("STUDY_STEP", "50"))

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Find the spine between the partitions' inner edges
below, above = [], []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        (below if inst.getOrient() == "R0" else above).append(box)
if not below or not above:
    sys.exit(f"No partitions above and below a spine in {source}")
spine_bottom = max(box.yMax() for box in below)
spine_top = min(box.yMin() for box in above)
arm = max(box.xMax() for box in below + above)
cuts = [round(x * step * dbu) for x in range(1, int(arm / dbu / step) + 1)]
print(f"Spine {spine_bottom / dbu:.2f} to {spine_top / dbu:.2f} um, cuts every {step:g} um")

# Count the segments on the horizontal layers that cross each cut inside the spine
horizontal = {layer.getName() for layer in db.getTech().getLayers() if layer.getDirection() == "HORIZONTAL"}
crossings = {}
segments = 0
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    layer = None
    previous = None
    while True:
        step_kind = decoder.next()
        if step_kind == odb.dbWireDecoder.END_DECODE:
            break
        if step_kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
            if step_kind not in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                previous = None
            continue
        if step_kind not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            continue
        point = decoder.getPoint()
        x, y = point[0], point[1]
        if layer in horizontal and previous is not None and previous[1] == y and previous[0] != x and spine_bottom <= y <= spine_top:
            segments += 1
            low, high = sorted((previous[0], x))
            for cut in cuts:
                if low < cut < high:
                    crossings[(layer, cut)] = crossings.get((layer, cut), 0) + 1
        previous = (x, y)
if segments == 0:
    sys.exit(f"No routed horizontal wire in the spine of {source}")

# Report each cut against the tracks of the horizontal signal layers
layers = sorted({layer for layer, _ in crossings})
tracks = {}
for name in layers:
    layer = db.getTech().findLayer(name)
    tracks[name] = (spine_top - spine_bottom) // layer.getPitchY() if layer.getPitchY() else 0
signal_tracks = tracks.get("Metal3", 0) + tracks.get("Metal5", 0)
print("x (um) " + " ".join(f"{name:>9}" for name in layers) + "     total  share of Metal3 and Metal5 tracks")
busiest = (0, 0)
for cut in cuts:
    total = sum(crossings.get((name, cut), 0) for name in layers)
    busiest = max(busiest, (total, cut))
    print(f"{cut / dbu:6.0f} " + " ".join(f"{crossings.get((name, cut), 0):9d}" for name in layers)
          + f" {total:9d}  {100 * total / signal_tracks:.0f}%")
print(f"Busiest cut x = {busiest[1] / dbu:.0f} um: {busiest[0]} crossings on {signal_tracks} tracks "
      f"({100 * busiest[0] / signal_tracks:.0f}%)")
