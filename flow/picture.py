import os
import re
import struct
import sys
import zlib

import numpy as np

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(refs, "sg13g2_sram", "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]

sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
height = width * (die[3] - die[1]) / (die[2] - die[0])
height = int(round(height))
pixel = (die[2] - die[0]) / width
image = np.ones((height, width, 3))


def box(x0, y0, x1, y1):
    return (int(max(0, x0 / pixel)), int(max(0, height - y1 / pixel)), int(min(width, x1 / pixel + 1)), int(min(height, height - y0 / pixel + 1)))


def paint(rect, color, alpha=1.0):
    c0, r0, c1, r1 = box(*rect)
    image[r0:r1, c0:c1] = (1 - alpha) * image[r0:r1, c0:c1] + alpha * np.array(color)


def frame(rect, color):
    c0, r0, c1, r1 = box(*rect)
    image[r0:r1, c0:min(c0 + 1, width)] = color
    image[r0:r1, max(c1 - 1, 0):c1] = color
    image[r0:min(r0 + 1, height), c0:c1] = color
    image[max(r1 - 1, 0):r1, c0:c1] = color


frame(die, (0.3, 0.3, 0.3))

# placement blockages: halos hard, channels soft
blockages = text.split("BLOCKAGES", 1)[1].split("END BLOCKAGES", 1)[0] if "\nBLOCKAGES" in text else ""
for entry in blockages.split(";"):
    found = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
    if found and "PLACEMENT" in entry:
        rect = [float(v) / scale for v in found.groups()]
        paint(rect, (0.85, 0.85, 0.85) if "SOFT" in entry else (0.7, 0.7, 0.7))

# cell density in bins of four pixels, macros solid
density = np.zeros((height, width))
components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
macros = []
for found in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components, re.S):
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x, y = float(x) / scale, float(y) / scale
    if master.startswith("RM_IHPSG13"):
        macros.append((x, y, x + w, y + h))
        continue
    row = min(height - 1, int(height - (y + h / 2) / pixel))
    column = min(width - 1, int((x + w / 2) / pixel))
    density[row, column] += w * h
block = 4
coarse = density[: height // block * block, : width // block * block]
coarse = coarse.reshape(height // block, block, width // block, block).sum(axis=(1, 3)) / (block * pixel) ** 2
fill = np.zeros((height, width))
fill[: height // block * block, : width // block * block] = np.kron(np.clip(coarse, 0.0, 1.0), np.ones((block, block)))
fill = fill[..., None]
image = image * (1 - 0.85 * fill) + 0.85 * fill * np.array((0.23, 0.43, 0.65))
for rect in macros:
    paint(rect, (0.45, 0.45, 0.45))
    frame(rect, (0.15, 0.15, 0.15))

# chain end regions and pins
regions = text.split("\nREGIONS", 1)[1].split("END REGIONS", 1)[0] if "\nREGIONS" in text else ""
for found in re.finditer(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", regions):
    frame([float(v) / scale for v in found.groups()], (0.9, 0.45, 0.1))
pins = text.split("\nPINS", 1)[1].split("END PINS", 1)[0]
for found in re.finditer(r"PLACED \( (\S+) (\S+) \)", pins):
    x, y = float(found.group(1)) / scale, float(found.group(2)) / scale
    paint((x - 2 * pixel, y - 2 * pixel, x + 2 * pixel, y + 2 * pixel), (0.8, 0.1, 0.1))

# PNG, 8-bit RGB
rows = (np.clip(image, 0, 1) * 255).astype(np.uint8)
raw = b"".join(b"\x00" + rows[r].tobytes() for r in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
