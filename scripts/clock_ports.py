#!/usr/bin/env python3
import argparse
import re
import sys


class PortError(Exception):
    pass


# DEF
def read_def(path, ports):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise PortError(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise PortError(f"{path}: no {name} section")
        sections[name] = match.group(1)

    found = {}
    for port in ports:
        pin = re.search(rf"^\s*- {re.escape(port)} \+ NET (\S+)(.*?);\s*$", sections["PINS"], re.M | re.S)
        if not pin:
            raise PortError(f"{path}: no pin {port}")
        net = pin.group(1)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin.group(2))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin.group(2))
        if not shape or not place:
            raise PortError(f"{path}: pin {port} has no placed shape")
        pin_x = int(place.group(1)) + (int(shape.group(1)) + int(shape.group(3))) / 2
        pin_y = int(place.group(2)) + (int(shape.group(2)) + int(shape.group(4))) / 2

        entry = re.search(rf"^\s*- {re.escape(net)} ((?:\( [^)]* \)\s*)+)(.*?);\s*$", sections["NETS"], re.M | re.S)
        if not entry:
            raise PortError(f"{path}: no net {net}")
        loads = [pair for pair in re.findall(r"\( (\S+) (\S+) \)", entry.group(1)) if pair[0] != "PIN"]
        if len(loads) != 1:
            raise PortError(f"{path}: net {net} of port {port} has {len(loads)} cell pins, not one root")
        instance, terminal = loads[0]
        component = re.search(rf"^\s*- {re.escape(instance)} (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) \w+",
                              sections["COMPONENTS"], re.M)
        if not component:
            raise PortError(f"{path}: no placed component {instance}")
        master, cell_x, cell_y = component.group(1), int(component.group(2)), int(component.group(3))
        if " ROUTED " not in entry.group(2) and "+ ROUTED" not in entry.group(2):
            raise PortError(f"{path}: net {net} is not routed")
        found[port] = {
            "net": net, "pin": (pin_x / dbu, pin_y / dbu), "root": instance, "terminal": terminal, "master": master,
            "origin": (cell_x / dbu, cell_y / dbu), "wire_um": wire_length(entry.group(2)) / dbu,
        }
    return found


# Each routed segment is a pair of points, where '*' repeats the coordinate of the point before. Vias and patches
# carry no length.
def wire_length(routing):
    total = 0
    for segment in re.split(r"\bNEW\b|\+ ROUTED\b", routing):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", re.sub(r"RECT \( [^)]* \)", "", segment))
        if len(points) < 2:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        for point in points[1:]:
            next_x = x if point[0] == "*" else int(point[0])
            next_y = y if point[1] == "*" else int(point[1])
            total += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return total


# SPEF
def read_spef_cap(path, nets):
    scale = None
    names = {}
    caps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in ("PF", "FF"):
                    raise PortError(f"{path}: unparsed line {line.strip()!r}")
                scale = float(fields[1]) * (1.0 if fields[2] == "PF" else 1e-3)
            elif re.match(r"^\*\d+ \S+$", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise PortError(f"{path}: unparsed line {line.strip()!r}")
                name = names.get(fields[1], fields[1])
                if name in nets:
                    caps[name] = float(fields[2])
    if scale is None:
        raise PortError(f"{path}: no *C_UNIT line")
    missing = [net for net in nets if net not in caps]
    if missing:
        raise PortError(f"{path}: no *D_NET for {', '.join(missing)}")
    return {net: cap * scale for net, cap in caps.items()}


# LIBERTY
def read_pin_cap(path, cell, pin):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        start = text.find(f"cell ({cell})")
    if start < 0:
        raise PortError(f"{path}: no cell {cell}")
    body = text[start:]
    pin_match = re.search(rf'pin \(\s*"?{re.escape(pin)}"?\s*\)\s*\{{(.*?)\}}', body, re.S)
    if not pin_match:
        raise PortError(f"{path}: cell {cell} has no pin {pin}")
    cap = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", pin_match.group(1), re.M)
    if not cap:
        raise PortError(f"{path}: pin {cell}/{pin} has no capacitance")
    return float(cap.group(1))


def pairs(values, option):
    result = {}
    for value in values:
        if "=" not in value:
            raise PortError(f"{option} {value}: not CORNER=FILE")
        corner, path = value.split("=", 1)
        result[corner] = path
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE, in pF")
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--max-distance-um", type=float, required=True)
    parser.add_argument("--max-load-pf", type=float, required=True)
    arguments = parser.parse_args()

    try:
        spefs = pairs(arguments.spef, "--spef")
        libs = pairs(arguments.lib, "--lib")
        if not spefs or set(spefs) != set(libs):
            raise PortError("give --spef and --lib for the same corners")
        if not arguments.port:
            raise PortError("name at least one --port")
        ports = read_def(arguments.def_file, arguments.port)
        nets = [ports[port]["net"] for port in arguments.port]
        caps = {corner: read_spef_cap(path, nets) for corner, path in spefs.items()}
    except (OSError, PortError) as error:
        print(f"clock ports: {error}")
        return 1

    problems = []
    print(f"Clock ports of {arguments.def_file}")
    print(f"{'port':6} {'root':22} {'cell':15} {'distance_um':>11} {'wire_um':>8} "
          f"{'corner':>6} {'wire_pf':>8} {'pin_pf':>7} {'load_pf':>8}")
    for port in arguments.port:
        info = ports[port]
        distance = abs(info["origin"][0] - info["pin"][0]) + abs(info["origin"][1] - info["pin"][1])
        if distance > arguments.max_distance_um:
            problems.append(f"{port}: root {info['root']} lies {distance:.1f} um from its pin, over "
                            f"{arguments.max_distance_um} um")
        for corner in spefs:
            try:
                pin_cap = read_pin_cap(libs[corner], info["master"], info["terminal"])
            except (OSError, PortError) as error:
                print(f"clock ports: {error}")
                return 1
            wire_cap = caps[corner][info["net"]]
            load = wire_cap + pin_cap
            print(f"{port:6} {info['root']:22} {info['master']:15} {distance:11.1f} {info['wire_um']:8.1f} "
                  f"{corner:>6} {wire_cap:8.4f} {pin_cap:7.4f} {load:8.4f}")
            if load > arguments.max_load_pf:
                problems.append(f"{port}: {load:.4f} pF at {corner}, over {arguments.max_load_pf} pF")
    print(f"Distance from the pin's center to the root's origin; wire from the DEF's routing; wire capacitance "
          f"from the SPEF, pin capacitance from Liberty.")
    for problem in problems:
        print(f"clock ports: FAIL {problem}")
    if problems:
        return 1
    print(f"clock ports: pass (root within {arguments.max_distance_um} um, load at most {arguments.max_load_pf} pF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
