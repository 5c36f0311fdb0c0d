#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scripts/ir_map.py    drop map pictures and tile table of both rails
# -----------------------------------------------------------------------------

import csv
import os
import struct
import subprocess
import sys
import zlib

import numpy

TILE = 2.0
SCALE = 4
MARGIN = 40
BAR = 60

EMPTY = (255, 255, 255)
NOTCH = (110, 110, 110)
OVER = (200, 0, 200)


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the limit."""
    stops = [(0.0, (20, 40, 160)), (0.35, (0, 170, 170)), (0.6, (60, 190, 60)),
             (0.8, (240, 210, 0)), (1.0, (220, 30, 20))]
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def read_drops(path, ideal):
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            drops[row["Instance"].replace("\\", "")] = abs(ideal - float(row["Voltage"])) * 1e3
    if not drops:
        raise SystemExit(f"{path} holds no voltages")
    return drops


def main(folder, work):
    if not os.path.isfile(os.path.join(work, "outline.csv")):
        raise SystemExit(f"ir_map.py: no solve in {work}, so no map is drawn")
    outline = next(csv.DictReader(open(os.path.join(work, "outline.csv"))))
    limit_mv = float(outline["limit_mv"])
    width, height = float(outline["width_um"]), float(outline["height_um"])
    notch_x, notch_y = float(outline["notch_x_um"]), float(outline["notch_y_um"])
    volts = float(outline["volts"])

    boxes = {}
    with open(os.path.join(work, "instances.csv")) as stream:
        for row in csv.DictReader(stream):
            boxes[row["instance"]] = (*(float(row[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um")),
                                      float(row["power_mw"]))

    bumps = []
    for line in open(os.path.join(folder, "vfv.bumps")):
        if line.startswith("#") or not line.split():
            continue
        name, net, *values = line.split()
        bumps.append((name, net, *map(float, values)))

    columns, rows = int(round(width / TILE)), int(round(height / TILE))
    tiles = {}
    power = numpy.zeros((rows, columns))
    for net, ideal in (("VDD", volts), ("VSS", 0.0)):
        drops = read_drops(os.path.join(folder, f"{net}.voltage.csv"), ideal)
        tile = numpy.full((rows, columns), numpy.nan)
        for name, drop in drops.items():
            if name not in boxes:
                raise SystemExit(f"{name} of {net}.voltage.csv is not in instances.csv")
            x1, y1, x2, y2, _ = boxes[name]
            first_x, last_x = int(x1 // TILE), min(columns - 1, int((x2 - 1e-6) // TILE))
            first_y, last_y = int(y1 // TILE), min(rows - 1, int((y2 - 1e-6) // TILE))
            block = tile[first_y:last_y + 1, first_x:last_x + 1]
            tile[first_y:last_y + 1, first_x:last_x + 1] = numpy.fmax(block, drop)
        tiles[net] = tile

    for name, (x1, y1, x2, y2, milliwatts) in boxes.items():
        column, row = min(columns - 1, int((x1 + x2) / 2 // TILE)), min(rows - 1, int((y1 + y2) / 2 // TILE))
        power[row, column] += milliwatts

    # tile table
    with open(os.path.join(folder, "ir_tiles.csv"), "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["x1_um", "y1_um", "x2_um", "y2_um", "vdd_drop_mv", "vss_drop_mv", "power_mw"])
        for row in range(rows):
            for column in range(columns):
                vdd, vss = tiles["VDD"][row, column], tiles["VSS"][row, column]
                if numpy.isnan(vdd) and numpy.isnan(vss):
                    continue
                table.writerow([f"{column * TILE:.1f}", f"{row * TILE:.1f}", f"{(column + 1) * TILE:.1f}",
                                f"{(row + 1) * TILE:.1f}", "" if numpy.isnan(vdd) else f"{vdd:.3f}",
                                "" if numpy.isnan(vss) else f"{vss:.3f}", f"{power[row, column]:.5f}"])

    font = subprocess.run(["fc-match", "-f", "%{file}", "DejaVu Sans"], capture_output=True, text=True, check=True).stdout
    for net in ("VDD", "VSS"):
        draw(folder, net, tiles[net], bumps, width, height, notch_x, notch_y, limit_mv, volts, font)


def draw(folder, net, tile, bumps, width, height, notch_x, notch_y, limit_mv, volts, font):
    rows, columns = tile.shape
    pixels = int(TILE * SCALE)
    map_width, map_height = columns * pixels, rows * pixels
    image = numpy.full((map_height + 2 * MARGIN + BAR, map_width + 2 * MARGIN, 3), EMPTY, dtype=numpy.uint8)

    def box(x1, y1, x2, y2):
        """Picture rows and columns of a box in um, y up."""
        left, right = MARGIN + int(x1 * SCALE), MARGIN + int(x2 * SCALE)
        top, bottom = MARGIN + map_height - int(y2 * SCALE), MARGIN + map_height - int(y1 * SCALE)
        return slice(max(0, top), bottom), slice(max(0, left), right)

    for row in range(rows):
        for column in range(columns):
            if not numpy.isnan(tile[row, column]):
                image[box(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE)] = colour(tile[row, column] / limit_mv)
    image[box(notch_x, notch_y, width, height)] = NOTCH

    # die outline
    for x1, y1, x2, y2 in ((0, 0, width, 0.25), (0, height - 0.25, width, height), (0, 0, 0.25, height),
                           (width - 0.25, 0, width, notch_y), (notch_x - 0.25, notch_y, notch_x, height)):
        image[box(x1, y1, x2, y2)] = (0, 0, 0)

    # bump footprints, own rail solid, other rail thin
    labels = []
    for name, bump_net, x, y, x1, y1, x2, y2 in bumps:
        line = 0.75 if bump_net == net else 0.25
        shade = (0, 0, 0) if bump_net == net else (90, 90, 90)
        for edge in ((x1, y1, x2, y1 + line), (x1, y2 - line, x2, y2), (x1, y1, x1 + line, y2), (x2 - line, y1, x2, y2)):
            image[box(*edge)] = shade
        labels.append((name, MARGIN + int(x1 * SCALE) + 3, MARGIN + map_height - int(y2 * SCALE) - 4))

    # worst tile
    row, column = numpy.unravel_index(numpy.nanargmax(tile), tile.shape)
    middle_x, middle_y = (column + 0.5) * TILE, (row + 0.5) * TILE
    image[box(middle_x - 3 * TILE, middle_y - 0.25, middle_x + 3 * TILE, middle_y + 0.25)] = (0, 0, 0)
    image[box(middle_x - 0.25, middle_y - 3 * TILE, middle_x + 0.25, middle_y + 3 * TILE)] = (0, 0, 0)

    # colour bar, 0 to 1.2 times the limit
    bar_top = MARGIN + map_height + 22
    for column in range(map_width):
        image[bar_top:bar_top + 14, MARGIN + column] = colour(1.2 * column / map_width)

    worst = numpy.nanmax(tile)
    plain = os.path.join(folder, f"ir_{net.lower()}.ppm.png")
    final = os.path.join(folder, f"ir_{net.lower()}.png")
    write_png(plain, image)

    words = ["convert", plain, "-font", font, "-fill", "black", "-pointsize", "15",
             "-annotate", f"+{MARGIN}+{MARGIN - 12}",
             f"{net} static drop, worst {worst:.2f} mV ({100 * worst / 1e3 / volts:.2f}% of {volts:g} V), "
             f"limit {limit_mv:.1f} mV, {TILE:g} um tiles, worst marked (estimate)", "-pointsize", "11"]
    for name, left, top in labels:
        words += ["-annotate", f"+{left}+{top}", name]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        left = MARGIN + int(fraction / 1.2 * map_width)
        words += ["-annotate", f"+{left}+{bar_top + 28}", f"{fraction * limit_mv:.1f} mV"]
    words += ["-annotate", f"+{MARGIN + map_width - 70}+{bar_top + 28}", "over limit", final]
    subprocess.run(words, check=True)
    os.remove(plain)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
