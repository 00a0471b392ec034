"""An inverter before the D pin of the flop of lkp_ready, which the RTL resets"""

import re


def apply(netlist):
    flop = re.search(r"^ SDFH\w+ \\lkp_ready\$\S*\s+\(.*?\);", netlist, re.M | re.S)
    data = re.search(r"\.D\(([^()]*)\)", flop.group(0))
    edited = flop.group(0).replace(data.group(0), ".D(reset_case_data)")
    inverter = f" wire reset_case_data;\n INVx1_ASAP7_75t_R reset_case_inverter (.A({data.group(1)}),\n    .Y(reset_case_data));\n"
    return netlist[:flop.start()] + inverter + edited + netlist[flop.end():]
