# Writes a copy of a placed database with one SRAM turned and one port moved (run with openroad -python)
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

sram = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_bank0" in inst.getName())
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")

port = block.findBTerm("qp_valid")
pin = next(iter(port.getBPins()))
box = next(iter(pin.getBoxes()))
layer = box.getTechLayer()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, 0, 10000, 192, 10024)

odb.write_db(db, target)
