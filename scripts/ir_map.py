#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map of a level from the sign-off run's solver
# ============================================================================
# Reads ir/VDD.voltage.csv and ir/VSS.voltage.csv of a sign-off run (one row
# per cell supply pin: Instance,Terminal,Layer,X location,Y location,Voltage)
# and writes one PNG with the two nets side by side. Each pixel square of
# BIN um takes the worst drop of the pins inside it: VDD below the supply,
# VSS above 0. Colour runs from blue (no drop) through green and yellow to
# red at the scale's top, which is the worst drop of the two nets, so that
# the map shows where the drop gathers; the figures against the limit are
# printed. Squares without a pin (a partition, seen from the top) stay
# grey. No imaging package is needed: the PNG is written with zlib.
#
#   ir_map.py IR_DIR SUPPLY_V LIMIT_PCT OUT.png [BIN_UM]

import csv
import struct
import sys
import zlib


def fail(message):
    sys.stderr.write(f"ir_map: {message}\n")
    sys.exit(1)


def read_drops(path, supply, is_ground):
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) < 6:
                    fail(f"{path}:{number}: short row")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: unparsed row {row}")
                drop = volts if is_ground else supply - volts
                points.append((x, y, drop))
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path}: no pins")
    return points


def colour(fraction):
    # blue -> cyan -> green -> yellow -> red
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 180, 220)), (0.5, (60, 190, 80)),
             (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def raster(points, width_um, height_um, bin_um, scale_v):
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column, row = int(x / bin_um), int(y / bin_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    image = []
    for row in reversed(range(rows)):  # north up
        image.append([(150, 150, 150) if value is None else colour(value / scale_v) for value in worst[row]])
    return image


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: ir_map.py IR_DIR SUPPLY_V LIMIT_PCT OUT.png [BIN_UM]")
    ir_dir, supply, limit_pct, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    bin_um = float(sys.argv[5]) if len(sys.argv) == 6 else 2.0
    vdd = read_drops(f"{ir_dir}/VDD.voltage.csv", supply, False)
    vss = read_drops(f"{ir_dir}/VSS.voltage.csv", supply, True)
    width = max(p[0] for p in vdd + vss)
    height = max(p[1] for p in vdd + vss)
    limit_v = supply * limit_pct / 100.0
    scale_v = max(p[2] for p in vdd + vss)
    if scale_v <= 0:
        fail("no drop on either net")
    left = raster(vdd, width, height, bin_um, scale_v)
    right = raster(vss, width, height, bin_um, scale_v)
    gap = [(255, 255, 255)] * 4
    image = [a + gap + b for a, b in zip(left, right)]
    # scale bar under the maps: 0 to the worst drop
    bar_width = len(image[0])
    for _ in range(3):
        image.append([(255, 255, 255)] * bar_width)
    for _ in range(6):
        image.append([colour(i / (bar_width - 1)) for i in range(bar_width)])
    write_png(out, image)
    for name, points in (("VDD", vdd), ("VSS", vss)):
        drop = max(p[2] for p in points)
        print(f"{name}: {len(points)} pins, worst drop {drop * 1000:.2f} mV ({drop / supply * 100:.3f}%), "
              f"limit {limit_pct}% ({limit_v * 1000:.2f} mV)")
    print(f"wrote {out}: {len(image[0])} x {len(image)} pixels, {bin_um} um a pixel, "
          f"colour scale 0 to {scale_v * 1000:.2f} mV")


if __name__ == "__main__":
    main()
