"""The test enable of slice 2's phase gate taken from scan_en, which would open it in every phase"""

import re

EXPECT = "enable"


def apply(block, chains):
    gate = next(inst for inst in block.getInsts() if re.match(r"u_clock_ctrl\.g_slice_gate\\?\[2\\?\]", inst.getName())
                and inst.getMaster().getName().startswith("ICG"))
    gate.findITerm("SE").disconnect()
    gate.findITerm("SE").connect(block.findBTerm("scan_en").getNet())
