"""The abstract's obstruction on the highest signal layer left out, so that the chip could route through the block"""


def apply(text):
    lines = text.split("\n")
    start = lines.index("  OBS")
    end = lines.index("  END", start)
    layers = [index for index in range(start, end) if lines[index].strip().startswith("LAYER M")]
    last = layers[-1]
    following = next((index for index in range(last + 1, end + 1) if index == end or "LAYER" in lines[index]), end)
    return "\n".join(lines[:last] + lines[following:])
