import re
import struct
import sys
import zlib

# usage: congestion_map.py CONGESTION_REPORT DEF OUT.png LEF...
# Draws the die, the macros and every overflowing global-route cell, shaded by its overflow.

SCALE_UM = 3.0


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif "PLACED" in line or "FIRM" in line or "FIXED" in line:
            match = pattern.search(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                x = float(match.group(3)) / units
                y = float(match.group(4)) / units
                macros.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit("no DIEAREA in " + path)
    return die, macros


def read_report(path):
    cells = []
    congestion = None
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if congestion is None:
                raise SystemExit("a bbox without its congestion in " + path)
            cells.append(tuple(float(v) for v in match.groups()) + (congestion,))
            congestion = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    report, def_path, out = sys.argv[1:4]
    sizes = read_macro_sizes(sys.argv[4:])
    die, macros = read_def(def_path, sizes)
    cells = read_report(report)
    width = int(die[0] / SCALE_UM) + 1
    height = int(die[1] / SCALE_UM) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v / SCALE_UM) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 70, 110))
    worst = max([cell[4] for cell in cells] or [1])
    for x0, y0, x1, y1, congestion in cells:
        fill((x0, y0, x1, y1), (255, 220 - int(200 * congestion / worst), 0))
    write_png(out, width, height, pixels)
    print("%d overflowing cells, worst %d tracks, %d macros, %s" % (len(cells), worst, len(macros), out))


if __name__ == "__main__":
    main()
