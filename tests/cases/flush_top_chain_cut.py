"""One top scan flop's scan input tied low in the top netlist, which cuts its chain"""

import re


def apply(netlist):
    inputs = list(re.finditer(r"\.SI\(([^()]*)\)", netlist))
    cut = inputs[len(inputs) // 2]
    return netlist[:cut.start()] + ".SI(1'b0)" + netlist[cut.end():]
