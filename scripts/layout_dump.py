# Writes the boxes of a database's cells by unit, for layout_picture.py.
# usage: openroad -no_splash -exit -python scripts/layout_dump.py DATABASE OUT.json
# A cell with a unit's name belongs to that unit. A cell of the flat synthesis without one goes to the unit
# that unit_cells.py attributes it to by its connections; inserted buffers, tree cells, shared logic and taps
# stay in the group "other".
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
group_of_unit = {row: prefix.split(".")[0] for row, prefix in unit_cells.UNITS}


def box_of(item):
    box = item.getBBox()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


named = {}
for instance in block.getInsts():
    unit = unit_cells.unit_of_name(instance.getName().replace("\\", ""))
    if unit:
        named[instance.getName()] = unit
graph = unit_cells.Graph(block, named)

groups = {}
counts = {"named": 0, "attributed": 0, "other": 0}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or master.isFiller():
        continue
    name = instance.getName().replace("\\", "")
    if master.isBlock():
        group = "macro"
    elif instance.getName() in named:
        group = group_of_unit[named[instance.getName()]]
        counts["named"] += 1
    elif unit_cells.ANONYMOUS.fullmatch(name) and not master.getName().startswith("TIE"):
        unit, _ = unit_cells.attribute(graph, instance.getName())
        group = group_of_unit.get(unit, "other")
        counts["attributed" if unit in group_of_unit else "other"] += 1
    else:
        group = "other"
        counts["other"] += 1
    groups.setdefault(group, []).append(box_of(instance))

print(f"layout dump: {counts['named']} cells by name, {counts['attributed']} by connection, "
      f"{counts['other']} other")
die = block.getDieArea()
core = block.getCoreArea()
json.dump({"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
           "core": [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale],
           "groups": groups}, open(sys.argv[2], "w"))
sys.stdout.flush()
os._exit(0)
