import argparse
import re
import struct
import sys
import zlib


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        block = False
        with open(lef) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    block = False
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif name and block and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file, sizes):
    units = 1000.0
    die = None
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            else:
                match = component.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion_map: no DIEAREA in " + def_file)
    return die, macros


def read_congestion(report_file):
    boxes = []
    value = None
    with open(report_file) as file:
        for line in file:
            line = line.strip()
            match = re.search(r"congestion:(-?\d+)", line)
            if match:
                value = int(match.group(1))
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if value is None:
                    sys.exit("congestion_map: a bbox without a congestion value in " + report_file)
                boxes.append(tuple(float(match.group(i)) for i in range(1, 5)) + (value,))
                value = None
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the gcell edges over capacity from a global route's congestion report.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--area", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this window of the die, in um")
    parser.add_argument("--worst", type=int, help="overflow in tracks drawn in full red, by default the report's worst")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, read_macro_sizes(args.lef))
    boxes = read_congestion(args.report)
    if args.area:
        x1, y1, x2, y2 = args.area
        if x2 <= x1 or y2 <= y1:
            sys.exit("congestion_map: the area must run from its lower left to its upper right corner")
        die = (max(die[0], x1), max(die[1], y1), min(die[2], x2), min(die[3], y2))
        if die[2] <= die[0] or die[3] <= die[1]:
            sys.exit("congestion_map: the area lies outside the die")
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(box, color):
        if box[2] < die[0] or box[0] > die[2] or box[3] < die[1] or box[1] > die[3]:
            return
        x1 = max(0, int((box[0] - die[0]) / scale))
        x2 = min(width - 1, int((box[2] - die[0]) / scale))
        y1 = max(0, int((box[1] - die[1]) / scale))
        y2 = min(height - 1, int((box[3] - die[1]) / scale))
        for y in range(y1, y2 + 1):
            row = (height - 1 - y) * width
            for x in range(x1, x2 + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    # Macros in grey, each edge over capacity from yellow (one track) to red (the worst)
    for macro in macros:
        fill(macro, (90, 90, 100))
    worst = max([box[4] for box in boxes], default=0)
    top = args.worst or max(worst, 1)
    shown = [box for box in boxes if box[2] >= die[0] and box[0] <= die[2] and box[3] >= die[1] and box[1] <= die[3]]
    for box in sorted(boxes, key=lambda box: box[4]):
        share = min(1.0, box[4] / top)
        fill(box[:4], (255, int(230 * (1.0 - share)), 0))

    write_png(args.out, width, height, pixels)
    window = f", {len(shown)} of them in the window" if args.area else ""
    print(f"congestion_map: {len(boxes)} gcell edges over capacity{window}, worst by {worst} tracks, {len(macros)} macros, {args.out}")


if __name__ == "__main__":
    main()
