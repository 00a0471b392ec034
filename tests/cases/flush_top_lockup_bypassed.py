"""One lockup latch replaced by a buffer in the top netlist, so that its chain loses a bit at that crossing"""

import re


def apply(netlist):
    latch = next(re.finditer(r"DHLx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", netlist, re.S))
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", latch.group(2)))
    buffer = f"BUFx2_ASAP7_75t_R {latch.group(1)} (.A({pins['D']}), .Y({pins['Q']}));"
    return netlist[:latch.start()] + buffer + netlist[latch.end():]
