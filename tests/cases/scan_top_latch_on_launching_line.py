"""The lockup latch ahead of slice 1 on chain 5 clocked from the launching slice's line"""

EXPECT = "lockup"


def apply(block, chains):
    rows = chains[5]
    index = next(index for index, row in enumerate(rows) if row["kind"] == "latch")
    launching = block.findInst(rows[index - 1]["name"])
    latch = block.findInst(rows[index]["name"])
    latch.findITerm("CLK").disconnect()
    latch.findITerm("CLK").connect(launching.findITerm("clk").getNet())
