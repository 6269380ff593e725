# Die and macro outlines of a database, in um, for ir_map.py (run with openroad -python)

import hashlib
import json
import sys

import odb

database_path, outlines_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


macros = []
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        macros.append({"name": instance.getName(), "master": instance.getMaster().getName(),
                       "orient": instance.getOrient(), "box": microns(instance.getBBox())})

with open(database_path, "rb") as stream:
    digest = hashlib.sha256(stream.read()).hexdigest()

with open(outlines_path, "w") as stream:
    json.dump({"database": database_path, "sha256": digest, "top": block.getName(),
               "die": microns(block.getDieArea()), "macros": macros}, stream, indent=1)
print(f"{block.getName()}: die {microns(block.getDieArea())}, {len(macros)} macros")
