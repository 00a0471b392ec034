"""The top's drop in shift at the whole 2.4% that both levels share, as a grid fed from too few bumps would give"""

EXPECT = "shift"


def apply(reports):
    reports["nhr_top_shift"]["figures"]["ir_drop_pct"] = 2.4
