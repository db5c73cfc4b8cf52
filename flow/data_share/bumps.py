# =============================================================================
# bumps.py
# Supply bump feed points on the top's M9 straps
# =============================================================================

"""Usage: python3 flow/data_share/bumps.py LAYOUT.def [OUT.toml]

Writes the [power] sources of the top for sign-off: one 16 um pad per rail
every 50 um, VSS pads offset by half a pitch in both directions from VDD.
"""

import re
import sys

PAD = 16.0
PITCH = 50.0
LAYER = "M9"
OFFSETS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

# Points along the strap under a pad, from its centre
ALONG = (-5.4, 0.0, 5.4)


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / dbu, float(y) / dbu)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    straps = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        for x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+\d+[^()]*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                raise SystemExit(f"{LAYER} strap of {net} is not vertical")
            low, high = sorted((float(y0) / dbu, float(y1) / dbu))
            straps.setdefault(net, []).append((float(x0) / dbu, low, high))
    return die, straps


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# Each pad stands on the strap of its rail nearest its grid point, which
# moves it by at most half the strap pitch, and keeps to the die.
def sources(die, straps, net):
    x_max = max(x for x, _ in die)
    y_max = max(y for _, y in die)
    start_x, start_y = OFFSETS[net]
    points = []
    y = start_y
    while y + PAD / 2 <= y_max:
        x = start_x
        while x + PAD / 2 <= x_max:
            under = [s for s in straps[net] if s[1] <= y - PAD / 2 and s[2] >= y + PAD / 2]
            if under:
                strap_x = min(under, key=lambda s: abs(s[0] - x))[0]
                corners = [(strap_x + dx, y + dy) for dx in (-PAD / 2, PAD / 2) for dy in (-PAD / 2, PAD / 2)]
                if all(inside(corner, die) for corner in corners):
                    points += [(strap_x, y + along) for along in ALONG]
            x += PITCH
        y += PITCH
    return points


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    die, straps = read_def(sys.argv[1])
    lines = ["# Bump feed points: 16 um pads, 50 um pitch per rail, points on the M9 strap under each pad"]
    for net in ("VDD", "VSS"):
        if net not in straps:
            raise SystemExit(f"no {LAYER} straps on {net}")
        points = sources(die, straps, net)
        if not points:
            raise SystemExit(f"no pad of {net} lies on a strap")
        body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
        print(f"bumps: {net} {len(points) // len(ALONG)} pads", file=sys.stderr)
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        open(sys.argv[2], "w").write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
