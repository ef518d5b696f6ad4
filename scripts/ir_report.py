import argparse
import csv
import os
import shlex
import struct
import subprocess
import sys
import zlib

import numpy as np

SUPPLY = 1.2
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ReportError(Exception):
    pass


def read_voltages(path, rail):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ReportError(f"{path}: header {header} is not {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise ReportError(f"{path}:{number}: {len(row)} fields, {len(VOLTAGE_HEADER)} expected")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsable line {row}")
            if not np.isfinite(volts):
                raise ReportError(f"{path}:{number}: voltage {row[5]}")
            drop = SUPPLY - volts if rail == "VDD" else volts
            rows.append((row[0], row[1], x, y, drop))
    if not rows:
        raise ReportError(f"{path}: no pin voltages")
    return rows


def read_sources(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    sources = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.strip().split(",")
            try:
                x, y, size, _ = (float(field) for field in fields)
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsable line {line.strip()!r}")
            sources.append((x, y, size))
    if not sources:
        raise ReportError(f"{path}: no sources")
    return sources


def read_power(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "Total" and len(fields) >= 5:
                try:
                    return float(fields[4])
                except ValueError:
                    break
    raise ReportError(f"{path}: no total power line")


def read_annotation(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("Unannotated pins:"):
                break
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                raise ReportError(f"{path}:{number}: unparsable line {line.strip()!r}")
            counts[fields[0]] = int(fields[1])
    for source in ("vcd", "unannotated"):
        if source not in counts:
            raise ReportError(f"{path}: no count of {source} pins")
    if counts["vcd"] == 0:
        raise ReportError(f"{path}: the dump gives no pin of the design an activity")
    return counts


def read_die(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        fields = handle.read().split()
    try:
        width, height = float(fields[0]), float(fields[1])
    except (IndexError, ValueError):
        raise ReportError(f"{path}: no die width and height")
    return width, height


# PICTURE
COLOR_STOPS = np.array([0.0, 0.2, 0.4, 0.6, 0.8, 1.0])
COLOR_VALUES = np.array([(48, 18, 59), (65, 105, 225), (26, 188, 156), (164, 222, 44), (250, 185, 40), (200, 30, 20)],
                        dtype=float)

FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    " ": ["000", "000", "000", "000", "000"], "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
}


def color_of(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, COLOR_STOPS, COLOR_VALUES[:, index]) for index in range(3)], axis=-1)


def draw_text(image, text, left, top, scale, color):
    for character in text:
        glyph = FONT[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y, x = top + row * scale, left + column * scale
                    image[y:y + scale, x:x + scale] = color
        left += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, rail, rows, sources, die, full_scale_mv, worst_mv, bin_um=4.0):
    width_um, height_um = die
    columns, lines = int(np.ceil(width_um / bin_um)), int(np.ceil(height_um / bin_um))
    worst = np.full((lines, columns), -1.0)
    xs = np.clip((np.array([row[2] for row in rows]) / bin_um).astype(int), 0, columns - 1)
    ys = np.clip((np.array([row[3] for row in rows]) / bin_um).astype(int), 0, lines - 1)
    drops = np.array([row[4] for row in rows]) * 1000.0
    np.maximum.at(worst, (lines - 1 - ys, xs), drops)
    image = np.zeros((lines, columns, 3))
    image[:] = (30, 30, 30)
    filled = worst >= 0
    image[filled] = color_of(worst[filled] / full_scale_mv)
    for x, y, size in sources:
        half = max(2, int(size / bin_um / 2))
        row, column = lines - 1 - int(y / bin_um), int(x / bin_um)
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = (255, 255, 255)

    # Scale bar on the right, from no drop at the bottom to the limit at the top
    margin, bar, header = 16, 24, 40
    canvas = np.zeros((lines + header + margin, columns + 3 * margin + bar, 3))
    canvas[:] = (255, 255, 255)
    canvas[header:header + lines, margin:margin + columns] = image
    ramp = color_of(np.linspace(1.0, 0.0, lines))
    canvas[header:header + lines, 2 * margin + columns:2 * margin + columns + bar] = ramp[:, None, :]
    draw_text(canvas, f"{rail} {worst_mv:.1f} mV", margin, 10, 4, (0, 0, 0))
    draw_text(canvas, f"{full_scale_mv:.1f}", 2 * margin + columns - 8, header - 14, 2, (0, 0, 0))
    write_png(path, canvas)


# REPORT
def analyze(out, limit_pct, scale, scaled_limit_pct, full_scale_pct, taps, vcd):
    die = read_die(os.path.join(out, "die.txt"))
    power_w = read_power(os.path.join(out, "power.txt"))
    lines = []
    failures = []
    lines.append(f"power {power_w * 1000:.1f} mW at the typical corner, read from {out}/power.txt, "
                 f"each rail fed at its {taps} taps alone")
    if vcd:
        counts = read_annotation(os.path.join(out, "annotation.txt"))
        lines.append(f"activity from {vcd}: {counts['vcd']} pins from the dump, {counts['unannotated']} pins without")
    lines.append("rail  worst_mv  worst_pct  limit_pct  at_x_um  at_y_um  instance  "
                 f"scaled_{scale:g}x_pct  scaled_limit_pct  result")
    for rail in RAILS:
        rows = read_voltages(os.path.join(out, f"{rail}.voltage.csv"), rail)
        sources = read_sources(os.path.join(out, f"{rail}.sources.csv"))
        if len(sources) != taps:
            raise ReportError(f"{rail} is fed at {len(sources)} taps, not {taps}")
        worst = max(rows, key=lambda row: row[4])
        worst_mv = worst[4] * 1000.0
        worst_pct = 100.0 * worst[4] / SUPPLY
        scaled_pct = worst_pct * scale
        passed = worst_pct <= limit_pct and scaled_pct <= scaled_limit_pct
        if not passed:
            failures.append(rail)
        lines.append(f"{rail:5} {worst_mv:8.2f}  {worst_pct:9.3f}  {limit_pct:9.3f}  {worst[2]:7.1f}  {worst[3]:7.1f}  "
                     f"{worst[0]}  {scaled_pct:.3f}  {scaled_limit_pct:.3f}  {'pass' if passed else 'FAIL'}")
        draw_map(os.path.join(out, f"{rail}.png"), rail, rows, sources, die,
                 full_scale_pct / 100.0 * SUPPLY * 1000.0, worst_mv)
    return lines, failures


def run_tool(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("power.txt", "die.txt", "clock_cells.tsv", "annotation.txt") + tuple(
            f"{rail}.{kind}" for rail in RAILS for kind in ("voltage.csv", "sources.csv")):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, IR_IN=arguments.db, IR_SDC=arguments.sdc, IR_ACTIVITY=str(arguments.activity),
                       IR_OUT=arguments.out, IR_THREADS=str(arguments.threads), IR_SPEF=arguments.spef or "",
                       IR_VCD=arguments.vcd or "", IR_SCOPE=arguments.scope)
    log_path = os.path.join(arguments.out, "ir_report.log")
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(arguments.tool) + [arguments.script], stdout=log, stderr=subprocess.STDOUT,
                                 env=environment, timeout=arguments.timeout)
    with open(log_path) as log:
        finished = "ir report: done" in log.read()
    if status != 0 or not finished:
        raise ReportError(f"the analysis stopped with status {status}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each supply rail, fed at the block's supply pins.")
    parser.add_argument("--out", required=True, help="folder of the analysis results")
    parser.add_argument("--tool", help="layout tool command; without it the results in --out are read as they are")
    parser.add_argument("--script", default="scripts/ir_report.tcl")
    parser.add_argument("--db", help="database with cells and grid")
    parser.add_argument("--sdc", default="constraints/mci_func.sdc")
    parser.add_argument("--activity", type=float, default=0.5)
    parser.add_argument("--spef", help="parasitics of a routed layout; without it wires are estimated")
    parser.add_argument("--vcd", help="dump whose activity replaces --activity")
    parser.add_argument("--scope", default="TOP/mci_power_tb/bench/dut", help="scope of the design in the dump")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--scaled-limit-pct", type=float, default=2.0)
    parser.add_argument("--taps", type=int, default=5, help="supply pins expected on each rail")
    parser.add_argument("--full-scale-pct", type=float, default=1.6, help="drop shown at the top of the colour scale")
    arguments = parser.parse_args()

    try:
        if arguments.tool:
            if not arguments.db or not os.path.isfile(arguments.db):
                raise ReportError(f"database {arguments.db} missing")
            for kind, path in (("SPEF", arguments.spef), ("dump", arguments.vcd)):
                if path and not os.path.isfile(path):
                    raise ReportError(f"{kind} {path} missing")
            run_tool(arguments)
        lines, failures = analyze(arguments.out, arguments.limit_pct, arguments.scale, arguments.scaled_limit_pct,
                                  arguments.full_scale_pct, arguments.taps, arguments.vcd)
    except (ReportError, subprocess.TimeoutExpired) as error:
        print(f"ir_report: FAIL: {error}", file=sys.stderr)
        return 2

    lines.append(f"pictures {arguments.out}/VDD.png {arguments.out}/VSS.png")
    lines.append("result " + ("FAIL on " + " ".join(failures) if failures else "pass"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "ir_report.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
