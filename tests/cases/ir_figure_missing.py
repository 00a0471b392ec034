"""The slice's functional run without its drop figure, as a run whose ir check stopped early would leave it"""

EXPECT = "functional peak"


def apply(reports):
    del reports["nhr_slice"]["figures"]["ir_drop_pct"]
