"""Turns a nextpnr --placed-svg picture into a small PNG of used cells per tile."""
import re
import struct
import sys
import zlib

import numpy as np

TILE = 50.0
SCALE = 4


def used_cells(svg):
    pattern = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)"[^>]*fill="#FF8080"')
    return [(float(x), float(y)) for x, y in pattern.findall(svg)]


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main(svg_path, png_path):
    svg = open(svg_path).read()
    box = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', svg)
    if not box:
        sys.exit(f"{svg_path}: no viewBox")
    columns, rows = int(float(box.group(1)) / TILE) + 1, int(float(box.group(2)) / TILE) + 1
    cells = used_cells(svg)
    if not cells:
        sys.exit(f"{svg_path}: no placed cells")

    count = np.zeros((rows, columns))
    for x, y in cells:
        count[int(y / TILE), int(x / TILE)] += 1
    level = np.clip(count / max(count.max(), 1), 0, 1)

    # white for empty tiles, dark red for full ones
    rgb = np.stack([255 - 90 * level, 255 - 230 * level, 255 - 230 * level], axis=-1).astype(np.uint8)
    rgb = rgb.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(png_path, rgb)
    print(f"{png_path}: {len(cells)} placed cells on {columns} x {rows} tiles")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
