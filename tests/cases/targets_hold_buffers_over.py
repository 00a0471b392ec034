"""Hold buffers added until they take over a tenth of the cell area, as a hold repair that ran away would leave them"""

import odb

EXPECT = "hold_buffers"


def apply(block):
    master = block.getDb().findMaster("HB4xp67_ASAP7_75t_R")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")))
    for i in range(area // 9 // (master.getWidth() * master.getHeight()) + 1):
        odb.dbInst.create(block, master, f"hold{900000 + i}")
