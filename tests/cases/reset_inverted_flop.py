"""The flop of lkp_ready stores the inverse of its RTL bit, with inverters before D and after QN

The function at the ports is unchanged, so only the stored bit, which scan shifts out, differs.
"""

import re


def apply(netlist):
    flop = re.search(r"^ SDFH\w+ \\lkp_ready\$\S*\s+\(.*?\);", netlist, re.M | re.S)
    data = re.search(r"\.D\(([^()]*)\)", flop.group(0))
    output = re.search(r"\.QN\(([^()]*)\)", flop.group(0))
    edited = flop.group(0).replace(data.group(0), ".D(reset_case_data)").replace(output.group(0), ".QN(reset_case_output)")
    inverters = (" wire reset_case_data;\n wire reset_case_output;\n"
                 f" INVx1_ASAP7_75t_R reset_case_data_inverter (.A({data.group(1)}),\n    .Y(reset_case_data));\n"
                 f" INVx1_ASAP7_75t_R reset_case_output_inverter (.A(reset_case_output),\n    .Y({output.group(1)}));\n")
    return netlist[:flop.start()] + inverters + edited + netlist[flop.end():]
