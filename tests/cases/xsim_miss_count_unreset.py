"""The miss queue's count of used entries left without reset, which feeds lkp_ready"""

FILE = "rtl/slice/nhr_miss_queue.sv"


def apply(text):
    return text.replace("      used <= '0;\n", "", 1)
