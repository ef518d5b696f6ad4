import argparse
import csv
import os
import sys

SUPPLY = 1.2
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CLOCK_HEADER = ["instance", "master", "x_um", "y_um"]


class DropError(Exception):
    pass


def read_clock_cells(path):
    if not os.path.isfile(path):
        raise DropError(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CLOCK_HEADER:
        raise DropError(f"{path}: header is not {CLOCK_HEADER}")
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CLOCK_HEADER):
            raise DropError(f"{path}:{number}: unparsable line {line!r}")
        try:
            cells[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            raise DropError(f"{path}:{number}: unparsable line {line!r}")
    if not cells:
        raise DropError(f"{path}: no clock cells")
    return cells


def read_worst_drop(path, rail, wanted):
    if not os.path.isfile(path):
        raise DropError(f"{path}: missing")
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise DropError(f"{path}: header is not {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise DropError(f"{path}:{number}: unparsable line {row}")
            if row[0] not in wanted:
                continue
            try:
                volts = float(row[5])
            except ValueError:
                raise DropError(f"{path}:{number}: unparsable voltage {row[5]!r}")
            drop = SUPPLY - volts if rail == "VDD" else volts
            drops[row[0]] = max(drops.get(row[0], drop), drop)
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at each clock buffer, from an IR analysis folder.")
    parser.add_argument("--ir", required=True, help="folder written by the IR analysis")
    parser.add_argument("--limit-pct", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.0, help="power of the check over the analysed power")
    parser.add_argument("--out", help="table of every clock cell, worst first")
    arguments = parser.parse_args()

    try:
        cells = read_clock_cells(os.path.join(arguments.ir, "clock_cells.tsv"))
        drops = {rail: read_worst_drop(os.path.join(arguments.ir, f"{rail}.voltage.csv"), rail, cells)
                 for rail in RAILS}
        for rail in RAILS:
            missing = sorted(set(cells) - set(drops[rail]))
            if missing:
                raise DropError(f"{len(missing)} clock cells have no {rail} voltage, such as {missing[0]}")
    except DropError as error:
        print(f"clock_buffer_drop: FAIL: {error}", file=sys.stderr)
        return 2

    rows = []
    for name, (master, x, y) in cells.items():
        vdd = 100.0 * drops["VDD"][name] * arguments.scale / SUPPLY
        vss = 100.0 * drops["VSS"][name] * arguments.scale / SUPPLY
        rows.append((max(vdd, vss), vdd, vss, name, master, x, y))
    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > arguments.limit_pct]

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("instance\tmaster\tx_um\ty_um\tvdd_drop_pct\tvss_rise_pct\n")
            for worst, vdd, vss, name, master, x, y in rows:
                handle.write(f"{name}\t{master}\t{x:.1f}\t{y:.1f}\t{vdd:.3f}\t{vss:.3f}\n")

    worst = rows[0]
    print(f"clock cells {len(rows)}, power scaled by {arguments.scale:g}, limit {arguments.limit_pct:g}% per rail")
    print(f"worst VDD drop {max(r[1] for r in rows):.3f}%, worst VSS rise {max(r[2] for r in rows):.3f}%, "
          f"worst of both together {max(r[1] + r[2] for r in rows):.3f}%")
    print(f"worst cell {worst[3]} ({worst[4]}) at ({worst[5]:.1f}, {worst[6]:.1f}) um")
    for row in over[:20]:
        print(f"over the limit: {row[3]} ({row[4]}) VDD {row[1]:.3f}% VSS {row[2]:.3f}%")
    print("result " + (f"FAIL, {len(over)} clock cells over {arguments.limit_pct:g}%" if over else "pass"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
