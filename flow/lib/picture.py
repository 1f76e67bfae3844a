# ============================================================================
# picture.py : placed layout picture of one level as PNG
# ============================================================================

import struct
import sys
import zlib

import odb

# ----------------------------------------------------------------------------
# Colours by cell kind
# ----------------------------------------------------------------------------
BACKGROUND = (255, 255, 255)
CORE       = (236, 236, 236)
COLOURS = {
    "logic":  (110, 140, 190),
    "flop":   (40, 80, 150),
    "gate":   (200, 40, 40),
    "buffer": (120, 180, 120),
    "tap":    (200, 200, 200),
    "macro":  (235, 160, 40),
    "block":  (250, 220, 150),
}


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "block" if name.startswith("cck_") else "macro"
    if name.startswith("TAP") or name.startswith("FILL") or name.startswith("DECAP"):
        return "tap"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("SDF", "DFF", "DLL")):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Raster of the die
# ----------------------------------------------------------------------------
database_path, png_path, size_text = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = int(size_text) / (max(die.dx(), die.dy()) / units)
width = max(1, int(round(die.dx() / units * scale)))
height = max(1, int(round(die.dy() / units * scale)))
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]


def fill(box, colour, outline=None):
    x0 = int((box.xMin() - die.xMin()) / units * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * scale))
    y0 = int((box.yMin() - die.yMin()) / units * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units * scale))
    x0, x1 = max(0, x0), min(width, x1)
    y0, y1 = max(0, y0), min(height, y1)
    for y in range(y0, y1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1):
            edge = outline and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
            row[3 * x:3 * x + 3] = bytes(outline if edge else colour)


fill(block.getCoreArea(), CORE)
instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock(), reverse=True)
for inst in instances:
    if not inst.isPlaced():
        continue
    kind = kind_of(inst.getMaster())
    outline = (60, 60, 60) if kind in ("macro", "block") else None
    fill(inst.getBBox(), COLOURS[kind], outline)

write_png(png_path, width, height, pixels)
print(f"picture {png_path}: {width} x {height} pixels, {scale:.2f} px/um")
