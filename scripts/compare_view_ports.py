import argparse
import hashlib
import json
import re
import sys

from check_views import ViewError, interpolate, liberty_pins, numbers, read_liberty

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LATE_CHECKS = ("setup_rising", "recovery_rising")
EARLY_CHECKS = ("hold_rising", "removal_rising")
FALLING_CHECKS = ("setup_falling", "hold_falling", "recovery_falling", "removal_falling", "falling_edge")
KINDS = (("output", "late", "clock-to-output, late"), ("output", "early", "clock-to-output, early"),
         ("input", "late", "setup or recovery"), ("input", "early", "hold or removal"))


# VIEW
def lookup(library, table, values):
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    name = table.arguments[0] if table.arguments else "scalar"
    data = numbers(table.attributes["values"])
    if name == "scalar":
        return data[0]
    template = templates[name]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        if variable not in values:
            raise ViewError(f"table variable {variable} is not handled")
        points = numbers(table.attributes.get(f"index_{index}", template.attributes[f"index_{index}"]))
        axes.append((points, values[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], data, axes[0][1])
    rows, columns = axes[0][0], axes[1][0]
    if len(data) != len(rows) * len(columns):
        raise ViewError(f"a table of {len(data)} values for {len(rows)} x {len(columns)} indices")
    column_values = [interpolate(columns, data[i * len(columns):(i + 1) * len(columns)], axes[1][1])
                     for i in range(len(rows))]
    return interpolate(rows, column_values, axes[0][1])


# Each port's arcs at the slews and load of the flat timing, as {(port, side): (value, clock)}. Clock-to-output
# is multiplied by the early or late derate, and setup and hold are taken as they stand.
def view_values(path, clocks, ports, derates):
    library = read_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    pins = liberty_pins(cells[0])[0]
    clock_of_port = {port: name for name, (port, *rest) in clocks.items()}
    values = {}
    for name, pin in pins.items():
        if name in clock_of_port:
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in FALLING_CHECKS:
                raise ViewError(f"{path}: pin {name} has a {kind} arc, which the comparison does not handle")
            if related not in clock_of_port:
                raise ViewError(f"{path}: pin {name} has a {kind} arc from {related}, which is no clock")
            clock = clock_of_port[related]
            if name not in ports:
                raise ViewError(f"{path}: pin {name} has arcs, but the flat timing has no such port")
            early_clock, late_clock = clocks[clock][3], clocks[clock][4]
            slews = ports[name]["slews"]
            if kind == "rising_edge":
                early = "sdf_cond" in timing.attributes
                clock_slew = early_clock if early else late_clock
                # The view's output pin carries the capacitance of the block's own wire to it, and a timer at the
                # top adds that to the outside load when it looks up the arc.
                if "capacitance" not in pin.attributes:
                    raise ViewError(f"{path}: output {name} has no capacitance")
                load = ports[name]["load"] + float(pin.attributes["capacitance"])
                delays = [lookup(library, table, {"input_net_transition": clock_slew,
                                                  "total_output_net_capacitance": load})
                          for part in ("cell_rise", "cell_fall") for table in timing.find(part)]
                if not delays:
                    raise ViewError(f"{path}: pin {name} has a clock-to-output arc without cell_rise or cell_fall")
                side, value = ("early", derates[0] * min(delays)) if early else ("late", derates[1] * max(delays))
            elif kind in LATE_CHECKS or kind in EARLY_CHECKS:
                side = "late" if kind in LATE_CHECKS else "early"
                # Setup is checked against the early clock and the late data, hold the other way round.
                clock_slew = early_clock if side == "late" else late_clock
                bound = "max" if side == "late" else "min"
                data = (slews[f"{bound}_rise"], slews[f"{bound}_fall"])
                constraints = []
                for part, slew in (("rise_constraint", data[0]), ("fall_constraint", data[1])):
                    for table in timing.find(part):
                        constraints.append(lookup(library, table, {"related_pin_transition": clock_slew,
                                                                   "constrained_pin_transition": slew}))
                if not constraints:
                    raise ViewError(f"{path}: pin {name} has a {kind} arc without constraint tables")
                value = max(constraints)
            else:
                raise ViewError(f"{path}: pin {name} has a {kind} arc, which the comparison does not handle")
            key = (name, side)
            if key in values:
                if values[key][1] != clock:
                    raise ViewError(f"{path}: pin {name} has {side} arcs to two clocks")
                value = min(value, values[key][0]) if kind == "rising_edge" and side == "early" else \
                    max(value, values[key][0])
            values[key] = (value, clock)
    return values


# FLAT TIMING
def read_flat(path):
    clocks = {}
    latencies = {}
    ports = {}
    outputs = {}
    inputs = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    name, port, early, late, early_slew, late_slew = fields[1:7]
                    clocks[name] = (port, float(early), float(late), float(early_slew), float(late_slew))
                elif kind == "latency":
                    latencies[fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "port":
                    name, direction = fields[1:3]
                    slews = dict(zip(("min_rise", "max_rise", "min_fall", "max_fall"), map(float, fields[3:7])))
                    ports[name] = {"direction": direction, "slews": slews, "load": float(fields[7])}
                elif kind == "output":
                    name, side, clock, slack, arrival, reference_latency, reference = fields[1:8]
                    outputs[(name, side)] = {"clock": clock, "slack": float(slack), "arrival": float(arrival),
                                             "reference": reference, "reference_latency": float(reference_latency)}
                elif kind == "input":
                    name, side, launch, capture, role, endpoint, slack, delay, margin, latency = fields[1:11]
                    inputs.setdefault((name, side), {})[endpoint] = {
                        "launch": launch, "capture": capture, "role": role, "slack": float(slack),
                        "delay": float(delay), "margin": float(margin), "latency": float(latency)}
                else:
                    raise ValueError(f"unknown record {kind}")
            except (ValueError, IndexError) as error:
                raise ViewError(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
    if not clocks or not ports or not outputs or not inputs or not latencies:
        raise ViewError(f"{path}: clocks, ports, output paths, input paths or latencies missing")
    return clocks, latencies, ports, outputs, inputs


# SIGN-OFF
def read_signoff(folder, corner):
    path = f"{folder}/timing/func/{corner}/sta.tsv"
    references = {}
    outputs = {}
    inputs = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                if len(fields) != 4:
                    raise ViewError(f"{path}:{number}: unparsed reference line")
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise ViewError(f"{path}:{number}: unparsed slack line")
                side, role, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if role in ("output setup", "output hold"):
                    outputs[(endpoint, side)] = slack
                elif "/" not in startpoint:
                    inputs.setdefault((startpoint, side), {})[endpoint] = (role, slack)
    if not references:
        raise ViewError(f"{path}: no reference lines")
    if not outputs:
        raise ViewError(f"{path}: no output slack lines")
    if not inputs:
        raise ViewError(f"{path}: no slack lines that start at a port")
    return references, outputs, inputs


# The views' own constraints give the derates that the chip applies to the block's arcs.
def read_derates(path):
    derates = {}
    with open(path) as source:
        for line in source:
            match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)\s*", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            elif line.startswith("set_timing_derate"):
                raise ViewError(f"{path}: derate not understood: {line.strip()}")
    if sorted(derates) != ["early", "late"]:
        raise ViewError(f"{path}: no early and late set_timing_derate")
    return derates["early"], derates["late"]


# Sign-off's figures count only if its run read the layout that the views come from.
def check_layout(folder, layout):
    with open(layout, "rb") as source:
        digest = hashlib.file_digest(source, "sha256").hexdigest()
    with open(f"{folder}/report.json") as source:
        inputs = json.load(source).get("inputs", {})
    if digest not in inputs.values():
        raise ViewError(f"sign-off's run in {folder} read no file with the sha256 of {layout} ({digest[:16]})")
    return digest


def spef_units(path):
    with open(path) as source:
        header = [source.readline() for _ in range(40)]
    units = {line.split()[0]: " ".join(line.split()[1:]) for line in header if line.startswith(("*C_UNIT", "*R_UNIT"))}
    if len(units) != 2:
        raise ViewError(f"{path}: no *C_UNIT and *R_UNIT in the header")
    return units


# COMPARISON
def compare(corner, view, flat, signoff):
    clocks, latencies, ports, outputs, inputs = flat
    references, signoff_outputs, signoff_inputs = signoff
    rows = []
    problems = []

    # Sign-off counts port budgets from its own reference register. The flat timing picked its own, so its
    # slacks are moved by the difference of the two registers' latencies in the flat timing: the late latency
    # for setup and the early one for hold, at inputs and outputs alike.
    own_reference = {}
    for (name, side), path in outputs.items():
        own_reference.setdefault(path["clock"], set()).add(path["reference"])
    shift = {}
    for clock in clocks:
        if clock not in references:
            raise ViewError(f"sign-off names no reference register for {clock}")
        if len(own_reference.get(clock, ())) != 1:
            raise ViewError(f"the flat timing has {len(own_reference.get(clock, ()))} reference registers for {clock}")
        own = own_reference[clock].pop()
        theirs = references[clock][0]
        if own not in latencies or theirs not in latencies:
            raise ViewError(f"no latency of {own} or {theirs} in the flat timing")
        shift[clock] = tuple(b - a for a, b in zip(latencies[own], latencies[theirs]))
        for (name, side), path in outputs.items():
            used = latencies[own][1 if side == "max" else 0]
            if path["clock"] == clock and abs(path["reference_latency"] - used) > 1e-5:
                raise ViewError(f"output {name} {side}: reference latency {path['reference_latency']} ns, "
                                f"not the {'late' if side == 'max' else 'early'} latency {used} ns of {own}")
        middle = sum(latencies[theirs]) / 2
        rows.append(("reference", clock, theirs, references[clock][1], middle, own))

    compared = set()
    for (name, side), path in sorted(outputs.items()):
        if (name, "late" if side == "max" else "early") not in view:
            problems.append(f"output {name} has a {side} path but no view arc")
            continue
        value, clock = view[(name, "late" if side == "max" else "early")]
        if clock != path["clock"]:
            problems.append(f"output {name}: view arc from {clock}, path from {path['clock']}")
            continue
        early, late = clocks[clock][1], clocks[clock][2]
        if side == "max":
            own = path["arrival"] - late
            slack = path["slack"] + shift[clock][1]
        else:
            own = path["arrival"] - early
            slack = path["slack"] - shift[clock][0]
        theirs = None
        if (name, side) in signoff_outputs:
            offset = slack - signoff_outputs[(name, side)]
            theirs = own + offset if side == "max" else own - offset
        else:
            problems.append(f"output {name}: sign-off has no {side} slack")
        kind = ("output", "late" if side == "max" else "early")
        compared.add((name, kind[1]))
        rows.append(("port", *kind, name, clock, value, own, theirs, None if theirs is None else own - theirs))

    for (name, side), ends in sorted(inputs.items()):
        kind_side = "late" if side == "max" else "early"
        own_clock = {end["launch"] for end in ends.values()}
        if (name, kind_side) not in view:
            problems.append(f"input {name} has {side} paths but no view arc")
            continue
        value, clock = view[(name, kind_side)]
        timed = {endpoint: end for endpoint, end in ends.items() if end["capture"] == clock and end["launch"] == clock}
        if not timed:
            problems.append(f"input {name}: no {side} path within {clock} ({' '.join(sorted(own_clock))})")
            continue
        early, late = clocks[clock][1], clocks[clock][2]
        constraint = {}
        for endpoint, end in timed.items():
            if side == "max":
                constraint[endpoint] = end["delay"] + end["margin"] - (end["latency"] - early)
            else:
                constraint[endpoint] = end["latency"] - late + end["margin"] - end["delay"]
        worst = max(constraint, key=lambda endpoint: (constraint[endpoint], endpoint))
        own = constraint[worst]
        theirs = None
        listed = signoff_inputs.get((name, side), {})
        if worst in listed:
            slack = timed[worst]["slack"] + (-shift[clock][1] if side == "max" else shift[clock][0])
            theirs = own + slack - listed[worst][1]
        rows.append(("port", "input", kind_side, name, clock, value, own, theirs,
                     None if theirs is None else own - theirs))
        compared.add((name, kind_side))

    for name, side in sorted(set(view) - compared):
        problems.append(f"{ports.get(name, {}).get('direction', 'port')} {name}: {side} view arc without a flat path")
    return rows, problems


# Each arc is held to the flat timing of the same netlist, Liberty and parasitics, and, where sign-off timed the
# same port and register, to sign-off's figure with a wider bound, since sign-off extracts with its own engine.
def summarize(corner, rows, tolerance, signoff_tolerance):
    lines = []
    failures = []
    misses = []
    for direction, side, label in KINDS:
        selected = [row for row in rows if row[0] == "port" and row[1] == direction and row[2] == side]
        with_signoff = [row for row in selected if row[7] is not None]
        if not selected:
            failures.append(f"{corner}: no {label} compared")
            continue
        worst_own = max(selected, key=lambda row: abs(row[5] - row[6]))
        text = f"{corner:4} {label:22} {len(selected):3} ports, " \
               f"view - flat {1000 * (worst_own[5] - worst_own[6]):+6.1f} ps ({worst_own[3]})"
        if with_signoff:
            worst = max(with_signoff, key=lambda row: abs(row[5] - row[7]))
            offset = max(with_signoff, key=lambda row: abs(row[8]))
            text += f"; {len(with_signoff):3} in sign-off, view - sign-off {1000 * (worst[5] - worst[7]):+6.1f} ps " \
                    f"({worst[3]}), flat - sign-off {1000 * offset[8]:+6.1f} ps ({offset[3]})"
        lines.append(text)
        for row in selected:
            if abs(row[5] - row[6]) > tolerance:
                misses.append(f"{corner} {row[3]} {label}: view {row[5]:.4f} ns, flat {row[6]:.4f} ns")
            if row[7] is not None and abs(row[5] - row[7]) > signoff_tolerance:
                misses.append(f"{corner} {row[3]} {label}: view {row[5]:.4f} ns, sign-off {row[7]:.4f} ns")
    for row in rows:
        if row[0] == "reference":
            lines.append(f"{corner:4} reference {row[1]}: sign-off's {row[2]} at {row[3]:.4f} ns, {row[4]:.4f} ns "
                         f"in the flat timing (its own reference {row[5]})")
    return lines, failures, misses


def group_table(corner, rows):
    groups = {}
    for row in rows:
        if row[0] != "port":
            continue
        group = re.sub(r"\[\d+\]$", "", row[3])
        groups.setdefault((group, row[1], row[2]), []).append(row)
    lines = []
    for (group, direction, side), members in sorted(groups.items()):
        worst_own = max(members, key=lambda row: abs(row[5] - row[6]))
        compared = [row for row in members if row[7] is not None]
        text = f"{corner}\t{group}\t{direction}\t{side}\t{len(members)}\t{worst_own[5]:.4f}\t{worst_own[6]:.4f}"
        if compared:
            worst = max(compared, key=lambda row: abs(row[5] - row[7]))
            text += f"\t{len(compared)}\t{worst[5]:.4f}\t{worst[7]:.4f}\t{1000 * (worst[5] - worst[7]):+.1f}"
        else:
            text += "\t0\t\t\t"
        lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=FILE",
                        help="port timing of the flat netlist, from view_port_timing.tcl")
    parser.add_argument("--sdc", required=True, help="the views' constraints, for their derates")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the views come from")
    parser.add_argument("--tolerance-ps", type=float, default=30.0)
    parser.add_argument("--signoff-tolerance-ps", type=float, required=True,
                        help="bound on a view arc against sign-off's timing of the same port")
    parser.add_argument("--groups", help="file for the table by port group")
    parser.add_argument("--rows", help="file for every compared arc")
    parser.add_argument("--failures", help="file for every failure, of which the output shows the first 40")
    args = parser.parse_args()
    failures = []
    misses = []
    lines = []
    groups = ["corner\tgroup\tdirection\tside\tports\tview_ns\tflat_ns\twith_signoff\tview_ns\tsignoff_ns\t"
              "difference_ps"]
    arcs = ["corner\tdirection\tside\tport\tclock\tview_ns\tflat_ns\tsignoff_ns\tflat_minus_signoff_ns"]
    try:
        given = {}
        for option, items in (("lib", args.lib), ("spef", args.spef), ("flat", args.flat)):
            for item in items:
                corner, path = item.split("=", 1)
                if corner not in CORNERS:
                    raise ViewError(f"unknown corner {corner}")
                given.setdefault(corner, {})[option] = path
        if sorted(given) != sorted(CORNERS):
            raise ViewError(f"corners {sorted(given)} given, {sorted(CORNERS)} needed")
        for corner, paths in given.items():
            if sorted(paths) != ["flat", "lib", "spef"]:
                raise ViewError(f"{corner}: --lib, --spef and --flat are all needed")
        digest = check_layout(args.signoff, args.layout)
        lines.append(f"sign-off's run read the layout {args.layout} (sha256 {digest[:16]})")
        derates = read_derates(args.sdc)
        lines.append(f"clock-to-output of the views times {derates[0]:g} early and {derates[1]:g} late")
        for corner in ("fast", "typ", "slow"):
            paths = given[corner]
            full = CORNERS[corner]
            ours = spef_units(paths["spef"])
            theirs = spef_units(f"{args.signoff}/parasitics/{full}.spef")
            if ours != theirs:
                failures.append(f"{corner}: parasitics with {ours}, sign-off's with {theirs}")
            lines.append(f"{corner:4} parasitics {ours['*C_UNIT']} and {ours['*R_UNIT']}, as sign-off's")
            flat = read_flat(paths["flat"])
            view = view_values(paths["lib"], flat[0], flat[2], derates)
            rows, problems = compare(corner, view, flat, read_signoff(args.signoff, full))
            failures += [f"{corner}: {problem}" for problem in problems]
            text, missing, missed = summarize(corner, rows, args.tolerance_ps / 1000, args.signoff_tolerance_ps / 1000)
            lines += text
            failures += missing
            misses += missed
            groups += group_table(corner, rows)
            arcs += ["\t".join([corner, *row[1:5]] + ["" if value is None else f"{value:.6f}" for value in row[5:9]])
                     for row in rows if row[0] == "port"]
    except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"comparison stopped: {type(error).__name__}: {error}")

    # Stops and missing figures go ahead of the arcs out of bound, which can run to hundreds.
    failures += misses
    for line in lines:
        print(line)
    for path, table in ((args.groups, groups), (args.rows, arcs)):
        if path:
            with open(path, "w") as target:
                target.write("\n".join(table) + "\n")
    if args.failures:
        with open(args.failures, "w") as target:
            target.writelines(f"FAIL {failure}\n" for failure in failures)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more" + (f", every one in {args.failures}" if args.failures else ""))
    print(f"compare_view_ports: {'failed' if failures else 'passed'} at a tolerance of {args.tolerance_ps:g} ps "
          f"against flat timing and {args.signoff_tolerance_ps:g} ps against sign-off, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
