#!/usr/bin/env python3
import argparse
import csv
import pathlib
import struct
import sys
import zlib

SCALE = 4
MARGIN = 8
BAR_HEIGHT = 16
EMPTY = (40, 40, 40)
OUTLINE = (255, 255, 255)
MARK = (0, 0, 0)


# blue through green and yellow to red over 0 to the limit, magenta above it
def colour(fraction):
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 120, 255)), (0.5, (0, 200, 80)), (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(round(a + (b - a) * max(share, 0.0)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                                   + chunk(b"IEND", b""))


def panel(voltages, reference, die, limit_volts, macros):
    width_um, height_um = die
    columns = int(width_um) + 1
    rows = int(height_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    peak = (-1.0, 0.0, 0.0)
    with open(voltages) as handle:
        for record in csv.DictReader(handle):
            x = float(record["X location"])
            y = float(record["Y location"])
            drop = abs(float(record["Voltage"]) - reference)
            column = min(max(int(x), 0), columns - 1)
            row = min(max(int(y), 0), rows - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if drop > peak[0]:
                peak = (drop, x, y)
    if peak[0] < 0:
        raise SystemExit(f"ir map: no node voltages in {voltages}")

    width = columns * SCALE
    height = rows * SCALE
    pixels = [EMPTY] * (width * height)
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                continue
            value = colour(worst[row][column] / limit_volts)
            for dy in range(SCALE):
                line = (height - 1 - (row * SCALE + dy)) * width
                for dx in range(SCALE):
                    pixels[line + column * SCALE + dx] = value

    def put(x, y, value):
        if 0 <= x < width and 0 <= y < height:
            pixels[(height - 1 - y) * width + x] = value

    for x_min, y_min, x_max, y_max in macros:
        left, right = int(x_min * SCALE), int(x_max * SCALE)
        bottom, top = int(y_min * SCALE), int(y_max * SCALE)
        for x in range(left, right + 1):
            put(x, bottom, OUTLINE)
            put(x, top, OUTLINE)
        for y in range(bottom, top + 1):
            put(left, y, OUTLINE)
            put(right, y, OUTLINE)

    # cross on the worst node
    centre_x, centre_y = int(peak[1] * SCALE), int(peak[2] * SCALE)
    for offset in range(-10, 11):
        for thickness in (-1, 0, 1):
            put(centre_x + offset, centre_y + thickness, MARK)
            put(centre_x + thickness, centre_y + offset, MARK)
    return width, height, pixels


def main():
    parser = argparse.ArgumentParser(description="Picture of the static IR drop of each rail.")
    parser.add_argument("--rail", action="append", required=True, help="NET=VOLTAGE_CSV=REFERENCE_VOLTS")
    parser.add_argument("--macros", required=True, type=pathlib.Path)
    parser.add_argument("--die", required=True, help="WIDTH,HEIGHT in um")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--limit-pct", required=True, type=float)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    die = tuple(float(value) for value in arguments.die.split(","))
    limit_volts = arguments.supply * arguments.limit_pct / 100.0
    with open(arguments.macros) as handle:
        macros = [tuple(float(record[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
                  for record in csv.DictReader(handle)]

    # one panel a rail, top to bottom, then the colour bar from 0 to the limit and beyond
    panels = []
    for rail in arguments.rail:
        net, voltages, reference = rail.split("=")
        panels.append(panel(voltages, float(reference), die, limit_volts, macros))
    width = max(panel_width for panel_width, _, _ in panels) + 2 * MARGIN
    height = sum(panel_height for _, panel_height, _ in panels) + MARGIN * (len(panels) + 2) + BAR_HEIGHT
    pixels = [(255, 255, 255)] * (width * height)
    top = MARGIN
    for panel_width, panel_height, panel_pixels in panels:
        for row in range(panel_height):
            start = (top + row) * width + MARGIN
            pixels[start:start + panel_width] = panel_pixels[row * panel_width:(row + 1) * panel_width]
        top += panel_height + MARGIN
    bar_width = width - 2 * MARGIN
    for column in range(bar_width):
        value = colour(1.1 * column / (bar_width - 1))
        for row in range(BAR_HEIGHT):
            pixels[(top + row) * width + MARGIN + column] = value
    write_png(arguments.output, width, height, pixels)
    print(f"ir map: {arguments.output} with {len(panels)} rails, colour scale 0 to {limit_volts * 1e3:.1f} mV "
          f"({arguments.limit_pct} %), magenta above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
