# map and worst point of the static drop on one rail, scaled from the full-load solution
# usage: ir_map.py VOLTAGE_CSV FEEDS RAIL SCALE SUPPLY_V LIMIT_PCT PNG KEY TITLE
# FEEDS holds one feed box a line, 'layer x0 y0 x1 y1' in um, as checks/power/ir.tcl writes them

import csv
import struct
import sys
import zlib

# white through yellow and red to black, as the drop grows
PALETTE = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38), (20, 0, 10)]
PIXEL_UM = 5.0
EMPTY = (225, 225, 225)
FEED = (30, 90, 220)
WORST = (0, 160, 0)
INK = (0, 0, 0)

# 5 by 7 glyphs, one hex byte a row from the top, the low five bits from left to right
GLYPHS = {
    " ": "00000000000000", "'": "0c040800000000", "%": "18190204081303", "(": "02040808080402",
    ")": "08040202020408", "+": "0004041f040400", ",": "000000000c0408", "-": "0000001f000000",
    ".": "00000000000c0c", "/": "00010204081000", ":": "000c0c000c0c00", "=": "00001f001f0000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e",
    "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412",
    "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e",
    "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e",
    "z": "00001f0204081f",
}
TEXT_SCALE = 2
LINE = 9 * TEXT_SCALE


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction)) * (len(PALETTE) - 1)
    index = min(int(fraction), len(PALETTE) - 2)
    part = fraction - index
    return tuple(round(a + (b - a) * part) for a, b in zip(PALETTE[index], PALETTE[index + 1]))


class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [(255, 255, 255)] * (width * height)

    def put(self, column, row, shade):
        if 0 <= column < self.width and 0 <= row < self.height:
            self.pixels[row * self.width + column] = shade

    def text(self, column, row, words):
        for character in words:
            if character not in GLYPHS:
                sys.exit(f"IR FAIL: no glyph for {character!r}")
            rows = bytes.fromhex(GLYPHS[character])
            drop = 2 if character in "gjpqy" else 0
            for line, bits in enumerate(rows, drop):
                for dot in range(5):
                    if bits & (0x10 >> dot):
                        for dx in range(TEXT_SCALE):
                            for dy in range(TEXT_SCALE):
                                self.put(column + dot * TEXT_SCALE + dx, row + line * TEXT_SCALE + dy, INK)
            column += 6 * TEXT_SCALE

    def write(self, path, title):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        rows = b"".join(b"\0" + bytes(value for pixel in self.pixels[row * self.width:(row + 1) * self.width]
                                      for value in pixel) for row in range(self.height))
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"tEXt", b"Title\0" + title.encode()))
            stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            stream.write(chunk(b"IEND", b""))


def draw(path, points, worst, feeds, title, footer):
    """Die to the left, each pixel the worst drop of the cells in it, with the scale to the right."""
    right = max([p[0] for p in points] + [f[3] for f in feeds]) + 60.0
    top = max([p[1] for p in points] + [f[4] for f in feeds]) + 60.0
    width, height = int(right / PIXEL_UM) + 1, int(top / PIXEL_UM) + 1
    margin, header = 10, 2 * LINE + 10
    panel = 150
    picture = Picture(margin + width + panel, header + height + 2 * LINE + 10)
    peak = max(worst[2], 1e-9)

    def place(x, y):
        return margin + int(x / PIXEL_UM), header + height - 1 - int(y / PIXEL_UM)

    for column in range(width):
        for row in range(height):
            picture.put(margin + column, header + row, EMPTY)
    best = {}
    for x, y, drop, _ in points:
        key = place(x, y)
        best[key] = max(best.get(key, 0.0), drop)

    # A pixel holds a cell's pin only where a rail and a pin's average position fall in it (the rails lie
    # 7.56 um apart), so two passes fill an empty pixel with the worst of its neighbours.
    for _ in range(2):
        grown = {}
        for (column, row), drop in best.items():
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    near = (column + dx, row + dy)
                    if near not in best:
                        grown[near] = max(grown.get(near, 0.0), drop)
        best.update(grown)
    for (column, row), drop in best.items():
        if margin <= column < margin + width and header <= row < header + height:
            picture.put(column, row, colour(drop / peak))

    for _, x0, y0, x1, y1 in feeds:
        left, low = place(x0, y0)
        far, high = place(x1, y1)
        middle_column, middle_row = (left + far) // 2, (low + high) // 2
        half_column, half_row = max(4, (far - left) // 2), max(4, (low - high) // 2)
        for column in range(middle_column - half_column, middle_column + half_column + 1):
            for row in range(middle_row - half_row, middle_row + half_row + 1):
                picture.put(column, row, FEED)
    column, row = place(worst[0], worst[1])
    for step in range(-9, 10):
        for thick in (-1, 0, 1):
            picture.put(column + step, row + thick, WORST)
            picture.put(column + thick, row + step, WORST)

    # scale, 0 at the bottom and the worst drop at the top
    bar_left = margin + width + 12
    for row in range(height):
        shade = colour(1.0 - row / max(1, height - 1))
        for column in range(bar_left, bar_left + 20):
            picture.put(column, header + row, shade)
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        row = header + round((1.0 - fraction) * (height - 1))
        for column in range(bar_left + 20, bar_left + 26):
            picture.put(column, row, INK)
        picture.text(bar_left + 30, min(max(row - 7, header), header + height - 14), f"{fraction * peak:.2f}")
    picture.text(bar_left + 30, header + height + 6, "mV")

    picture.text(margin, 4, title[0])
    picture.text(margin, 4 + LINE, title[1])
    picture.text(margin, header + height + 6, footer[0])
    picture.text(margin, header + height + 6 + LINE, footer[1])
    picture.write(path, " ".join(title + footer))


if len(sys.argv) != 10:
    sys.exit("usage: ir_map.py VOLTAGE_CSV FEEDS RAIL SCALE SUPPLY_V LIMIT_PCT PNG KEY TITLE")
path, feed_path, rail, scale, supply, limit, out, key, title = sys.argv[1:10]
scale, supply, limit = float(scale), float(supply), float(limit)
level = supply if rail == "VDD" else 0.0

feeds = []
try:
    with open(feed_path) as stream:
        for line in stream:
            layer, *corners = line.split()
            feeds.append((layer, *map(float, corners)))
except (OSError, ValueError, TypeError) as error:
    sys.exit(f"IR FAIL: feed points in {feed_path}: {error}")
if not feeds or any(len(feed) != 5 for feed in feeds):
    sys.exit(f"IR FAIL: no feed boxes in {feed_path}")

points = []
try:
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            points.append((x, y, 1e3 * scale * abs(volts - level), row["Instance"].replace("\\", "")))
except OSError as error:
    sys.exit(f"IR FAIL: {error}")
except (KeyError, ValueError, TypeError):
    sys.exit(f"IR FAIL: {path} is not a voltage file of analyze_power_grid")
if not points:
    sys.exit(f"IR FAIL: no cell voltages in {path}")

worst = max(points, key=lambda point: point[2])
share = 100.0 * worst[2] / 1e3 / supply
verdict = "within" if share <= limit else "over"
draw(out, points, worst, feeds,
     (f"{rail} static drop at {scale:g} x full load", title),
     (f"worst {worst[2]:.2f} mV ({share:.2f}% of {supply:g} V) at ({worst[0]:.0f}, {worst[1]:.0f}) um",
      f"limit {limit:g}% ({10 * limit * supply:.0f} mV), blue: feeds, green: worst"))
print(f"IR {rail} {title}: {worst[2]:.2f} mV at {scale:g} x full load, {share:.2f}% of {supply:g} V "
      f"at {worst[3]} ({worst[0]:g}, {worst[1]:g}), {verdict} {limit:g}%, map {out}")
print(f"FIGURE {key} {share:.3f}")
if share > limit:
    print(f"IR FAIL: {rail} {title} over {limit:g}%")
    sys.exit(1)
