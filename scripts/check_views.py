import argparse
import re
import sys

from pin_order import EDGES, PinError, place_on_edges, read_def

# Operating point at which the corners' clock-to-output and clock latency are compared
CLOCK_SLEW = 0.1
OUTPUT_LOAD = 0.020
CORNER_ORDER = ("fast", "typ", "slow")
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
INPUT_CHECKS = (("setup_rising", "hold_rising"), ("setup_falling", "hold_falling"),
                ("recovery_rising", "removal_rising"), ("recovery_falling", "removal_falling"))
OUTPUT_ARCS = ("rising_edge", "falling_edge")
SLEW_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD_VARIABLES = ("total_output_net_capacitance",)


class ViewError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
            for problem in problems[:20]:
                print(f"       {problem}")
            if len(problems) > 20:
                print(f"       and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")

    def note(self, text):
        print(f"       note: {text}")


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# RTL
def read_rtl_ports(path, top):
    port = re.compile(r"(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?")
    ports = {}
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = re.sub(r"//.*", "", line).strip()
            if not inside:
                if re.fullmatch(rf"module\s+{top}\b.*", text):
                    inside = True
                continue
            if not text or text == "(" or re.fullmatch(r"import\s+[\w:*]+\s*;", text):
                continue
            if text.startswith(");"):
                break
            match = port.fullmatch(text)
            if not match:
                raise ViewError(f"{path}:{number}: unparsed line in the port list of {top}: {line.strip()}")
            direction, msb, lsb, name = match.groups()
            ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    if not ports:
        raise ViewError(f"{path}: no port list of module {top}")
    return ports


# NETLIST
def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    module = re.search(rf"^module {re.escape(top)} \((.*?)\);\n(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    body = module.group(2)
    declarations = re.compile(r"^ *(input|output|inout) +(?:\[(\d+):(\d+)\] +)?(\S+);\n", re.M)
    end = 0
    for match in declarations.finditer(body):
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
        end = match.end()
    listed = [name.strip() for name in module.group(1).split(",")]
    if sorted(listed) != sorted(ports):
        raise ViewError(f"{path}: the port list and the port declarations of {top} differ")
    referenced = set()
    for expression in re.findall(r"\.[\w$\\]+\s*\(\s*([^()]*?)\s*\)", body[end:]):
        referenced.update(part.strip() for part in expression.strip("{}").split(","))
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body[end:], re.M):
        referenced.update(part.strip() for part in right.strip("{}").split(","))
        referenced.add(left)
    return ports, referenced


# SDC
def read_sdc(path):
    clocks = {}
    constants = set()
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*create_clock\s+(.*)\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if match:
            name = re.search(r"-name\s+(\S+)", match.group(1))
            period = re.search(r"-period\s+(\S+)", match.group(1))
            clocks[match.group(2)] = (name.group(1) if name else match.group(2), float(period.group(1)))
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if match:
            constants.add(match.group(1))
    if not clocks:
        raise ViewError(f"{path}: no create_clock on a port")
    return clocks, constants


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if section is None:
                if key == "MACRO":
                    if macro is not None:
                        raise ViewError(f"{path}:{number}: a second MACRO")
                    macro = words[1]
                    section = "macro"
                continue
            if section == "macro":
                if key == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    current = {"direction": None, "use": None, "shapes": []}
                    pins[words[1]] = current
                    section = "pin"
                elif key == "OBS":
                    section = "obs"
                elif key == "END" and words[1:2] == [macro]:
                    section = "done"
                elif key not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    raise ViewError(f"{path}:{number}: unparsed line in the macro: {line.strip()}")
            elif section in ("pin", "port"):
                if key == "DIRECTION":
                    current["direction"] = words[1]
                elif key == "USE":
                    current["use"] = words[1]
                elif key == "PORT":
                    section = "port"
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    current["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
                elif key == "END" and section == "port" and len(words) == 1:
                    section = "pin"
                elif key == "END" and section == "pin":
                    section = "macro"
                elif not key.startswith("ANTENNA") and key != "SHAPE":
                    raise ViewError(f"{path}:{number}: unparsed line in a pin: {line.strip()}")
            elif section == "obs":
                if key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    obstructions.setdefault(layer, 0)
                    obstructions[layer] += 1
                elif key == "END":
                    section = "macro"
                else:
                    raise ViewError(f"{path}:{number}: unparsed line in the obstructions: {line.strip()}")
    if macro is None or size is None or section != "done":
        raise ViewError(f"{path}: no complete MACRO with a SIZE")
    return macro, size, pins, obstructions


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    with open(path) as source:
        tokens = liberty_tokens(source.read())
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ViewError(f"{path}: '{token}' expected at token {position}, found {found}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        expect("{")
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    if tokens[position] in "{}":
                        raise ViewError(f"{path}: attribute {name} has no ';'")
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                args = arguments()
                if tokens[position] == "{":
                    node.groups.append(group(name, args))
                else:
                    expect(";")
                    node.attributes.setdefault(name, args)
            else:
                raise ViewError(f"{path}: unparsed Liberty statement at {name} {tokens[position]}")
        position += 1
        return node

    if not tokens or tokens[0] != "library":
        raise ViewError(f"{path}: no library group")
    position = 1
    library = group("library", arguments())
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def liberty_pins(cell):
    pins = {}
    buses = {}
    for pin in cell.find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        buses[bus.arguments[0]] = bus
        for pin in bus.find("pin"):
            pins[pin.arguments[0]] = pin
    return pins, buses


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(library, table, slew, load):
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    template_name = table.arguments[0] if table.arguments else "scalar"
    values = numbers(table.attributes["values"])
    if template_name == "scalar":
        return values[0]
    template = templates[template_name]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        points = numbers(table.attributes.get(f"index_{index}", template.attributes[f"index_{index}"]))
        if variable in SLEW_VARIABLES:
            axes.append((points, slew))
        elif variable in LOAD_VARIABLES:
            axes.append((points, load))
        else:
            raise ViewError(f"table variable {variable} is not handled")
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    rows, columns = axes[0][0], axes[1][0]
    if len(values) != len(rows) * len(columns):
        raise ViewError(f"a table of {len(values)} values for {len(rows)} x {len(columns)} indices")
    column_values = [interpolate(columns, values[i * len(columns):(i + 1) * len(columns)], axes[1][1])
                     for i in range(len(rows))]
    return interpolate(rows, column_values, axes[0][1])


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = 0
    while i < len(points) - 2 and x > points[i + 1]:
        i += 1
    x0, x1 = points[i], points[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def arc_delays(library, timing):
    delays = [table_value(library, table, CLOCK_SLEW, OUTPUT_LOAD)
              for kind in ("cell_rise", "cell_fall") for table in timing.find(kind)]
    if not delays:
        raise ViewError("an arc without cell_rise or cell_fall")
    return max(delays)


# CHECKS
def check_lef(results, lef_path, top, ports, die, def_pins, settings, wiring_layers):
    macro, size, pins, obstructions = read_lef(lef_path)
    problems = []
    if macro != top:
        problems.append(f"macro {macro}, design {top}")
    if abs(size[0] - (die[2] - die[0])) > 1e-6 or abs(size[1] - (die[3] - die[1])) > 1e-6:
        problems.append(f"size {size[0]} x {size[1]}, die {die[2] - die[0]} x {die[3] - die[1]}")
    wanted = {bit: direction for name, (direction, width) in ports.items() for bit in bits(name, width)}
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(wanted) - set(signal_pins)):
        problems.append(f"port {name} of the RTL has no pin")
    for name in sorted(set(signal_pins) - set(wanted)):
        problems.append(f"pin {name} is no port of the RTL")
    for name in sorted(set(wanted) & set(signal_pins)):
        if signal_pins[name]["direction"] != wanted[name].upper():
            problems.append(f"pin {name} is {signal_pins[name]['direction']}, the RTL port {wanted[name]}")
    results.check("lef ports", problems, f"{len(wanted)} port bits of the RTL, each a pin of the right direction")

    problems = []
    layout = {}
    for pin in def_pins:
        layout.setdefault(pin.name, []).append(pin)
    edge_layers = {"south": settings["pin_layers_vertical"], "north": settings["pin_layers_vertical"],
                   "east": settings["pin_layers_horizontal"], "west": settings["pin_layers_horizontal"]}
    sides = {edge: 0 for edge in EDGES}
    for name, pin in sorted(signal_pins.items()):
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        placed = layout.get(name, [])
        if len(placed) != 1 or placed[0].layer != layer or any(abs(a - b) > 1e-6 for a, b in zip(placed[0].rect, rect)):
            problems.append(f"pin {name} on {layer} at {rect} is not where the final DEF has it")
            continue
        edge = placed[0].edge
        sides[edge] += 1
        if layer not in edge_layers[edge]:
            problems.append(f"pin {name} on the {edge} edge is on {layer}, not on {' or '.join(edge_layers[edge])}")
    detail = ", ".join(f"{edge} {count}" for edge, count in sides.items())
    results.check("lef pin places", problems, f"every signal pin on its edge and layer as in the final DEF ({detail})")

    problems = []
    taps = 0
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            problems.append(f"no pin {net}")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            problems.append(f"pin {net} is {pin['direction']} {pin['use']}")
        placed = sorted(shape.rect for shape in layout.get(net, []))
        shapes = sorted(rect for layer, rect in pin["shapes"])
        if [layer for layer, rect in pin["shapes"]] != [settings["supply_layer"]] * len(pin["shapes"]):
            problems.append(f"pin {net} has shapes off {settings['supply_layer']}")
        if len(shapes) != len(placed) or any(abs(a - b) > 1e-6 for p, s in zip(placed, shapes) for a, b in zip(p, s)):
            problems.append(f"pin {net} has {len(shapes)} shapes, the final DEF {len(placed)} taps in other places")
        taps += len(shapes)
    if taps != settings["supply_taps"]:
        problems.append(f"{taps} supply taps, {settings['supply_taps']} wanted")
    results.check("lef supply pins", problems, f"VDD and VSS with {taps} {settings['supply_layer']} taps as in the final DEF")

    problems = [f"no obstruction on {layer}, which the layout wires" for layer in sorted(wiring_layers)
                if layer not in obstructions]
    results.check("lef obstructions", problems, "obstructions on " + ", ".join(sorted(obstructions)))


def check_liberty(results, corner, path, top, ports, clocks, constants, unread, budgets):
    library = read_liberty(path)
    cells = library.find("cell")
    problems = []
    if len(cells) != 1 or cells[0].arguments[0] != top:
        raise ViewError(f"{path}: not one cell {top}")
    cell = cells[0]
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pF"]):
        problems.append(f"units {units}, not ns and pF")
    voltage, temperature = CORNER_CONDITIONS[corner]
    if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
            abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        problems.append(f"nominal {library.attributes.get('nom_voltage')} V {library.attributes.get('nom_temperature')} C, "
                        f"corner {corner} is {voltage} V {temperature} C")
    pg_pins = sorted(group.arguments[0] for group in cell.find("pg_pin"))
    if pg_pins != ["VDD", "VSS"]:
        problems.append(f"supply pins {pg_pins}")
    pins, buses = liberty_pins(cell)
    wanted = {}
    for name, (direction, width) in ports.items():
        for bit in bits(name, width):
            wanted[bit] = direction
        if width is not None:
            bus = buses.get(name)
            if bus is None:
                problems.append(f"port {name}[{width[0]}:{width[1]}] is no bus")
                continue
            types = {group.arguments[0]: group for group in library.find("type")}
            kind = types.get(bus.attributes.get("bus_type"))
            if kind is None or (int(kind.attributes.get("bit_from", -1)), int(kind.attributes.get("bit_to", -1))) != width:
                problems.append(f"bus {name} is not [{width[0]}:{width[1]}]")
            if bus.attributes.get("direction") != direction:
                problems.append(f"bus {name} is {bus.attributes.get('direction')}, the RTL port {direction}")
    for name in sorted(set(wanted) - set(pins)):
        problems.append(f"port {name} of the RTL has no pin")
    for name in sorted(set(pins) - set(wanted)):
        problems.append(f"pin {name} is no port of the RTL")
    for name in sorted(set(wanted) & set(pins)):
        if pins[name].attributes.get("direction") != wanted[name]:
            problems.append(f"pin {name} is {pins[name].attributes.get('direction')}, the RTL port {wanted[name]}")
    results.check(f"lib {corner} ports", problems, f"cell {top} with {len(wanted)} port bits of the right direction "
                  f"and width, VDD and VSS")

    problems = []
    clock_ports = set(clocks)
    without = {"constant in the functional mode": [], "read by no cell": []}
    output_delays = {}
    latencies = {}
    for name, direction in sorted(wanted.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        timings = pin.find("timing")
        kinds = {timing.attributes.get("timing_type", "combinational") for timing in timings}
        related = {timing.attributes.get("related_pin") for timing in timings} - {None}
        if name in clock_ports:
            if pin.attributes.get("clock") != "true":
                problems.append(f"clock {name} is not marked as a clock")
            missing = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width"} - kinds
            if missing:
                problems.append(f"clock {name} has no {', '.join(sorted(missing))} arc")
            else:
                latencies[name] = max(arc_delays(library, timing) for timing in timings
                                      if timing.attributes.get("timing_type") == "max_clock_tree_path")
            continue
        if related - clock_ports:
            problems.append(f"pin {name} has arcs related to {sorted(related - clock_ports)}, which are no clocks")
        stray = {clocks[port][0] for port in related & clock_ports} - budgets.get(name, set())
        if stray:
            problems.append(f"pin {name} has arcs to {' '.join(sorted(stray))}, outside the clocks of its delays "
                            f"({' '.join(sorted(budgets.get(name, set()))) or 'none'})")
        if direction == "input":
            if not timings:
                reason = "constant in the functional mode" if name in constants else \
                    "read by no cell" if name in unread else None
                if reason is None:
                    problems.append(f"input {name} has no timing check")
                else:
                    without[reason].append(name)
                continue
            if not any(set(pair) <= kinds for pair in INPUT_CHECKS):
                problems.append(f"input {name} has only {sorted(kinds)}, no setup and hold pair")
        else:
            arcs = [timing for timing in timings if timing.attributes.get("timing_type") in OUTPUT_ARCS]
            if not arcs:
                problems.append(f"output {name} has no clock-to-output arc")
                continue
            late = [arc_delays(library, timing) for timing in arcs if "sdf_cond" not in timing.attributes]
            early = [arc_delays(library, timing) for timing in arcs if "sdf_cond" in timing.attributes]
            output_delays[name] = (max(late) if late else None, min(early) if early else None)
    detail = f"{len(clock_ports)} clocks with tree and pulse arcs, every other port with setup and hold or " \
             f"clock-to-output arcs to the clock of its delays"
    results.check(f"lib {corner} arcs", problems, detail)
    for reason, names in without.items():
        if names:
            results.note(f"no arcs, {reason}: {' '.join(names)}")
    return output_delays, latencies


def check_corner_order(results, delays):
    problems = []
    present = [corner for corner in CORNER_ORDER if corner in delays]
    outputs = sorted(set.intersection(*(set(delays[corner][0]) for corner in present)))
    for name in outputs:
        for side, label in ((0, "late"), (1, "early")):
            values = [delays[corner][0][name][side] for corner in present]
            if None in values:
                problems.append(f"{name}: no {label} arc at some corner")
            elif not all(a < b for a, b in zip(values, values[1:])):
                text = ", ".join(f"{corner} {value:.3f}" for corner, value in zip(present, values))
                problems.append(f"{name} {label} clock-to-output not rising from fast to slow: {text}")
    clocks = sorted(set.intersection(*(set(delays[corner][1]) for corner in present)))
    for name in clocks:
        values = [delays[corner][1][name] for corner in present]
        if not all(a < b for a, b in zip(values, values[1:])):
            text = ", ".join(f"{corner} {value:.3f}" for corner, value in zip(present, values))
            problems.append(f"clock {name} latency not rising from fast to slow: {text}")
    for corner in present:
        missing = sorted(set(delays[corner][0]) ^ set(outputs))
        if missing:
            problems.append(f"{corner}: outputs without arcs at another corner: {' '.join(missing)}")
    ranges = []
    for corner in present:
        late = [value[0] for value in delays[corner][0].values() if value[0] is not None]
        text = f"{corner} {min(late):.3f} to {max(late):.3f} ns" if late else f"{corner} none"
        latency = ", ".join(f"{name} {value:.3f}" for name, value in sorted(delays[corner][1].items()))
        ranges.append(f"{text} (latency {latency})")
    detail = f"{' < '.join(present)} for the clock-to-output of {len(outputs)} outputs and the latency of " \
             f"{len(clocks)} clocks at {CLOCK_SLEW} ns and {OUTPUT_LOAD} pF"
    results.check("lib corners", problems, detail)
    for text in ranges:
        results.note(f"late clock-to-output {text}")


def check_netlist(results, path, top, ports):
    netlist_ports, referenced = read_netlist(path, top)
    problems = []
    for name in sorted(set(ports) ^ set(netlist_ports)):
        problems.append(f"port {name} is in only one of the RTL and the netlist")
    for name in sorted(set(ports) & set(netlist_ports)):
        if ports[name] != netlist_ports[name]:
            problems.append(f"port {name} is {netlist_ports[name]} in the netlist, {ports[name]} in the RTL")
    results.check("netlist ports", problems, f"module {top} with the {len(ports)} ports of the RTL")
    unread = set()
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        for bit in bits(name, width):
            if bit not in referenced and name not in referenced:
                unread.add(bit)
    return unread


def check_sdc(results, path, ports, clocks):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    problems = []
    if re.search(r"^\s*source\b", text, re.M):
        problems.append("sources another file")
    if re.search(r"\s-library\s", text):
        problems.append("names a library, which a session at another corner lacks")
    for name, (clock, period) in clocks.items():
        match = re.search(rf"create_clock -name {clock} -period (\S+) \[get_ports \{{{re.escape(name)}\}}\]", text)
        if not match or abs(float(match.group(1)) - period) > 1e-6:
            problems.append(f"no clock {clock} of {period} ns on port {name}")
    budgets = {}
    for kind, clock, port in re.findall(
            r"^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]\s*$", text, re.M):
        budgets.setdefault(kind, {}).setdefault(port, set()).add(clock)
    inputs = budgets.get("input", {})
    outputs = budgets.get("output", {})
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            continue
        found = inputs if direction == "input" else outputs
        missing = [bit for bit in bits(name, width) if bit not in found]
        if missing:
            problems.append(f"no {direction} delay on {' '.join(missing)}")
    results.check("sdc", problems, f"{len(clocks)} clocks and a delay on every other port, no sourced file or library")
    return {**inputs, **outputs}


def check_spef(results, corner, path, top):
    problems = []
    with open(path) as source:
        header = [next(source) for _ in range(40)]
        nets = sum(1 for line in source if line.startswith("*D_NET"))
    design = [line for line in header if line.startswith("*DESIGN")]
    if not design or design[0].split()[1].strip('"') != top:
        problems.append(f"design {design[0].strip() if design else 'missing'}")
    units = {line.split()[0]: line.split()[1:] for line in header if line.startswith(("*C_UNIT", "*R_UNIT"))}
    if units.get("*R_UNIT") != ["1", "OHM"]:
        problems.append(f"resistance unit {units.get('*R_UNIT')}, not 1 OHM")
    scale = None
    if len(units.get("*C_UNIT", [])) != 2 or units["*C_UNIT"][1] != "PF":
        problems.append(f"capacitance unit {units.get('*C_UNIT')}, not a factor of PF")
    else:
        scale = float(units["*C_UNIT"][0])
    if nets == 0:
        problems.append("no *D_NET")
    results.check(f"spef {corner}", problems, f"design {top}, {nets} nets, capacitance unit {scale} pF")
    return scale, nets


# The corners' parasitics are one extraction, so they differ only in the capacitance factor of the header.
def check_spef_corners(results, spefs):
    problems = []
    present = [corner for corner in CORNER_ORDER if corner in spefs]
    missing = sorted(set(CORNER_ORDER) - set(present))
    if missing:
        problems.append(f"no parasitics for {' '.join(missing)}")
    if len({nets for scale, nets in spefs.values()}) > 1:
        problems.append("net counts differ: " + ", ".join(f"{corner} {spefs[corner][1]}" for corner in present))
    scales = [spefs[corner][0] for corner in present]
    if None not in scales:
        if not all(a < b for a, b in zip(scales, scales[1:])):
            problems.append("capacitance not rising from fast to slow: " +
                            ", ".join(f"{corner} {scale}" for corner, scale in zip(present, scales)))
        if "typ" in spefs and spefs["typ"][0] != 1.0:
            problems.append(f"typical capacitance unit {spefs['typ'][0]} pF, not the extraction's 1 pF")
    results.check("spef corners", problems, "capacitance " + " < ".join(f"{corner} {scale}" for corner, scale
                                                                          in zip(present, scales)))


def check_gds(results, path, top, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"top cells {tops}")
        results.check("gds", problems, "")
        return
    cell = layout.cell(top)
    box = cell.dbbox()
    if box.left < die[0] - 1e-6 or box.bottom < die[1] - 1e-6 or box.right > die[2] + 1e-6 or box.top > die[3] + 1e-6:
        problems.append(f"shapes reach outside the die: {box}")
    empty = []
    children = set()
    for instance in cell.each_inst():
        child = instance.cell
        if child.name not in children and child.is_empty():
            empty.append(child.name)
        children.add(child.name)
    if empty:
        problems.append(f"cells without shapes: {' '.join(sorted(empty)[:10])}")
    macros = [name for name in children if name.startswith("RM_IHPSG13")]
    if not macros:
        problems.append("no SRAM cell in the hierarchy")
    results.check("gds", problems, f"top cell {top} inside the die, {len(children)} cells placed in it, all drawn, "
                  f"SRAMs {' '.join(sorted(macros))}")


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.fullmatch(r"set (\w+) \{?([^{}]*?)\}?\s*", line)
            if match:
                settings[match.group(1)] = match.group(2).split()
    for name in ("pin_layers_horizontal", "pin_layers_vertical"):
        if name not in settings:
            raise ViewError(f"{path}: no {name}")
    return settings


def wiring_layers_of(def_path):
    layers = set()
    with open(def_path) as source:
        text = source.read()
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not match:
            raise ViewError(f"{def_path}: no {section} section")
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)", match.group(1)))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mci")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="constraints that the timing views were written from")
    parser.add_argument("--views", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--supply-layer", default="TopMetal2")
    parser.add_argument("--supply-taps", type=int, default=10)
    args = parser.parse_args()
    results = Results()
    try:
        ports = read_rtl_ports(args.rtl, args.top)
        settings = read_settings(args.settings)
        settings["supply_layer"] = args.supply_layer
        settings["supply_taps"] = args.supply_taps
        design, die, def_pins = read_def(args.def_path)
        place_on_edges(die, def_pins)
        clocks, constants = read_sdc(args.sdc)
        if re.search(r"^\s*set_driving_cell", open(args.sdc).read(), re.M):
            results.check("timing view constraints", ["set_driving_cell in " + args.sdc], "")
        else:
            results.check("timing view constraints", [], f"{args.sdc} has no set_driving_cell")
        views = args.views.rstrip("/")
        unread = check_netlist(results, f"{views}/{args.top}.v", args.top, ports)
        check_lef(results, f"{views}/{args.top}.lef", args.top, ports, die, def_pins, settings,
                  wiring_layers_of(args.def_path))
        budgets = check_sdc(results, f"{views}/{args.top}.sdc", ports, clocks)
        delays = {}
        if not args.lib:
            raise ViewError("no --lib given")
        for item in args.lib:
            corner, path = item.split("=", 1)
            if corner not in CORNER_CONDITIONS:
                raise ViewError(f"unknown corner {corner}")
            delays[corner] = check_liberty(results, corner, path, args.top, ports, clocks, constants, unread, budgets)
        if "fast" not in delays or "slow" not in delays:
            raise ViewError("the fast and the slow view are both needed")
        check_corner_order(results, delays)
        spefs = {}
        for item in args.spef:
            corner, path = item.split("=", 1)
            if corner not in CORNER_CONDITIONS:
                raise ViewError(f"unknown corner {corner}")
            spefs[corner] = check_spef(results, corner, path, args.top)
        check_spef_corners(results, spefs)
        check_gds(results, f"{views}/{args.top}.gds", args.top, die)
    except (ViewError, PinError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        results.check("views", [f"check stopped: {type(error).__name__}: {error}"], "")
    print(f"check_views: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
