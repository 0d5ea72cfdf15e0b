# ============================================================================
# layout_picture.py
# PNG of cell density and macros from a box dump
# ============================================================================

import struct
import sys
import zlib

boxes_path, png_path = sys.argv[1], sys.argv[2]
width = 640

rows = [line.split() for line in open(boxes_path)]
die = [int(value) for value in rows[0][1:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)

# Cell area per pixel
density = [[0.0] * width for _ in range(height)]
macros = []
marks = []
for kind, *values in rows[1:]:
    x0, y0, x1, y1 = ((int(v) - die[i % 2]) * scale for i, v in enumerate(values))
    if kind == "macro":
        macros.append((x0, y0, x1, y1))
        continue
    if kind == "mark":
        marks.append(((x0 + x1) / 2, (y0 + y1) / 2))
        continue
    column = min(width - 1, int((x0 + x1) / 2))
    row = min(height - 1, int((y0 + y1) / 2))
    density[row][column] += (x1 - x0) * (y1 - y0)

# Blur to a 4-pixel neighbourhood
radius = 3
smooth = [[0.0] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        total = 0.0
        for r in range(max(0, row - radius), min(height, row + radius + 1)):
            line = density[r]
            total += sum(line[max(0, column - radius):column + radius + 1])
        smooth[row][column] = total / ((2 * radius + 1) ** 2)

pixels = []
for row in range(height - 1, -1, -1):
    line = bytearray()
    for column in range(width):
        level = round(min(1.0, smooth[row][column] / 0.7) * 5) / 5
        line += bytes((int(255 - 200 * level), int(255 - 170 * level), int(255 - 60 * level)))
    pixels.append(line)

for x0, y0, x1, y1 in macros:
    for row in range(int(y0), min(height, int(y1) + 1)):
        for column in range(int(x0), min(width, int(x1) + 1)):
            edge = row in (int(y0), int(y1)) or column in (int(x0), int(x1))
            colour = (40, 40, 40) if edge else (200, 120, 60)
            pixels[height - 1 - row][3 * column:3 * column + 3] = bytes(colour)

# Marked cells as red rings
for x, y in marks:
    for row in range(max(0, int(y) - 6), min(height, int(y) + 7)):
        for column in range(max(0, int(x) - 6), min(width, int(x) + 7)):
            distance = ((row - y) ** 2 + (column - x) ** 2) ** 0.5
            if 4.0 <= distance <= 6.0:
                pixels[height - 1 - row][3 * column:3 * column + 3] = bytes((220, 0, 0))

for row in (0, height - 1):
    pixels[row][:] = bytes((0, 0, 0)) * width
for line in pixels:
    line[0:3] = bytes((0, 0, 0))
    line[-3:] = bytes((0, 0, 0))

raw = b"".join(b"\x00" + bytes(line) for line in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
