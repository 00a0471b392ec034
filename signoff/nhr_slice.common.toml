# nhr_slice: what the configurations of both workloads share
patience = 4

[files]
synth = "build/nhr_slice/synth.v"
odb = "build/nhr_slice/final.odb"
gds = "build/nhr_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nhr_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nhr_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nhr_slice/capture.sdc"]

# Slice boundary: flops on both sides, about half the cycle for each
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "walk_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lkp_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan chains in functional mode, where they hold still and keep the functional budget
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.5]

# Synchronous reset from the top's reset tree
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Every port in the test modes, half the 5 ns test clock period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"
