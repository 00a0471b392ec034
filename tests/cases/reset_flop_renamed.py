"""The flop of lkp_ready renamed to a name that the RTL does not have"""

import re


def apply(netlist):
    flop = re.search(r"^ (SDFH\w+) (\\lkp_ready\$\S*)\s+\(", netlist, re.M)
    return netlist[:flop.start(2)] + "spare_flop" + netlist[flop.end(2):]
