"""Draws the placement of a routed image from its floorplan report as a small PNG,
one color per unit and the regions outlined."""
import json
import struct
import sys
import zlib

import numpy as np

SCALE = 4
COLUMNS, ROWS = 127, 96

COLORS = {
    "link_rx": (0, 114, 178),
    "link_tx": (86, 180, 233),
    "bus": (0, 158, 115),
    "clocks": (0, 80, 50),
    "order": (230, 159, 0),
    "transforms": (213, 94, 0),
    "engines": (204, 121, 167),
    "grid_pool": (110, 50, 150),
    "result": (200, 190, 20),
    "crossings": (90, 90, 90),
    "other": (160, 160, 160),
}
OUTLINE = {"shell": (0, 0, 0), "core": (200, 0, 0)}


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main(report_path, png_path):
    report = json.load(open(report_path))
    tiles = report.get("tiles")
    if not tiles:
        sys.exit(f"{report_path}: no placed cells")
    unknown = set(tiles) - set(COLORS)
    if unknown:
        sys.exit(f"{report_path}: no color for units {sorted(unknown)}")

    count = np.zeros((len(COLORS), ROWS, COLUMNS))
    for index, unit in enumerate(COLORS):
        for x, y, cells in tiles.get(unit, []):
            count[index, y, x] += cells
    total = count.sum(axis=0)
    dominant = count.argmax(axis=0)
    palette = np.array(list(COLORS.values()), dtype=float)

    # tiles fade from white with their fill, so dense logic reads darker
    level = np.where(total > 0, 0.35 + 0.65 * np.clip(total / 16.0, 0, 1), 0)[..., None]
    rgb = 255 * (1 - level) + palette[dominant] * level
    rgb = rgb.repeat(SCALE, axis=0).repeat(SCALE, axis=1)

    for region in report["regions"].values():
        x0, y0, x1, y1 = region["rect"]
        color = OUTLINE[region["kind"]]
        left, top, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        rgb[top, left:right + 1] = rgb[bottom, left:right + 1] = color
        rgb[top:bottom + 1, left] = rgb[top:bottom + 1, right] = color

    write_png(png_path, rgb.astype(np.uint8))
    used = {unit: int(sum(cells for _, _, cells in tiles[unit])) for unit in tiles}
    print(f"{png_path}: " + ", ".join(f"{unit} {used[unit]}" for unit in COLORS if unit in used))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
