#!/usr/bin/env python3
# ============================================================================
# check_outline.py : top outline area and channels between tiles
# ============================================================================

import argparse
import re
import sys

from own_check import CannotRun, finish

OUTLINE_LIMIT_MM2 = 7.0
CHANNEL_LIMIT_UM = 20.0
TILE_MASTER = "trg_tile"
TILE_COUNT = 4

NUMBER = r"(-?\d+)"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------

def statements(path, section):
    """The ';'-ended statements of one DEF section, each as one string."""
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                break
            text.append(line.strip())
    if not inside:
        return None
    return [part.strip() for part in " ".join(text).split(";") if part.strip()]


def read_def(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                die = points
            elif line.startswith("COMPONENTS"):
                break
    if units is None or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = statements(path, "COMPONENTS")
    if components is None:
        raise CannotRun(f"{path} has no COMPONENTS")
    tiles = []
    for entry in components:
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != TILE_MASTER:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)\s+(\S+)", entry)
        if not place:
            raise CannotRun(f"tile {words[1]} is not placed: {entry}")
        tiles.append((words[1], int(place.group(2)), int(place.group(3)), place.group(4)))

    blockages = []
    for entry in statements(path, "BLOCKAGES") or []:
        if entry.startswith("- PLACEMENT"):
            points = [(int(x), int(y)) for x, y in POINT.findall(entry)]
            if len(points) != 2:
                raise CannotRun(f"cannot read the blockage {entry}")
            blockages.append(box(*points))
    return units, die, tiles, blockages


def tile_size(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"MACRO\s+" + TILE_MASTER + r"\b(.*?)END\s+" + TILE_MASTER, text, re.S)
    size = macro and re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(1))
    if not size:
        raise CannotRun(f"{path} gives no SIZE of {TILE_MASTER}")
    return float(size.group(1)), float(size.group(2))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1]))


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


def placed_box(tile, size, units):
    name, x, y, orient = tile
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# The die is a rectangle closed at the notch by a placement blockage. That
# blockage is the one with a corner on a corner of the die.
def notch_of(die, blockages):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    corners = {(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))}
    found = []
    for x0, y0, x1, y1 in blockages:
        if {(x0, y0), (x1, y0), (x0, y1), (x1, y1)} & corners:
            found.append((x0, y0, x1, y1))
    return max(found, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]), default=None)


def channels(boxes):
    """Gaps between neighbouring tiles: the pairs that face each other across
    free space, along x where they share rows and along y where they share
    columns."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for along, across in ((0, 1), (1, 0)):
                if overlap(a[across], a[across + 2], b[across], b[across + 2]) <= 0:
                    continue
                low, high = (a, b) if a[along] <= b[along] else (b, a)
                gap = high[along] - low[along + 2]
                between = [low[along + 2], high[along]]
                blocked = False
                for other in names:
                    if other in (first, second):
                        continue
                    c = boxes[other]
                    if (overlap(c[along], c[along + 2], *between) > 0
                            and overlap(c[across], c[across + 2], max(a[across], b[across]),
                                        min(a[across + 2], b[across + 2])) > 0):
                        blocked = True
                if not blocked:
                    found.append((first, second, "x" if along == 0 else "y", gap))
    return found


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top")
    parser.add_argument("--lef", required=True, help="LEF abstract of the tile")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = [f"{'layout':<28} {args.def_file}"]
    misses = 0
    try:
        units, die, tiles, blockages = read_def(args.def_file)
        size = tile_size(args.lef)

        if len(die) > 4:
            area = polygon_area(die)
            lines.append(f"{'die':<28} polygon of {len(die)} points")
        else:
            xs = [x for x, _ in die]
            ys = [y for _, y in die]
            area = polygon_area(die)
            lines.append(f"{'die box':<28} {(max(xs) - min(xs)) / units:.2f} x {(max(ys) - min(ys)) / units:.2f} um")
            notch = notch_of(die, blockages)
            if notch:
                area -= (notch[2] - notch[0]) * (notch[3] - notch[1])
                lines.append(f"{'notch':<28} {(notch[2] - notch[0]) / units:.2f} x {(notch[3] - notch[1]) / units:.2f} um"
                             f" at ({notch[0] / units:.2f}, {notch[1] / units:.2f})")
            else:
                lines.append(f"{'notch':<28} none found, the whole box is counted")
        area_mm2 = area / units / units / 1e6
        met = area_mm2 < OUTLINE_LIMIT_MM2
        misses += not met
        lines.append(f"{'outline':<28} {area_mm2:8.3f} mm2  limit < {OUTLINE_LIMIT_MM2} mm2  {'met' if met else 'MISSED'}")

        if len(tiles) != TILE_COUNT:
            raise CannotRun(f"{len(tiles)} instances of {TILE_MASTER}, not {TILE_COUNT}")
        boxes = {tile[0]: placed_box(tile, size, units) for tile in tiles}
        found = channels(boxes)
        if not found:
            raise CannotRun("no two tiles face each other")
        lines.append("")
        lines.append(f"{'channel':<28} {'axis':>4} {'width':>10}  result")
        for first, second, axis, gap in sorted(found):
            width = gap / units
            if gap < 0:
                verdict = "MISSED, tiles overlap"
            elif gap > CHANNEL_LIMIT_UM * units:
                verdict = "MISSED"
            else:
                verdict = "met"
            misses += verdict != "met"
            lines.append(f"{first + ' to ' + second:<28} {axis:>4} {width:7.2f} um  {verdict}")
        lines.append(f"limit: every channel at most {CHANNEL_LIMIT_UM} um")
    except (OSError, ValueError, CannotRun) as error:
        lines.append(f"cannot run: {error}")
        misses = None

    return finish(lines, misses, args.out)


if __name__ == "__main__":
    sys.exit(main())
