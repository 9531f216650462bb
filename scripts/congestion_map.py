"""Draws a map of routed horizontal wiring over a final DEF, as a share of the tracks in each tile.

Usage: congestion_map.py FINAL.def OUT.ppm [REPORT...]. Each REPORT is a global-route congestion report
whose over-capacity gcells are marked. The map counts the signal wires on M2, M4 and M6, the layers that
run east to west, over tiles of ten rows; macros are outlined. ImageMagick turns the PPM into a PNG.
"""

import re
import sys

import numpy

HORIZONTAL_PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
MACRO_SIZE = {"fakeregfile_32x46": (6.08, 16.8), "fakeregfile_128x64": (8.36, 33.6)}
TILE = 2.7
SCALE = 4


def point(token, last):
    words = token.split()
    x = last[0] if words[0] == "*" else int(words[0])
    y = last[1] if words[1] == "*" else int(words[1])
    return x, y


def main(def_path, out_path, reports):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)) / units, int(die.group(2)) / units
    columns, rows = int(width / TILE) + 1, int(height / TILE) + 1
    length = numpy.zeros((rows, columns))

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    segments = 0
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) ((?:\( [^)]* \) ?)+)", nets):
        layer = match.group(1)
        if layer not in HORIZONTAL_PITCH:
            continue
        points = re.findall(r"\( ([^)]*) \)", match.group(2))
        last = (0, 0)
        for first, second in zip(points, points[1:]):
            start = point(first, last)
            end = point(second, start)
            last = end
            if start[1] != end[1] or start[0] == end[0]:
                continue
            y = start[1] / units
            x0, x1 = sorted((start[0] / units, end[0] / units))
            row = int(y / TILE)
            for column in range(int(x0 / TILE), int(x1 / TILE) + 1):
                left, right = column * TILE, (column + 1) * TILE
                length[row, column] += max(0.0, min(x1, right) - max(x0, left))
            segments += 1
    if segments == 0:
        sys.exit(f"congestion_map: no routed wire on M2, M4 or M6 in {def_path}")
    tracks_per_um = sum(1 / pitch for pitch in HORIZONTAL_PITCH.values())
    usage = length / (TILE * TILE * tracks_per_um)

    image = numpy.zeros((rows * SCALE, columns * SCALE, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            share = min(1.0, usage[row, column])
            colour = (int(255 * min(1, 2 * share)), int(255 * min(1, 2 * (1 - share))), 40) if share > 0 else (0, 0, 0)
            top = (rows - 1 - row) * SCALE
            image[top:top + SCALE, column * SCALE:(column + 1) * SCALE] = colour

    def pixel(x, y):
        return min(rows * SCALE - 1, max(0, int((height - y) / TILE * SCALE))), \
            min(columns * SCALE - 1, max(0, int(x / TILE * SCALE)))

    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    macros = 0
    for name, master, x, y in re.findall(r"- (\S+) (fakeregfile_\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", components):
        w, h = MACRO_SIZE[master]
        x0, y0 = int(x) / units, int(y) / units
        r0, c0 = pixel(x0, y0 + h)
        r1, c1 = pixel(x0 + w, y0)
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = (255, 255, 255)
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = (255, 255, 255)
        macros += 1

    marked = 0
    for report in reports:
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read()):
            r, c = pixel((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
            image[max(0, r - 2):r + 3, max(0, c - 2):c + 3] = (255, 0, 255)
            marked += 1

    with open(out_path, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (columns * SCALE, rows * SCALE))
        out.write(image.tobytes())
    busiest = numpy.unravel_index(numpy.argmax(usage), usage.shape)
    print(f"congestion_map: {segments} wire segments, {macros} macros, {marked} over-capacity gcells marked; "
          f"tiles of {TILE} um, mean use {100 * usage[usage > 0].mean():.1f}% of the horizontal tracks, "
          f"busiest {100 * usage.max():.1f}% at ({busiest[1] * TILE:.0f}, {busiest[0] * TILE:.0f}) um")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: congestion_map.py FINAL.def OUT.ppm [REPORT...]")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
