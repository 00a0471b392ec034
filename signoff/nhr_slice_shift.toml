# nhr_slice_shift: the slice's power and IR drop in shift, run with --only power,ir
include = ["signoff/nhr_slice.limits.toml", "signoff/nhr_slice.common.toml", "signoff/power_shift.toml", "signoff/power_macros_shift.toml"]

# The slice alone, with random data shifted through its own chains
design = "designs/nhr_slice_shift.json"

# Shift clock period at the slice's clock pin, which gets one pulse of the tester's clock every 5 ns
[vars]
shift_period_ns = "5"
