# =============================================================================
# layout_image.py : Placement picture of a DEF as a PNG
# =============================================================================

import re
import struct
import sys
import zlib

SCALE_UM = 2.0

# -----------------------------------------------------------------------------
# Cell and macro sizes from the LEF files
# -----------------------------------------------------------------------------

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


# -----------------------------------------------------------------------------
# Components and pins from the DEF
# -----------------------------------------------------------------------------

def read_def(path, sizes):
    cells = []
    pins = []
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    die = [float(value) / units for value in corners]
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S).group(0)
    for statement in components.split(";"):
        placed = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if placed and placed.group(2) in sizes:
            name = placed.group(1).replace("\\", "")
            master = placed.group(2)
            x, y = float(placed.group(3)) / units, float(placed.group(4)) / units
            width, height = sizes[master]
            if placed.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((master, x, y, width, height, name))
    pin_section = re.search(r"^PINS .*?^END PINS", text, re.M | re.S).group(0)
    for statement in pin_section.split(";"):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if placed and "USE SIGNAL" in statement:
            pins.append((float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, cells, pins


# -----------------------------------------------------------------------------
# Raster and PNG
# -----------------------------------------------------------------------------

def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Marked groups: register file, ALUs, forwarding muxes, operand registers
MARK_COLORS = {"regfile": (46, 125, 50), "alu": (239, 108, 0), "mux": (106, 27, 154), "operand": (198, 40, 40)}


def read_marks(path):
    marks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"layout_image: unreadable line in {path}: {line.rstrip()}")
        group = fields[0].rstrip("0123456789")
        if group not in MARK_COLORS:
            sys.exit(f"layout_image: unknown group {fields[0]} in {path}")
        marks[fields[1]] = MARK_COLORS[group]
    return marks


def main():
    arguments = sys.argv[1:]
    marks = {}
    if arguments[:1] == ["--mark"]:
        marks = read_marks(arguments[1])
        arguments = arguments[2:]
    def_path, image_path = arguments[0], arguments[1]
    sizes = read_sizes(arguments[2:])
    die, cells, pins = read_def(def_path, sizes)
    found = sum(1 for cell in cells if cell[5] in marks)
    if marks and found != len(marks):
        sys.exit(f"layout_image: {len(marks) - found} of {len(marks)} marked cells are not in {def_path}")
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1

    # Cell area per pixel, macros marked apart
    occupancy = [0.0] * (width * height)
    macro = [False] * (width * height)
    pixel_area = SCALE_UM * SCALE_UM
    marked = {}
    for master, x, y, cell_width, cell_height, name in cells:
        is_macro = master.startswith("RM_IHPSG13")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name in marks:
            column = int((x + cell_width / 2 - die[0]) / SCALE_UM)
            row = int((y + cell_height / 2 - die[1]) / SCALE_UM)
            if 0 <= column < width and 0 <= row < height:
                marked[(height - 1 - row) * width + column] = marks[name]
            continue
        left = int((x - die[0]) / SCALE_UM)
        right = int((x + cell_width - die[0]) / SCALE_UM)
        bottom = int((y - die[1]) / SCALE_UM)
        top = int((y + cell_height - die[1]) / SCALE_UM)
        share = cell_width * cell_height / max(1, (right - left + 1) * (top - bottom + 1)) / pixel_area
        for row in range(max(0, bottom), min(height, top + 1)):
            for column in range(max(0, left), min(width, right + 1)):
                index = (height - 1 - row) * width + column
                if is_macro:
                    macro[index] = True
                else:
                    occupancy[index] += share

    pixels = bytearray(width * height * 3)
    for index in range(width * height):
        if macro[index]:
            color = (192, 80, 77)
        else:
            level = min(1.0, occupancy[index])
            color = (int(255 - 181 * level), int(255 - 128 * level), int(255 - 74 * level))
        pixels[index * 3:index * 3 + 3] = bytes(color)
    for index, color in marked.items():
        pixels[index * 3:index * 3 + 3] = bytes(color)

    # Die frame and signal pins
    for column in range(width):
        for row in (0, height - 1):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
    for row in range(height):
        for column in (0, width - 1):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
    for x, y in pins:
        column = int((x - die[0]) / SCALE_UM)
        row = height - 1 - int((y - die[1]) / SCALE_UM)
        for offset in range(0, 6):
            target = min(height - 1, max(0, row + offset))
            if 0 <= column < width:
                pixels[(target * width + column) * 3:(target * width + column) * 3 + 3] = bytes((46, 125, 50))

    write_png(image_path, width, height, pixels)
    print(f"layout_image: {len(cells)} components, {len(pins)} signal pins, {width} x {height} pixels")


if __name__ == "__main__":
    main()
