"""The abstract's first signal pin moved one track along its edge"""

import re


def apply(text):
    match = re.search(r"(  PIN (?!VDD|VSS)\S+\n(?:(?!  END).*\n)*?\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", text)
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{x1 + 0.144:.3f} {y1} {x2 + 0.144:.3f} {y2}"
    return text[:match.start(2)] + moved + text[match.end(5):]
