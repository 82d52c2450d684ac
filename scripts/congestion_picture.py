# ----------------------------------------------------------------------
# congestion_picture.py    Picture of global-route overflow over the floorplan
# ----------------------------------------------------------------------

# Usage: congestion_picture.py DEF REPORT PNG LEF...
# DEF gives the die and the macros, the LEF files their sizes, REPORT is
# the router's congestion report. Exits 1 on anything it cannot read.

import re
import subprocess
import sys

from congestion_report import read_report, read_sizes

SCALE_UM = 4.0

BACKGROUND = (24, 24, 24)
MACRO      = (110, 110, 130)
MACRO_EDGE = (200, 200, 220)
HEAT       = [(255, 230, 60), (255, 150, 0), (255, 60, 0), (255, 0, 160)]


def fail(message):
    print(f"congestion_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    macros = []
    pattern = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = pattern.match(line)
                if match:
                    macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if len(macros) != 22:
        fail(f"{len(macros)} macros in {path}, expected 22")
    return units, die, macros


def main():
    if len(sys.argv) < 5:
        fail("usage: congestion_picture.py DEF REPORT PNG LEF...")
    def_path, report_path, png_path = sys.argv[1:4]
    macro_size = read_sizes(sys.argv[4:])
    units, die, macros = read_def(def_path)
    edges = read_report(report_path, fail)

    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    width = int(width_um / SCALE_UM) + 1
    height = int(height_um / SCALE_UM) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / SCALE_UM)), min(height, int(y1 / SCALE_UM) + 1)):
            for column in range(max(0, int(x0 / SCALE_UM)), min(width, int(x1 / SCALE_UM) + 1)):
                pixels[height - 1 - row][column] = colour

    # Macros
    for master, x, y, orientation in macros:
        if master not in macro_size:
            fail(f"no size for {master}")
        size_x, size_y = macro_size[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0 = x / units
        y0 = y / units
        fill(x0, y0, x0 + size_x, y0 + size_y, MACRO_EDGE)
        fill(x0 + SCALE_UM, y0 + SCALE_UM, x0 + size_x - SCALE_UM, y0 + size_y - SCALE_UM, MACRO)

    # Overflowing gcell edges, hottest drawn last
    for edge in sorted(edges, key=lambda item: item["over"]):
        level = min(len(HEAT) - 1, (edge["over"] - 1) // 3)
        x0, y0, x1, y1 = edge["box"]
        fill(x0 - SCALE_UM, y0 - SCALE_UM, x1 + SCALE_UM, y1 + SCALE_UM, HEAT[level])

    header = f"P6 {width} {height} 255\n".encode()
    body = bytes(value for row in pixels for pixel in row for value in pixel)
    result = subprocess.run(["convert", "ppm:-", "-strip", png_path], input=header + body)
    if result.returncode != 0:
        fail(f"convert could not write {png_path}")

    worst = max((edge["over"] for edge in edges), default=0)
    print(f"congestion_picture: {len(edges)} edges over capacity, worst by {worst} tracks, in {png_path}")


if __name__ == "__main__":
    main()
