# nhr_top: what the configurations of both workloads share
design = "design.json"
patience = 4

[files]
synth = "build/nhr_top/synth.v"
odb = "$top_database"
gds = "$top_gds"

# The hardened slice, by the committed copies of the views that make abstract-slice writes
# Each copy counts with the power of the slice's own run of the same workload.
[[macro]]
name = "nhr_slice"
lef = "views/nhr_slice/nhr_slice.lef"
gds = "build/nhr_slice/final.gds"
lib = { slow = "views/nhr_slice/nhr_slice_slow.lib", typical = "views/nhr_slice/nhr_slice_typical.lib", fast = "views/nhr_slice/nhr_slice_fast.lib" }
report = "$slice_report"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nhr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nhr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nhr_top/capture.sdc"]

# Scan pins in functional mode, where the chains hold still and keep the slice boundary's half cycle
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan pins in the test modes, 40% of the 5 ns test clock period
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port in the test modes, half the 5 ns test clock period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "nhr_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the slices' scan inputs, which only scan_en high reads; scan_out is tied low in the RTL"

# Lockup latches of the top's scan chains, one at each crossing into a later phase
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain crosses into the next later phase through a high-transparent lockup latch on the receiving line"

# Functional peak at 3% misses, from the workload run
[[goal]]
figure = "bench_lookup_gps"
min = 7.2

# Hashed random traffic, from the random run
[[goal]]
figure = "bench_random_gps"
min = 6.5

# APB inputs with no load
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "an access starts from psel alone and the registers are word-addressed, so the slave reads neither penable nor the byte offset"

# Crossings between core_clk and apb_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.first_stage"]
reason = "the core reset enters through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_in_core_sync.first_stage", "u_reset_ctrl.u_apb_sync.first_stage"]
reason = "the APB reset enters through a two-flop synchronizer in each domain"

# Synthesis merges the core reset tree's registers into the one named after the first port stage.
[[crossing]]
scheme = "synchroniser"
from = ["g_port[0].u_port_in.rst_n", "u_apb_regs.core_acknowledge", "u_apb_regs.core_request"]
reason = "the core's reset status and the APB handshake's request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index", "u_apb_regs.request_data", "u_apb_regs.request_write"]
reason = "the APB side holds the request from its request toggle until the acknowledge returns, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_error", "u_apb_regs.response_data"]
reason = "the core holds the response until the APB side takes it on the synchronized acknowledge"
