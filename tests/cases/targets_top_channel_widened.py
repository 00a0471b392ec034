"""The east column moved 2 um further east, widening the channel west of it past 12 um"""

EXPECT = "channels"


def apply(block):
    dbu = block.getDbUnitsPerMicron()
    for name in ("u_slice3", "u_slice7"):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 2 * dbu, y)
