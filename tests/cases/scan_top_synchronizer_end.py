"""A synchronizer's first stage moved to the end of its top segment in the map"""

import re

EXPECT = "synchronizers"


def apply(block, chains):
    first_stage = re.compile(r"(^|\.)u_\w*sync\.first_stage\b")
    for rows in chains.values():
        found = [row for row in rows if row["kind"] == "flop" and first_stage.search(row["name"])]
        if found:
            rows.remove(found[0])
            end = max(index for index, row in enumerate(rows) if row["kind"] == "flop")
            rows.insert(end + 1, found[0])
            return
    raise RuntimeError("no synchronizer first stage on any chain")
