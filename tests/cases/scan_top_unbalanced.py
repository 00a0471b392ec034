"""150 top flops moved from chain 1's segment to chain 0's in the map"""

EXPECT = "balance"


def apply(block, chains):
    segment = [row for row in chains[1] if row["kind"] == "flop"]
    moved = segment[-150:]
    for row in moved:
        chains[1].remove(row)
    end = max(index for index, row in enumerate(chains[0]) if row["kind"] == "flop")
    chains[0][end + 1:end + 1] = moved
