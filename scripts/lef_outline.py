#==============================================================================
# lef_outline.py
# Abstract obstructions cut to a rectilinear die
#==============================================================================

import argparse
import re
import sys

DIEAREA = re.compile(r'^DIEAREA\s+(.*?);', re.M)
POINT   = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)')
UNITS   = re.compile(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', re.M)
SIZE    = re.compile(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', re.M)
RECT    = re.compile(r'^(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;\s*$')


def die_polygon(def_text):
    match = DIEAREA.search(def_text)
    units = UNITS.search(def_text)
    if not match or not units:
        sys.exit('FAIL  no DIEAREA or UNITS in the DEF')
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in POINT.findall(match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def inside(points, x, y):
    """Even-odd test of a point that lies on no edge."""
    count = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and (y0 > y) != (y1 > y) and x < x0:
            count += 1
    return count % 2 == 1


def slabs(points):
    """Rectangles that tile the polygon, one row of them per band of y."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangles = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        run = None
        for left, right in zip(xs, xs[1:]):
            if inside(points, (left + right) / 2, middle_y):
                run = (run[0], right) if run else (left, right)
            elif run:
                rectangles.append((run[0], bottom, run[1], top))
                run = None
        if run:
            rectangles.append((run[0], bottom, run[1], top))
    return rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.def_file) as source:
        points = die_polygon(source.read())
    rectangles = slabs(points)
    with open(args.lef) as source:
        lines = source.read().splitlines()

    size = SIZE.search('\n'.join(lines))
    if not size:
        sys.exit('FAIL  no SIZE in the LEF')
    width, height = float(size.group(1)), float(size.group(2))

    # Only obstructions over the whole bounding box are cut, so that the
    # abstract leaves the area outside the die free.
    output = []
    in_obstruction = False
    replaced = 0
    for line in lines:
        if line.strip() == 'OBS':
            in_obstruction = True
        elif in_obstruction and line.strip() == 'END':
            in_obstruction = False
        match = RECT.match(line)
        if in_obstruction and match:
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if box == (0.0, 0.0, width, height):
                for left, bottom, right, top in rectangles:
                    output.append(f'{match.group(1)}RECT  {left:g} {bottom:g} {right:g} {top:g} ;')
                replaced += 1
                continue
        output.append(line)

    if replaced == 0:
        sys.exit('FAIL  no obstruction covers the bounding box')
    with open(args.output, 'w') as target:
        target.write('\n'.join(output) + '\n')
    print(f'outline: {len(rectangles)} rectangles in each of {replaced} obstructions')


if __name__ == '__main__':
    main()
