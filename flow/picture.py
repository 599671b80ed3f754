#!/usr/bin/env python3
"""Draw the placed cells coloured by unit, with the macros outlined, as a PNG."""
import argparse
import struct
import sys
import zlib

COLOURS = {
    "u_delineator": (230, 159, 0),
    "u_extractor": (240, 228, 66),
    "u_queue_manager": (0, 114, 178),
    "u_scheduler": (204, 121, 167),
    "u_encapsulator": (0, 158, 115),
    "u_registers": (213, 94, 0),
    "u_ahb_slave": (120, 60, 20),
    "u_register_bridge": (120, 60, 20),
    "u_clock_reset": (0, 0, 0),
    "other": (150, 150, 150),
}
BACKGROUND = (255, 255, 255)
MACRO_FILL = (225, 225, 225)
MACRO_EDGE = (60, 60, 60)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_crowded(path):
    """Boxes of the crowded places with their counts of violations."""
    places = []
    count = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if line.strip().startswith("comment:"):
                count = int(words[1])
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                           if value.replace(".", "", 1).isdigit()]
                if len(numbers) != 4 or count is None:
                    sys.exit(f"picture: unparsed line: {line.strip()}")
                places.append((count, numbers))
                count = None
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=1.25, help="pixels per micron")
    parser.add_argument("--crowded", help="the router's report of crowded places, drawn in red over the cells")
    args = parser.parse_args()

    boxes = []
    die = None
    with open(args.cells) as cells:
        for line in cells:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"picture: unparsed line: {line.strip()}")
            kind, box = fields[0], [float(value) for value in fields[1:]]
            if kind == "die":
                die = box
            else:
                boxes.append((kind, box))
    if die is None or not boxes:
        sys.exit("picture: no die or no cells")

    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    # area of each unit in each pixel; the unit with the most area colours it, lighter where the pixel is sparse
    cover = [dict() for _ in range(width * height)]
    macros = []
    for kind, (x0, y0, x1, y1) in boxes:
        if kind == "macro":
            macros.append((x0, y0, x1, y1))
            continue
        if kind not in COLOURS:
            kind = "other"
        area = (x1 - x0) * (y1 - y0)
        column = min(int((x0 + x1) / 2 * args.scale), width - 1)
        row = min(int((y0 + y1) / 2 * args.scale), height - 1)
        pixel = cover[row * width + column]
        pixel[kind] = pixel.get(kind, 0.0) + area

    full = 1.0 / (args.scale * args.scale)
    image = [[0] * (3 * width) for _ in range(height)]
    for row in range(height):
        line = image[height - 1 - row]
        for column in range(width):
            pixel = cover[row * width + column]
            colour = BACKGROUND
            if pixel:
                kind = max(pixel, key=pixel.get)
                share = min(1.0, sum(pixel.values()) / full / 0.6)
                colour = tuple(int(BACKGROUND[i] + (COLOURS[kind][i] - BACKGROUND[i]) * share) for i in range(3))
            line[3 * column:3 * column + 3] = colour

    for x0, y0, x1, y1 in macros:
        left, right = int(x0 * args.scale), min(int(x1 * args.scale), width - 1)
        bottom, top = int(y0 * args.scale), min(int(y1 * args.scale), height - 1)
        for row in range(bottom, top + 1):
            line = image[height - 1 - row]
            for column in range(left, right + 1):
                edge = row in (bottom, top) or column in (left, right)
                line[3 * column:3 * column + 3] = MACRO_EDGE if edge else MACRO_FILL

    if args.crowded:
        crowded = read_crowded(args.crowded)
        worst = max((count for count, _ in crowded), default=1)
        for count, (x0, y0, x1, y1) in crowded:
            share = 0.3 + 0.7 * count / worst
            for row in range(int(y0 * args.scale), min(int(y1 * args.scale), height - 1) + 1):
                line = image[height - 1 - row]
                for column in range(int(x0 * args.scale), min(int(x1 * args.scale), width - 1) + 1):
                    old = line[3 * column:3 * column + 3]
                    line[3 * column:3 * column + 3] = [int(old[0] + (255 - old[0]) * share), int(old[1] * (1 - share)),
                                                       int(old[2] * (1 - share))]

    write_png(args.png, width, height, image)
    print(f"picture: {len(boxes) - len(macros)} cells, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
