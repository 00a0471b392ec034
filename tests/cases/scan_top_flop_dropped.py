"""One top flop left off chain 6 in the map"""

EXPECT = "coverage"


def apply(block, chains):
    chains[6].pop(100)
