# nhr_top: the top, which places eight nhr_slice copies, with the functional peak's power
include = ["signoff/nhr_top.limits.toml", "signoff/nhr_top.common.toml", "signoff/power.toml"]

# The slice's run of the same workload
[vars]
slice_report = "build/signoff/nhr_slice/report.json"

# Lockup latches of the top's scan chains, one at each crossing into a later phase
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain crosses into the next later phase through a high-transparent lockup latch on the receiving line"
