# Narrower via stacks under the top's straps

import os
import re

import odb

columns = int(os.environ["VIA_COLUMNS"])
source = os.environ["STUDY_SOURCE"]
target = os.environ["STUDY_TARGET"]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Make a narrower copy of each stacked via from Metal1 to Metal5, keeping its rule, cut size and pitch
stacked = re.compile(r"via[1-4]_[2-5]_\d+_\d+_1_(\d+)_")
narrow = {}
for via in block.getVias():
    match = stacked.match(via.getName())
    if not match or int(match.group(1)) <= columns:
        continue
    params = via.getViaParams()
    params.setNumCutCols(columns)
    name = via.getName().replace(f"_1_{match.group(1)}_", f"_1_{columns}_", 1)
    copy = odb.dbVia.create(block, name)
    copy.setViaGenerateRule(via.getViaGenerateRule())
    copy.setViaParams(params)
    narrow[via.getName()] = copy
print(f"Narrowed {len(narrow)} vias to {columns} columns: {', '.join(sorted(narrow))}")

# Replace each placed copy in the supply nets' special wiring, at the same origin
replaced = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in list(swire.getWires()):
            if not box.isVia() or box.getBlockVia() is None:
                continue
            copy = narrow.get(box.getBlockVia().getName())
            if copy is None:
                continue
            x, y = box.getViaXY()
            odb.dbSBox.create(swire, copy, x, y, box.getWireShapeType())
            odb.dbSBox.destroy(box)
            replaced += 1
print(f"Replaced {replaced} placed vias")
if replaced == 0:
    raise SystemExit("via_columns.py: no via replaced")
odb.write_db(db, target)
