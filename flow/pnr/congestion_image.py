#!/usr/bin/env python3
"""Congestion picture from the global router's segments."""

import re
import struct
import sys
import zlib

# Track pitch of each signal layer in um, and its direction
PITCH = {"M2": (0.036, "h"), "M3": (0.036, "v"), "M4": (0.048, "h"), "M5": (0.048, "v"),
         "M6": (0.064, "h"), "M7": (0.064, "v")}
ADJUSTMENT = 0.25
TILE_UM = 4.0

# Colours from free to full, by usage in percent
SCALE = [
    (0, (235, 240, 245)),
    (50, (120, 200, 120)),
    (80, (250, 220, 80)),
    (100, (230, 90, 40)),
    (120, (150, 0, 0)),
]


def colour(usage):
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if usage <= high:
            share = max(0.0, (usage - low) / (high - low))
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def read_die(def_path):
    units = die = None
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if units and die:
                return units, die
    sys.exit(f"congestion_image: no UNITS or DIEAREA in {def_path}")


def add_wire(usage, columns, rows, x1, y1, x2, y2, direction, units):
    # Spread the wire's length over the tiles it crosses, by direction
    step = TILE_UM * units
    if direction == "h":
        row = min(rows - 1, int(y1 // step))
        low, high = sorted((x1, x2))
        for column in range(int(low // step), min(columns, int(high // step) + 1)):
            start = max(low, column * step)
            end = min(high, (column + 1) * step)
            if end > start:
                usage[0][row][column] += (end - start) / units
    else:
        column = min(columns - 1, int(x1 // step))
        low, high = sorted((y1, y2))
        for row in range(int(low // step), min(rows, int(high // step) + 1)):
            start = max(low, row * step)
            end = min(high, (row + 1) * step)
            if end > start:
                usage[1][row][column] += (end - start) / units


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for rgb in line for channel in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_image.py SEGMENTS.txt PLACED.def OUT.png")
    units, die = read_die(sys.argv[2])
    columns = int(die[2] / units / TILE_UM) + 1
    rows = int(die[3] / units / TILE_UM) + 1
    usage = [[[0.0] * columns for _ in range(rows)] for _ in range(2)]

    # Add every wire of every net
    wires = 0
    with open(sys.argv[1]) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 6:
                continue
            try:
                x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
            except ValueError:
                sys.exit(f"congestion_image: cannot read line {number} of {sys.argv[1]}")
            layer = fields[2]
            if layer != fields[5] or layer not in PITCH:
                continue
            add_wire(usage, columns, rows, x1, y1, x2, y2, PITCH[layer][1], units)
            wires += 1
    if wires == 0:
        sys.exit(f"congestion_image: no wires in {sys.argv[1]}")

    # Compare with the track length each tile offers in each direction
    capacity = {}
    for direction in ("h", "v"):
        tracks = sum(TILE_UM / pitch for pitch, way in PITCH.values() if way == direction)
        capacity[direction] = tracks * TILE_UM * (1.0 - ADJUSTMENT)
    percent = [[100.0 * max(usage[0][row][column] / capacity["h"], usage[1][row][column] / capacity["v"])
                for column in range(columns)] for row in range(rows)]

    # Paint the tiles, north up
    pixel = 4
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(percent[row][column]) for column in range(columns) for _ in range(pixel)]
        pixels.extend([line] * pixel)
    write_png(sys.argv[3], columns * pixel, rows * pixel, pixels)

    values = [value for line in percent for value in line]
    full = sum(1 for value in values if value > 100.0)
    print(f"congestion_image: {wires} wires, {columns} x {rows} tiles of {TILE_UM} um, "
          f"worst {max(values):.0f}%, {full} tiles over 100%, written {sys.argv[3]}")


if __name__ == "__main__":
    main()
