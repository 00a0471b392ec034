"""The lockup latch ahead of slice 2 on chain 3 taken out, with its input wired straight on"""

import odb

EXPECT = "lockup"


def apply(block, chains):
    row = [row for row in chains[3] if row["kind"] == "latch"][1]
    latch = block.findInst(row["name"])
    data = latch.findITerm("D").getNet()
    output = latch.findITerm("Q").getNet()
    for iterm in list(output.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(data)
    odb.dbInst.destroy(latch)
    chains[3].remove(row)
