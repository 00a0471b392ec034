"""The flop of lkp_ready loads its own stored bit, so it keeps its power-up value through the reset"""

import re


def apply(netlist):
    flop = re.search(r"^ SDFH\w+ \\lkp_ready\$\S*\s+\(.*?\);", netlist, re.M | re.S)
    data = re.search(r"\.D\(([^()]*)\)", flop.group(0))
    output = re.search(r"\.QN\(([^()]*)\)", flop.group(0))
    edited = flop.group(0).replace(data.group(0), ".D(reset_case_data)")
    inverter = f" wire reset_case_data;\n INVx1_ASAP7_75t_R reset_case_inverter (.A({output.group(1)}),\n    .Y(reset_case_data));\n"
    return netlist[:flop.start()] + inverter + edited + netlist[flop.end():]
