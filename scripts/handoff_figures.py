import argparse
import csv
import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap
import tomllib

from pin_order import PinError, read_def, table

CLOCKS = ("clk", "pclk")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SLACK_CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
RAILS = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class FigureError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise FigureError(f"{where}: unparsed number {text!r}")
    if not math.isfinite(value):
        raise FigureError(f"{where}: {text}")
    return value


def read_tsv(path, header):
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise FigureError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise FigureError(f"{path}:{index}: unparsed line {line!r}")
        rows.append(fields)
    if not rows:
        raise FigureError(f"{path}: no rows")
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TIMING SESSIONS
def read_session(folder):
    sinks = {}
    for clock, kind, pin, arrival in read_tsv(os.path.join(folder, "sinks.tsv"),
                                              ["clock", "kind", "pin", "arrival_ns"]):
        if kind not in ("register", "macro", "port_register"):
            raise FigureError(f"{folder}/sinks.tsv: unknown sink kind {kind}")
        sinks.setdefault((clock, kind), []).append(number(arrival, f"{folder}/sinks.tsv {pin}"))
    ports = {}
    for port, direction, setup, hold in read_tsv(os.path.join(folder, "ports.tsv"),
                                                 ["port", "direction", "setup_slack_ns", "hold_slack_ns"]):
        if direction not in ("input", "output"):
            raise FigureError(f"{folder}/ports.tsv: port {port} has direction {direction}")
        ports[port] = (direction, *(None if value == "none" else number(value, f"{folder}/ports.tsv {port}")
                                    for value in (setup, hold)))
    worst = read_tsv(os.path.join(folder, "worst.tsv"), ["setup_slack_ns", "hold_slack_ns"])
    if len(worst) != 1:
        raise FigureError(f"{folder}/worst.tsv: {len(worst)} rows")
    delays, periods = read_applied_sdc(os.path.join(folder, "applied.sdc"))
    return {"sinks": sinks, "ports": ports, "worst": [number(value, f"{folder}/worst.tsv") for value in worst[0]],
            "delays": delays, "periods": periods}


DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]"
                   r"((?: -(?:min|max|rise|fall|add_delay|clock_fall))*)"
                   r"(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (-?[\d.]+) ")


def read_applied_sdc(path):
    delays = {}
    periods = {}
    with open(need(path)) as handle:
        for index, line in enumerate(handle, start=1):
            line = line.strip()
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    raise FigureError(f"{path}:{index}: unparsed line {line!r}")
                side, value, clock, options, port = match.groups()
                flags = options.split()
                if "-clock_fall" in flags:
                    raise FigureError(f"{path}:{index}: a delay from a falling clock edge is not tabulated")
                for bound in ("-min", "-max"):
                    if bound in flags or not {"-min", "-max"} & set(flags):
                        delays.setdefault((port, side, clock), {})[bound[1:]] = float(value)
            elif line.startswith("create_clock"):
                match = CLOCK.match(line)
                if not match:
                    raise FigureError(f"{path}:{index}: unparsed line {line!r}")
                periods[match.group(1)] = float(match.group(2))
    if not delays or not periods:
        raise FigureError(f"{path}: no port delays or no clocks")
    return delays, periods


def statistics(values):
    return min(values), sum(values) / len(values), max(values)


# PORT GROUPS
def port_groups(limits_path, config_path):
    groups = []
    for path in (limits_path, config_path):
        with open(need(path), "rb") as handle:
            try:
                data = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise FigureError(f"{path}: {error}")
        for entry in data.get("timing", {}).get("port", []):
            if not {"input_ns", "output_ns", "input_pct", "output_pct"} & set(entry):
                continue
            groups.append({"names": entry["name"], "modes": entry.get("modes", list(MODES)),
                           "input": bound_of(entry, "input"), "output": bound_of(entry, "output")})
    if not groups:
        raise FigureError(f"{limits_path} and {config_path} give no port budget")
    return groups


def bound_of(entry, side):
    if f"{side}_ns" in entry:
        return ("ns", entry[f"{side}_ns"])
    if f"{side}_pct" in entry:
        return ("pct", entry[f"{side}_pct"])
    return None


def base_name(port):
    return port.split("[")[0]


def group_of(port, mode, groups):
    for index, group in enumerate(groups):
        if mode in group["modes"] and any(fnmatch.fnmatchcase(base_name(port), name) for name in group["names"]):
            return index
    return None


# SUPPLY
def read_currents(path, taps):
    totals = [0.0] * len(taps)
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            raise FigureError(f"{path}: header is not {CURRENT_HEADER}")
        rows = 0
        for index, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise FigureError(f"{path}:{index}: unparsed line {row}")
            try:
                x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except ValueError:
                raise FigureError(f"{path}:{index}: unparsed line {row}")
            rows += 1
            # A segment with one end on a tap's shape and the other off it carries that tap's current.
            for number_, (layer, rect) in enumerate(taps):
                inside0 = row[0] == layer and rect[0] <= x0 <= rect[2] and rect[1] <= y0 <= rect[3]
                inside1 = row[3] == layer and rect[0] <= x1 <= rect[2] and rect[1] <= y1 <= rect[3]
                if inside0 != inside1:
                    totals[number_] += abs(current)
    if rows == 0:
        raise FigureError(f"{path}: no segments")
    for number_, total in enumerate(totals):
        if total == 0.0:
            raise FigureError(f"{path}: no current leaves tap {number_ + 1} at {taps[number_][1]}")
    return totals


def worst_drop(path, rail, supply):
    worst = None
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise FigureError(f"{path}: header is not {VOLTAGE_HEADER}")
        for index, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise FigureError(f"{path}:{index}: unparsed line {row}")
            volts = number(row[5], f"{path}:{index}")
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise FigureError(f"{path}: no pin voltages")
    return worst


def read_ir_log(path):
    fields = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"^(Net|Total power|Supply voltage|Worstcase IR drop)\s*: (\S+)", line)
            if match:
                fields[match.group(1)] = match.group(2)
    missing = {"Net", "Total power", "Supply voltage", "Worstcase IR drop"} - set(fields)
    if missing:
        raise FigureError(f"{path}: no {', '.join(sorted(missing))} in its IR report")
    return fields


def read_own_power(path):
    with open(need(path)) as handle:
        first = handle.readline().split()
    if len(first) < 3 or first[0] != "power" or first[2] != "mW":
        raise FigureError(f"{path}: first line gives no power")
    return number(first[1], path)


# DECOUPLING
def read_components(path):
    counts = {}
    with open(need(path)) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise FigureError(f"{path}: no COMPONENTS section")
    total = 0
    for index, statement in enumerate(section.group(2).split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise FigureError(f"{path}: unparsed component statement {' '.join(words[:6])!r}")
        counts[words[2]] = counts.get(words[2], 0) + 1
        total += 1
    if total != int(section.group(1)):
        raise FigureError(f"{path}: COMPONENTS {section.group(1)} announced, {total} read")
    return counts


def cell_sizes(path):
    sizes = {}
    macro = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise FigureError(f"{path}: no cell sizes")
    return sizes


def decap_capacitance(path, masters):
    with open(need(path)) as handle:
        text = handle.read()
    found = {}
    for master in masters:
        match = re.search(r"^\s*cell \(\"?" + re.escape(master) + r"\"?\) \{(.*?)^\s*\}", text, re.M | re.S)
        if not match:
            raise FigureError(f"{path}: no cell {master}")
        capacitance = re.search(r"^\s*capacitance : ([\d.eE+-]+)", match.group(1), re.M)
        found[master] = float(capacitance.group(1)) if capacitance else None
    return found


def fill_reason(path):
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if "# FILL" not in lines:
        raise FigureError(f"{path}: no FILL section")
    reason = []
    for line in lines[lines.index("# FILL") + 1:]:
        if not line.startswith("#"):
            break
        reason.append(line.lstrip("# ").strip())
    if not reason:
        raise FigureError(f"{path}: the FILL section gives no reason")
    return " ".join(reason)


# DOCUMENT
def ns(value):
    return "none" if value is None else f"{value:.3f}"


def paragraph(text):
    return textwrap.wrap(text, 115, break_on_hyphens=False) + [""]


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--timing", required=True, help="folder of the timing sessions, one per mode and corner")
    parser.add_argument("--virus", required=True, help="own IR run with the virus activity")
    parser.add_argument("--workload", required=True, help="own IR run with the workload activity")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--title", default="Hand-off figures", help="the document's title, which names a speed grade")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--fill-script", required=True)
    parser.add_argument("--chip-drop-mv", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines = generate(arguments)
    except (FigureError, PinError, OSError, KeyError, ValueError) as error:
        print(f"handoff figures: FAIL: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"handoff figures: run {arguments.run} in {arguments.out}")
    return 0


def generate(arguments):
    digest = sha256(arguments.def_path)
    report_path = need(os.path.join(arguments.signoff, "report.json"))
    with open(report_path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise FigureError(f"{report_path}: {error}")
    # An ECO's run also reads its frozen start, so the layout is found by its own path among the inputs.
    inputs = report.get("inputs", {})
    hashes = [value for name, value in inputs.items() if name.endswith(".def")]
    if inputs.get(os.path.normpath(arguments.def_path), hashes[0] if len(hashes) == 1 else None) != digest:
        raise FigureError(f"{report_path} is not sign-off's run on {arguments.def_path}")
    figures = report.get("figures")
    if not figures:
        raise FigureError(f"{report_path}: no figures")
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise FigureError("git gives no commit for this checkout")
    sessions = {(mode, corner): read_session(os.path.join(arguments.timing, f"{mode}_{corner}"))
                for mode in MODES for corner in CORNERS}

    lines = [
        f".. Generated by scripts/handoff_figures.py from run {arguments.run}, layout {arguments.def_path} "
        f"(sha256 {digest[:16]}), commit {commit.stdout.strip()}; do not edit.",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
    ]
    lines += paragraph(
        f"These figures of ``mci`` come from run {arguments.run}: its final layout (sha256 {digest[:16]}) and "
        "sign-off's results on it. The chip balances its clocks, budgets its ports, sizes its grid and plans its "
        "decoupling on them, and ``make handoff-figures`` writes them again from every release run.")
    lines += clock_section(sessions, figures)
    lines += budget_section(sessions, figures, arguments)
    lines += supply_section(arguments, figures)
    lines += decap_section(arguments)
    return lines


def clock_section(sessions, figures):
    lines = ["Clock insertion delay", "---------------------", ""]
    lines += paragraph(
        "Each mode and corner was timed in a session of its own on the final DEF, with sign-off's extraction and "
        "the Liberty of that corner. The arrival at a clock pin counts from the clock port and lies midway "
        "between the early and the late arrival, which the 5% derates set apart. Registers are the clock's flops "
        "and macros their ``A_CLK`` pins. Port registers are the flops at the far end of the timed paths from "
        "the clock's inputs and to its outputs.")
    lines += paragraph(
        "The port budgets count from the register nearest the mean over all registers, which the constraints "
        "take as the reference of every port delay, so the chip balances its clock to that mean at the corner "
        "it times. The last column is sign-off's own mean. Times in ns.")
    for mode in MODES:
        rows = [("Clock", "Corner", "Registers", "Min", "Mean", "Max", "Macros min", "Mean", "Max",
                 "Port registers", "Mean", "Sign-off mean")]
        for clock in CLOCKS:
            for corner in CORNERS:
                sinks = sessions[(mode, corner)]["sinks"]
                registers = sinks.get((clock, "register"))
                port_registers = sinks.get((clock, "port_register"))
                if not registers or not port_registers:
                    raise FigureError(f"session {mode} {corner}: no registers or no port registers of {clock}")
                macros = sinks.get((clock, "macro"))
                macro_cells = [ns(value) for value in statistics(macros)] if macros else ["none"] * 3
                signoff_mean = figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                rows.append((f"``{clock}``", corner, str(len(registers)), *(ns(v) for v in statistics(registers)),
                             *macro_cells, str(len(port_registers)), ns(statistics(port_registers)[1]),
                             ns(signoff_mean)))
        if mode == "shift":
            lines += paragraph("In the shift mode both clocks run at 40 ns through the same trees, with every "
                               "clock gate held open:")
        else:
            lines += paragraph("In the functional mode:")
        lines += table(rows) + [""]
    return lines


def budget_section(sessions, figures, arguments):
    groups = port_groups(arguments.limits, arguments.config)
    lines = ["Port budgets", "------------", ""]
    lines += paragraph(
        "The block was timed with the input and output delays below, read back from each session's constraints "
        "and held to the specification's port limits. Each delay counts from the reference register of its "
        "clock. The slacks are the worst over the group's ports, so an input may arrive as late as its maximum "
        "delay plus the setup slack, and an output holds its old value for its minimum delay less the hold slack. "
        "A port that no timed path reaches (an unread input, or one that the mode holds constant) counts in no "
        "slack. Delays and slacks in ns.")
    rows = [("Ports", "Mode", "Side", "Ports in group", "Clock", "Maximum delay", "Minimum delay",
             "Setup slack, slow", "Hold slack, slow", "Setup slack, fast", "Hold slack, fast")]
    for mode in MODES:
        slow = sessions[(mode, "slow_1p08V_125C")]
        collected = {}
        for port, (direction, _, _) in slow["ports"].items():
            index = group_of(port, mode, groups)
            if index is None:
                raise FigureError(f"port {port} has no budget of the specification in mode {mode}")
            collected.setdefault((index, direction), []).append(port)
        for (index, direction), ports in sorted(collected.items()):
            group = groups[index]
            side = "input" if direction == "input" else "output"
            bound = group[side]
            if bound is None:
                raise FigureError(f"port {ports[0]} is an {side} of a group without {side} budget")
            budget = {}
            for port in ports:
                found = [(clock, values) for (name, kind, clock), values in slow["delays"].items()
                         if name == port and kind == side]
                if not found:
                    raise FigureError(f"{mode}: port {port} has no {side} delay")
                for clock, values in found:
                    expected = [value if bound[0] == "ns" else value / 100.0 * slow["periods"][clock]
                                for value in bound[1]]
                    if set(values) != {"min", "max"} or any(
                            abs(values[key] - limit) > 0.0005 for key, limit in zip(("min", "max"), expected)):
                        raise FigureError(f"{mode}: {side} delay of {port} to {clock} is {values}, "
                                          f"the specification's is {expected}")
                    budget.setdefault(clock, (values["max"], values["min"]))
            slacks = []
            for corner in SLACK_CORNERS:
                measured = [sessions[(mode, corner)]["ports"].get(port) for port in ports]
                if None in measured:
                    raise FigureError(f"{mode} {corner}: a port of {group['names']} is missing from the session")
                for column in (1, 2):
                    values = [entry[column] for entry in measured if entry[column] is not None]
                    slacks.append(min(values) if values else None)
            names = ", ".join(f"``{name}``" for name in group["names"])
            clocks = ", ".join(f"``{clock}``" for clock in sorted(budget))
            maxima = ", ".join(f"{budget[clock][0]:.2f}" for clock in sorted(budget))
            minima = ", ".join(f"{budget[clock][1]:.2f}" for clock in sorted(budget))
            rows.append((names, mode, side, str(len(ports)), clocks, maxima, minima, *(ns(v) for v in slacks)))
    lines += list_table(rows)

    check = [("Mode", "Corner", "Worst setup", "Sign-off", "Worst hold", "Sign-off")]
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = sessions[(mode, corner)]["worst"]
            check.append((mode, corner, ns(setup), ns(figures.get(f"setup_slack_{mode}_{corner}_ns")), ns(hold),
                          ns(figures.get(f"hold_slack_{mode}_{corner}_ns"))))
    lines += paragraph("The sessions' worst slacks over the whole block stand beside sign-off's own:")
    lines += table(check) + [""]
    return lines


def supply_section(arguments, figures):
    design, die, pins = read_def(arguments.def_path)
    taps = {rail: [(pin.layer, pin.rect) for pin in pins if pin.name == rail] for rail in RAILS}
    signoff_ir = os.path.join(arguments.signoff, "ir")
    logs = {rail: read_ir_log(os.path.join(signoff_ir, f"{rail}.log")) for rail in RAILS}
    supply = number(logs["VDD"]["Supply voltage"], "Supply voltage")
    power_mw = number(logs["VDD"]["Total power"], "Total power") * 1000
    # The drop analysis prints three digits and gives the decap cells no power, so it may read up to their
    # leakage, which is most of the design's, below sign-off's power figure.
    if not -0.05 <= figures["power_mw"] - power_mw <= figures["leakage_power_mw"] + 0.05:
        raise FigureError(f"{signoff_ir}: power {power_mw} mW is not sign-off's power_mw {figures['power_mw']}")
    runs = ("virus", "virus, own", "workload")
    folders = {"virus": signoff_ir, "virus, own": arguments.virus, "workload": arguments.workload}
    currents = {run: {rail: read_currents(os.path.join(folders[run], f"{rail}.current.csv"), taps[rail])
                      for rail in RAILS} for run in runs}
    powers = {"virus": figures["power_mw"],
              "virus, own": read_own_power(os.path.join(arguments.virus, "ir_report.txt")),
              "workload": read_own_power(os.path.join(arguments.workload, "ir_report.txt"))}

    lines = ["Supply taps", "-----------", ""]
    lines += paragraph(
        f"Each rail enters at {len(taps['VDD'])} taps on "
        f"{', '.join(sorted({layer for layer, _ in taps['VDD']}))}. The current of a tap is the sum over the "
        "grid segments that leave its pin shape, in a static solve with every tap held at its ideal voltage. "
        f"The virus column is sign-off's own ``ir`` result, at its power of {powers['virus']:.1f} mW over one "
        "line's active pixels of the virus run.")
    lines += paragraph(
        "Sign-off does not solve the workload. Its column comes from the project's IR script, which solves the "
        "same grid in OpenROAD on the final DEF and the flow's extraction, with the activity that the workload's "
        f"power run dumped over one line's active pixels ({powers['workload']:.1f} mW). The same script with the "
        f"virus dump ({powers['virus, own']:.1f} mW) stands beside sign-off's virus as a measure of the method. "
        "It feeds each tap at a square at the pin's center, where sign-off feeds the whole pin, and takes its "
        f"power from OpenROAD at the typical corner. Currents in mA at {supply:g} V.")
    rows = [("Net", "Edge", "Tap center (um)", "Layer", "Virus", "Virus, own script", "Workload")]
    for rail in RAILS:
        for index, (layer, rect) in enumerate(taps[rail]):
            edge = "north" if rect[3] >= die[3] else "south" if rect[1] <= die[1] else "side"
            center = f"{(rect[0] + rect[2]) / 2:.1f}, {(rect[1] + rect[3]) / 2:.1f}"
            rows.append((rail, edge, center, layer, *(f"{currents[run][rail][index] * 1000:.2f}" for run in runs)))
        rows.append((f"{rail} total", "", "", "", *(f"{sum(currents[run][rail]) * 1000:.2f}" for run in runs)))
    rows.append(("Power / supply", "", "", "", *(f"{powers[run] / supply:.2f}" for run in runs)))
    lines += table(rows) + [""]

    limit = arguments.chip_drop_mv
    lines += ["Drop", "----", ""]
    lines += paragraph(
        f"The specification allows the chip {limit:g} mV of drop on each rail at 1.25 times the virus power, "
        "and the block's own drop, fed ideally at its taps, takes a share of it. The figures are sign-off's "
        "worst static drop on each rail at the virus power, and that drop scaled to 1.25 times the power, since "
        "a static drop is linear in the current.")
    rows = [("Rail", "Worst drop (mV)", "At (um)", "Share of the limit", "At 1.25 times the power (mV)",
             "Share of the limit")]
    for rail in RAILS:
        drop, instance, x, y = worst_drop(os.path.join(signoff_ir, f"{rail}.voltage.csv"), rail, supply)
        logged = number(logs[rail]["Worstcase IR drop"], f"{rail}.log")
        if abs(drop - logged) > 0.01e-3:
            raise FigureError(f"{signoff_ir}: {rail} drop {drop} V in the voltages, {logged} V in the log")
        millivolts = drop * 1000
        rows.append((rail, f"{millivolts:.2f}", f"``{instance.replace(chr(92), '')}`` ({x:.0f}, {y:.0f})",
                     f"{100 * millivolts / limit:.1f}%", f"{1.25 * millivolts:.2f}",
                     f"{125 * millivolts / limit:.1f}%"))
    lines += list_table(rows)
    return lines


def decap_section(arguments):
    counts = read_components(arguments.def_path)
    sizes = cell_sizes(arguments.lef)
    decaps = sorted(master for master in counts if master.startswith("sg13g2_decap_"))
    fills = sorted(master for master in counts if master.startswith("sg13g2_fill_"))
    for master in decaps + fills:
        if master not in sizes:
            raise FigureError(f"{arguments.lef}: no size of {master}")
    capacitance = decap_capacitance(arguments.liberty, decaps) if decaps else {}
    rows = [("Cell", "Count", "Area (um2)", "Capacitance")]
    for master in decaps + fills:
        value = capacitance.get(master)
        rows.append((f"``{master}``", str(counts[master]), f"{counts[master] * sizes[master]:.0f}",
                     "none" if master in fills else f"{value:g} pF" if value is not None else "not in the Liberty"))
    decap_area = sum(counts[master] * sizes[master] for master in decaps)
    fill_area = sum(counts[master] * sizes[master] for master in fills)

    lines = ["Decoupling", "----------", ""]
    if decaps:
        text = (f"The final layout holds {sum(counts[master] for master in decaps)} decap cells, "
                f"{decap_area:.0f} um2 in all, beside {fill_area:.0f} um2 of plain fill.")
        if any(capacitance[master] is None for master in decaps):
            text += " The Liberty gives no capacitance for them, so only their area is given."
        lines += paragraph(text)
    else:
        lines += paragraph(
            f"The final layout holds no decap cell, and its {sum(counts[master] for master in fills)} fill cells "
            f"({fill_area:.0f} um2) add no capacitance, so the block brings none beyond that of its cells and "
            f"grid. The fill step of ``{arguments.fill_script}`` gives the reason: "
            f"\"{fill_reason(arguments.fill_script)}\"")
    lines += table(rows) + [""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
