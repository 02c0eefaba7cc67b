#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import struct
import sys
import time
import zlib

SCALE = 4
SPARE_PIXELS = 4
TIE_RADIUS = 4
LEGEND_GAP = 6
SWATCH = 12

DIE = (24, 24, 32)
CORE_OUTLINE = (120, 120, 140)
MACRO = (110, 110, 110)
MACRO_OUTLINE = (210, 210, 210)
CELL = (175, 175, 175)
REVISION_TIE = (255, 0, 0)
USED_SPARE = (255, 255, 255)
HALO = (0, 0, 0)

# spare groups by master, without drive strength and flavour, and their colours
GROUPS = [
    ("logic", ("NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "OAI22", "AO22", "XOR2"), (0, 90, 255)),
    ("inverter", ("INV", "BUF"), (255, 200, 0)),
    ("flip-flop", ("DFFHQN",), (0, 200, 0)),
    ("tie", ("TIEHI", "TIELO"), (255, 0, 255)),
]

SPARE_NAME = re.compile(r"^spare_c(\d\d)_\d+$")
REVISION_NAME = re.compile(r"\.u_tie\.u_(high|low)$")
FUNCTION = re.compile(r"^([A-Z0-9]+)x")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?")
COMPONENT = re.compile(r"^-\s+(\S+)\s+([^+\s]\S*)(.*);$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
ROTATED = {"E", "W", "FE", "FW"}
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


class Miss(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        record = None
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("MACRO", "SITE") and len(fields) == 2 and name is None:
                name, kind, record = fields[1], fields[0], {"class": "", "size": None}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and kind == "MACRO":
                record["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE" and len(fields) >= 4:
                record["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if record["size"] is not None:
                    (masters if kind == "MACRO" else sites)[name] = record
                name = None
    if not masters:
        raise Miss(f"no MACRO with a SIZE in {' '.join(paths)}")
    return masters, sites


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if declared is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        raise Miss(f"cannot parse '{text}', a rectangle is expected")
                    die = tuple(numbers)
                elif text.startswith("ROW "):
                    row = ROW.match(text)
                    if not row:
                        raise Miss(f"cannot parse row '{text[:100]}'")
                    rows.append((row.group(1),) + tuple(int(value or 0) for value in row.groups()[1:]))
                elif text.startswith("COMPONENTS"):
                    declared = int(text.split()[1])
                continue

            if text.startswith("END COMPONENTS"):
                break
            if not text or text.startswith("#"):
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise Miss(f"cannot parse component '{statement[:100]}'")
            placed = PLACEMENT.search(match.group(3))
            if not placed:
                raise Miss(f"component {match.group(1)} is not placed, or its placement cannot be parsed")
            components.append((match.group(1).replace("\\", ""), match.group(2), int(placed.group(1)),
                               int(placed.group(2)), placed.group(3)))
            statement = ""
        else:
            if declared is None:
                raise Miss(f"no COMPONENTS section in {path}")
            raise Miss(f"{path} ends inside COMPONENTS")

    if units is None or die is None or not rows:
        raise Miss(f"no UNITS, DIEAREA or ROW in {path}")
    if len(components) != declared:
        raise Miss(f"{path} declares {declared} components and {len(components)} were read")
    return units, die, rows, components


def group_of(master):
    function = FUNCTION.match(master)
    for index, (_, functions, _) in enumerate(GROUPS):
        if function and function.group(1) in functions:
            return index
    return None


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    # x and y in pixels from the lower left corner, inclusive
    def box(self, left, bottom, right, top, colour):
        left, right = max(left, 0), min(right, self.width - 1)
        bottom, top = max(bottom, 0), min(top, self.height - 1)
        if left > right or bottom > top:
            return
        span = bytes(colour) * (right - left + 1)
        for y in range(bottom, top + 1):
            start = ((self.height - 1 - y) * self.width + left) * 3
            self.pixels[start:start + len(span)] = span

    def outline(self, left, bottom, right, top, colour):
        self.box(left, bottom, right, bottom, colour)
        self.box(left, top, right, top, colour)
        self.box(left, bottom, left, top, colour)
        self.box(right, bottom, right, top, colour)

    def ring(self, centre_x, centre_y, radius, colour):
        for dy in range(-radius - 1, radius + 2):
            for dx in range(-radius - 1, radius + 2):
                if (radius - 0.5) ** 2 <= dx * dx + dy * dy <= (radius + 0.5) ** 2:
                    self.box(centre_x + dx, centre_y + dy, centre_x + dx, centre_y + dy, colour)

    def write_png(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                                       + chunk(b"IEND", b""))


def read_used(path):
    """Spares that a change has wired, from the 'used NAME ...' lines of its patch report."""
    used = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "used":
                if len(words) < 2 or not SPARE_NAME.match(words[1]):
                    raise Miss(f"cannot parse used spare line '{line.strip()[:80]}'")
                used.add(words[1])
    if not used:
        raise Miss(f"no used spare listed in {path}")
    return used


def draw(def_file, lef_files, output, used=frozenset()):
    masters, sites = read_lefs(lef_files)
    units, die, rows, components = read_def(def_file)

    missing = sorted({master for _, master, _, _, _ in components if master not in masters})
    if missing:
        more = f" and {len(missing) - 3} more" if len(missing) > 3 else ""
        raise Miss(f"masters not in the LEFs: {', '.join(missing[:3])}{more}")

    def extent(x, y, orientation, master):
        width, height = masters[master]["size"]
        if orientation in ROTATED:
            width, height = height, width
        return x, y, x + round(width * units), y + round(height * units)

    # sort components
    macros = []
    cells = []
    spares = []
    ties = []
    clusters = set()
    for name, master, x, y, orientation in components:
        cell_class = masters[master]["class"]
        box = extent(x, y, orientation, master)
        if cell_class.startswith("BLOCK"):
            macros.append(box)
            continue
        if cell_class in SKIPPED_CLASSES:
            continue
        spare = SPARE_NAME.match(name)
        if spare:
            group = group_of(master)
            if group is None:
                raise Miss(f"spare {name} has master {master}, which is in no spare group")
            spares.append((box, group, name in used))
            clusters.add(spare.group(1))
            continue
        if REVISION_NAME.search(name):
            ties.append(box)
        cells.append(box)
    if not spares:
        raise Miss(f"no spare cells (spare_cNN_N) among {len(components)} components")
    missing_used = sorted(used - {name for name, _, _, _, _ in components})
    if missing_used:
        raise Miss(f"used spare {missing_used[0]} is not in {def_file}")

    width = math.ceil((die[2] - die[0]) * SCALE / units)
    height = math.ceil((die[3] - die[1]) * SCALE / units)
    legend = LEGEND_GAP + SWATCH + LEGEND_GAP
    canvas = Canvas(width, height + legend, DIE)

    def scaled(box):
        left = round((box[0] - die[0]) * SCALE / units)
        bottom = round((box[1] - die[1]) * SCALE / units) + legend
        right = max(round((box[2] - die[0]) * SCALE / units) - 1, left)
        top = max(round((box[3] - die[1]) * SCALE / units) + legend - 1, bottom)
        return left, bottom, right, top

    # core outline from the rows
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise Miss(f"row site {site} is not in the LEFs")
        site_width, site_height = sites[site]["size"]
        row_boxes.append((x, y, x + max(count_x - 1, 0) * step_x + round(site_width * units),
                          y + max(count_y - 1, 0) * step_y + round(site_height * units)))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    canvas.outline(*scaled(core), CORE_OUTLINE)

    for box in cells:
        canvas.box(*scaled(box), CELL)
    for box in macros:
        left, bottom, right, top = scaled(box)
        canvas.box(left, bottom, right, top, MACRO)
        canvas.outline(left, bottom, right, top, MACRO_OUTLINE)

    # spares grown about their centre so that each one shows, on a dark halo that parts them from the cells
    spare_boxes = []
    for box, group, wired in spares:
        left, bottom, right, top = scaled(box)
        if right - left + 1 < SPARE_PIXELS:
            left = (left + right) // 2 - SPARE_PIXELS // 2
            right = left + SPARE_PIXELS - 1
        if top - bottom + 1 < SPARE_PIXELS:
            bottom = (bottom + top) // 2 - SPARE_PIXELS // 2
            top = bottom + SPARE_PIXELS - 1
        spare_boxes.append((wired, group, left, bottom, right, top))
    for _, _, left, bottom, right, top in spare_boxes:
        canvas.box(left - 1, bottom - 1, right + 1, top + 1, HALO)

    # grown spares overlap, so the groups with fewer cells go on top, and the used spares over all
    for wired, group, left, bottom, right, top in sorted(spare_boxes):
        canvas.box(left, bottom, right, top, USED_SPARE if wired else GROUPS[group][2])

    # the ties of one revision bit lie side by side, so their rings overlap
    centres = []
    for box in ties:
        left, bottom, right, top = scaled(box)
        centres.append(((left + right) // 2, (bottom + top) // 2))
    for centre_x, centre_y in centres:
        canvas.ring(centre_x, centre_y, TIE_RADIUS + 1, HALO)
    for centre_x, centre_y in centres:
        canvas.ring(centre_x, centre_y, TIE_RADIUS, REVISION_TIE)

    # legend swatches: standard cell, macro, the spare groups, a used spare, revision tie
    swatches = [CELL, MACRO] + [colour for _, _, colour in GROUPS] + ([USED_SPARE] if used else [])
    left = LEGEND_GAP
    for colour in swatches:
        canvas.box(left, LEGEND_GAP, left + SWATCH - 1, LEGEND_GAP + SWATCH - 1, colour)
        left += SWATCH + LEGEND_GAP
    canvas.ring(left + SWATCH // 2, LEGEND_GAP + SWATCH // 2, TIE_RADIUS, REVISION_TIE)

    canvas.write_png(output)
    return len(spares), sum(1 for spare in spares if spare[2]), len(clusters), len(ties), len(cells), canvas.width, \
        canvas.height


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cells and the revision ties of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--used", help="patch report whose 'used' lines name the spares that a change wired")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        used = read_used(arguments.used) if arguments.used else frozenset()
        spares, wired, clusters, ties, cells, width, height = draw(arguments.def_file, arguments.lef, arguments.output, used)
    except (Miss, OSError) as error:
        print(f"spare map: FAIL, {error}")
        return 1
    print(f"spare map: {spares} spares in {clusters} clusters, {wired} used, {ties} revision ties, {cells:,} standard cells, "
          f"{arguments.output} ({width} x {height} px, {time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
