"""A fifth more cells, as if the core had been sized before scan, the clock tree and repair"""

import odb

EXPECT = "utilization"


def apply(block):
    master = block.getDb().findMaster("BUFx2_ASAP7_75t_R")
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    for i in range(len(cells) // 5):
        odb.dbInst.create(block, master, f"extra_buffer_{i}")
