# Broken copies of a database for the cell and stage checks (run with openroad -python)
# cells: 40% of the LVT and RVT logic cells in SLVT, one lane flop driving 30 more inverters, and an inverter
#   whose named output net has no load
# stages: the pending-write registers renamed, so that E16 has no endpoint
import re
import sys

import odb

mode, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if mode == "cells":
    logic = [inst for inst in block.getInsts()
             if re.search(r"_ASAP7_75t_[LR]$", inst.getMaster().getName())
             and not re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    swapped = 0
    for inst in logic:
        if swapped >= 0.4 * len(logic):
            break
        faster = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if faster is not None and not inst.getMaster().isSequential():
            inst.swapMaster(faster)
            swapped += 1
    flop = next(inst for inst in block.getInsts()
                if inst.getName().startswith("u_lane0.valid_e1") and inst.getMaster().getName().startswith("SDF"))
    net = flop.findITerm("QN").getNet()
    inverter = db.findMaster("INVx1_ASAP7_75t_L")
    for index in range(30):
        load = odb.dbInst_create(block, inverter, f"extra_load_{index}")
        load.findITerm("A").connect(net)
    idle = odb.dbInst_create(block, inverter, "idle_inverter")
    idle.findITerm("A").connect(net)
    idle.findITerm("Y").connect(odb.dbNet_create(block, "u_lane0.idle_e13"))
    print(f"{swapped} cells now SLVT, {flop.getName()} drives 31 more inverters, one of them idle_inverter")
elif mode == "stages":
    renamed = 0
    for inst in block.getInsts():
        if re.match(r"^(u_lane0|lane1\.u_lane1)\.pending\\\[", inst.getName()):
            inst.rename(inst.getName().replace(".pending", ".parked"))
            renamed += 1
    print(f"{renamed} pending-write registers renamed")
else:
    sys.exit(f"unknown mode {mode}")

odb.write_db(db, target)
