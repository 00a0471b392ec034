# Every cell half again as slow on late paths, as at a corner that the flow never repaired

set_timing_derate -late 1.5 -cell_delay
