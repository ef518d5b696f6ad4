#!/usr/bin/env python3
"""Holds the 130 MHz grade's final layout to the 115 MHz grade's where the chip sees it, since the specification's
section Speed grade makes the grade a drop-in: the die, every pin (layer, shape and place), every macro (master,
place and orientation), the supply grid, the two clock roots, the spare cells (names and masters; the places of a
unit's clusters follow its placed cells and are only reported), and eight scan chains of the same clocks and lengths.

Each item is read from both final DEFs (and the flow's scan_chains.txt beside each); a difference, or an item that
is missing from both, fails the check.
"""
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def sections(path):
    """Returns the DEF's lines by section, and its DIEAREA line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    found = {"DIEAREA": [line for line in lines if line.startswith("DIEAREA")]}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("PINS", "COMPONENTS", "SPECIALNETS") and current is None:
            current = words[0]
            found[current] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current:
            found[current].append(line)
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if not found.get(name):
            raise CheckError(f"{path} has no {name} section")
    if not found["DIEAREA"]:
        raise CheckError(f"{path} has no DIEAREA")
    return found


def pins(lines):
    """Each pin's full entry, joined into one line."""
    entries = {}
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            entries[current] = []
        if current is None:
            raise CheckError(f"unparsed pin line {stripped!r}")
        entries[current].append(stripped)
    return {name: " ".join(text) for name, text in entries.items()}


def components(lines):
    placed = {}
    for line in lines:
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient)
    return placed


def chains(path):
    try:
        with open(path) as handle:
            rows = [line.split("\t") for line in handle.read().splitlines()]
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    if not rows or rows[0][:3] != ["chain", "clock", "flops"]:
        raise CheckError(f"{path} has no chain, clock and flops header")
    try:
        return {row[0]: (row[1], int(row[2])) for row in rows[1:] if row and row[0]}
    except (IndexError, ValueError):
        raise CheckError(f"{path} has an unparsed line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the 115 MHz grade's final DEF")
    parser.add_argument("--grade", required=True, help="the 130 MHz grade's final DEF")
    parser.add_argument("--base-chains", required=True)
    parser.add_argument("--grade-chains", required=True)
    args = parser.parse_args()

    results = []
    failures = []

    def item(name, same, detail):
        results.append(f"{'pass' if same else 'FAIL'}  {name}: {detail}")
        if not same:
            failures.append(name)

    try:
        base = sections(args.base)
        grade = sections(args.grade)

        item("die", base["DIEAREA"] == grade["DIEAREA"], " ".join(grade["DIEAREA"]))

        base_pins = pins(base["PINS"])
        grade_pins = pins(grade["PINS"])
        moved = sorted(name for name in set(base_pins) | set(grade_pins) if base_pins.get(name) != grade_pins.get(name))
        item("pins", not moved and bool(base_pins),
             f"{len(grade_pins)} pins, same layer, shape and place" if not moved else f"{len(moved)} differ, first {moved[0]}")

        base_cells = components(base["COMPONENTS"])
        grade_cells = components(grade["COMPONENTS"])
        if not base_cells or not grade_cells:
            raise CheckError("no placed component in a DEF")

        def compare_group(label, select):
            base_group = {name: value for name, value in base_cells.items() if select(name, value)}
            grade_group = {name: value for name, value in grade_cells.items() if select(name, value)}
            differ = sorted(name for name in set(base_group) | set(grade_group)
                            if base_group.get(name) != grade_group.get(name))
            if not base_group and not grade_group:
                item(label, False, "none found in either layout")
            else:
                item(label, not differ, f"{len(grade_group)} the same" if not differ
                     else f"{len(differ)} differ, first {differ[0]}: {base_group.get(differ[0])} against "
                          f"{grade_group.get(differ[0])}")

        compare_group("macros", lambda name, value: value[0].startswith("RM_IHPSG13_"))

        # Spare clusters: the same cells of the same masters in the same clusters. A unit's clusters follow its
        # placed cells, so their places are reported, not held.
        base_spares = {name: value[0] for name, value in base_cells.items() if name.startswith("spare_")}
        grade_spares = {name: value[0] for name, value in grade_cells.items() if name.startswith("spare_")}
        differ = sorted(name for name in set(base_spares) | set(grade_spares)
                        if base_spares.get(name) != grade_spares.get(name))
        item("spare cells", bool(base_spares) and not differ,
             f"{len(grade_spares)} cells of the same names and masters" if base_spares and not differ
             else f"{len(differ)} differ, first {differ[0] if differ else 'none found'}")
        clusters = {}
        for name in grade_spares:
            clusters.setdefault(re.sub(r"_[a-z0-9]+_\d+$", "", name), []).append(name)
        shifts = []
        for cluster, names in clusters.items():
            if any(name not in base_cells for name in names):
                continue
            shift = [sum(cells[name][axis] for name in names) / len(names) / 1000.0
                     for cells in (base_cells, grade_cells) for axis in (1, 2)]
            shifts.append((abs(shift[0] - shift[2]) + abs(shift[1] - shift[3]), cluster))
        shifts.sort()
        still = sum(1 for shift, _ in shifts if shift == 0)
        results.append(f"note  spare cluster places: {still} of {len(shifts)} clusters in the same place; "
                       f"the largest move is {shifts[-1][0]:.0f} um ({shifts[-1][1]})" if shifts
                       else "note  spare cluster places: no cluster to compare")

        # A clock root is named after its port, with a number that the tree builder appends.
        def roots(cells):
            found = {}
            for name, (master, x, y, orient) in cells.items():
                match = re.fullmatch(r"(p?clk)_root\d*", name)
                if match:
                    found.setdefault(match.group(1), []).append((master, x, y, orient))
            return found

        base_roots = roots(base_cells)
        grade_roots = roots(grade_cells)
        item("clock roots", set(base_roots) == {"clk", "pclk"} and base_roots == grade_roots,
             ", ".join(f"{port} {value[0][0]} at ({value[0][1]}, {value[0][2]})" for port, value in sorted(grade_roots.items())))

        def grid(lines):
            return hashlib.sha256("\n".join(line.strip() for line in lines).encode()).hexdigest()[:16]

        item("supply grid", grid(base["SPECIALNETS"]) == grid(grade["SPECIALNETS"]),
             f"{len(grade['SPECIALNETS'])} lines, sha256 {grid(grade['SPECIALNETS'])}")

        base_chains = chains(args.base_chains)
        grade_chains = chains(args.grade_chains)
        item("scan chains", len(grade_chains) == 8 and base_chains == grade_chains,
             ", ".join(f"{clock} {flops}" for clock, flops in grade_chains.values()))
    except CheckError as error:
        results.append(f"FAIL  {error}")
        failures.append(str(error))

    for line in results:
        print(line)
    print(f"grades: {'the 130 MHz grade is a drop-in for the 115 MHz grade' if not failures else f'{len(failures)} items differ'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
