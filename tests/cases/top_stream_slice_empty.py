"""The slice cell left empty, as a stream without the slice's GDS leaves it"""


def apply(layout, slice_name):
    layout.cell(slice_name).clear()
