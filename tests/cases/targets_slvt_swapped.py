"""Every RVT cell swapped for its SLVT twin, as a timing repair that reached for speed everywhere would leave them"""

EXPECT = "slvt"


def apply(block):
    db = block.getDb()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_R"):
            twin = db.findMaster(name[:-2] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)
