import argparse
import re
import sys
from pathlib import Path

RATIO_LIMIT = 1.3
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
COLUMNS = ("internal", "switching", "leakage", "total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*$")
CLASSES = (
    ("row macros", re.compile(r"^RM_IHPSG13_1P_512x64")),
    ("vector macros", re.compile(r"^RM_IHPSG13_1P_256x32")),
    ("clock gates", re.compile(r"^sg13g2_(s)?lgcp")),
    ("flops", re.compile(r"^sg13g2_s?dfr")),
    ("latches", re.compile(r"^sg13g2_dll")),
    ("buffers, inverters", re.compile(r"^sg13g2_(buf|inv|dly)")),
    ("tie cells", re.compile(r"^sg13g2_tie")),
    ("fill, decap, antenna", re.compile(r"^sg13g2_(fill|decap|antenna)")),
    ("other logic", re.compile(r"^sg13g2_")),
)


FIGURES = (
    ("line", "line measured"),
    ("cycles", "window cycles"),
    ("reads", "SRAM reads per 1000 cycles, whole frame"),
    ("row_reads", "row macro reads in the window"),
    ("row_writes", "row macro writes in the window"),
    ("vector_reads", "vector macro reads in the window"),
    ("vector_writes", "vector macro writes in the window"),
    ("unannotated", "pins without activity"),
)


class Missing(Exception):
    pass


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def parse_power(path):
    rows = {}
    for line in read_text(path).splitlines():
        match = ROW.match(line.strip())
        if match and match.group(1) in GROUPS + ("Total",):
            rows[match.group(1)] = dict(zip(COLUMNS, (float(value) for value in match.groups()[1:])))
    for name in GROUPS + ("Total",):
        if name not in rows:
            raise Missing(f"{path} has no {name} row")
    group_sum = sum(rows[name]["total"] for name in GROUPS)
    total = rows["Total"]["total"]
    if total <= 0 or abs(group_sum - total) > 1e-3 * total:
        raise Missing(f"{path}: the groups add up to {group_sum:.6g} W against a total of {total:.6g} W")
    return rows


def parse_instances(path):
    instances = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", *COLUMNS]:
        raise Missing(f"{path} has no instance table header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path}:{number}: cannot parse {line!r}")
        try:
            instances[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            raise Missing(f"{path}:{number}: cannot parse {line!r}") from None
    if not instances:
        raise Missing(f"{path} lists no instances")
    return instances


def parse_clock_nets(path):
    nets = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["net", "capacitance", "period", "power"]:
        raise Missing(f"{path} has no clock net header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Missing(f"{path}:{number}: cannot parse {line!r}")
        try:
            nets[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise Missing(f"{path}:{number}: cannot parse {line!r}") from None
    if not nets:
        raise Missing(f"{path} lists no clock net")
    return nets


def parse_run(run_dir):
    log = read_text(run_dir / "sim.log")
    if "BENCH PASS" not in log.splitlines():
        raise Missing(f"{run_dir / 'sim.log'} has no BENCH PASS")
    reads = re.search(r"^FIGURE sram_reads_per_kcycle (\d+)$", log, re.M)
    window = re.search(r"^POWER WINDOW line (\d+) start_ns (\S+) end_ns (\S+) cycles (\d+)$", log, re.M)
    accesses = re.search(r"^POWER ACCESSES row_reads (\d+) row_writes (\d+) vector_reads (\d+) vector_writes (\d+)$",
                         log, re.M)
    if not reads or not window or not accesses:
        raise Missing(f"{run_dir / 'sim.log'} lacks the read figure, the window or the access counts")
    if re.search(r"^POWER WINDOW (missing|with)", log, re.M):
        raise Missing(f"{run_dir / 'sim.log'} has no valid window")
    bench_window = [re.search(rf"^FIGURE active_{edge}_ns (\S+)$", log, re.M) for edge in ("start", "end")]
    if not all(bench_window):
        raise Missing(f"{run_dir / 'sim.log'} lacks the bench's active window")
    for edge, dumped, named in zip(("start", "end"), window.groups()[1:3], bench_window):
        if abs(float(dumped) - float(named.group(1))) > 0.01:
            raise Missing(f"{run_dir / 'sim.log'}: the dump {edge}s at {dumped} ns, "
                          f"the bench's window at {named.group(1)} ns")
    annotation = read_text(run_dir / "annotation.rpt")
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not unannotated:
        raise Missing(f"{run_dir / 'annotation.rpt'} has no unannotated count")
    return {
        "reads": int(reads.group(1)),
        "line": int(window.group(1)),
        "start_ns": float(window.group(2)),
        "end_ns": float(window.group(3)),
        "cycles": int(window.group(4)),
        "unannotated": int(unannotated.group(1)),
        "row_reads": int(accesses.group(1)),
        "row_writes": int(accesses.group(2)),
        "vector_reads": int(accesses.group(3)),
        "vector_writes": int(accesses.group(4)),
    }


def cell_class(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "other"


def unit_of(instance, master):
    # Registers keep their RTL path in their names, and the other cells have generated names
    if master.startswith("RM_"):
        return "macros"
    name = instance.lstrip("\\")
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return "generated names"


def split_table(workload, virus, key):
    sums = {}
    for instances, column in ((workload, 0), (virus, 1)):
        for name, (master, _, _, _, total) in instances.items():
            group = key(name, master)
            sums.setdefault(group, [0.0, 0.0, 0])
            sums[group][column] += total
            if column == 0:
                sums[group][2] += 1
    return sorted(sums.items(), key=lambda item: -item[1][1])


def quotient(numerator, denominator):
    return f"{numerator / denominator:.3f}" if denominator else "-"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Ratio of the virus power to the workload power")
    parser.add_argument("--workload", type=Path, required=True, help="folder of the workload run")
    parser.add_argument("--virus", type=Path, required=True, help="folder of the virus run")
    parser.add_argument("--summary", type=Path, help="table of both runs to write")
    args = parser.parse_args()

    try:
        runs = {}
        for name, run_dir in (("workload", args.workload), ("virus", args.virus)):
            runs[name] = parse_run(run_dir)
            runs[name]["power"] = parse_power(run_dir / "power.rpt")
            runs[name]["instances"] = parse_instances(run_dir / "instances.tsv")
            runs[name]["clock_nets"] = parse_clock_nets(run_dir / "clock_nets.tsv")
            instance_sum = sum(values[4] for values in runs[name]["instances"].values())
            total = runs[name]["power"]["Total"]["total"]
            if abs(instance_sum - total) > 1e-3 * total:
                raise Missing(f"{name}: the instances add up to {instance_sum:.6g} W against {total:.6g} W")
            if runs[name]["unannotated"] != 0:
                raise Missing(f"{runs[name]['unannotated']} pins of the {name} run have no activity from the dump")
    except Missing as error:
        print(f"power: {error}")
        print("virus_ratio missing")
        return 2

    workload = runs["workload"]
    virus = runs["virus"]
    ratio = virus["power"]["Total"]["total"] / workload["power"]["Total"]["total"]
    for run in (workload, virus):
        run["clock_port_power"] = sum(power for _, _, power in run["clock_nets"].values())
    ratio_with_ports = ((virus["power"]["Total"]["total"] + virus["clock_port_power"])
                        / (workload["power"]["Total"]["total"] + workload["clock_port_power"]))

    lines = ["Figure\tworkload\tvirus"]
    for field, label in FIGURES:
        lines.append(f"{label}\t{workload[field]}\t{virus[field]}")
    for run in (workload, virus):
        run["window_reads"] = 1000 * (run["row_reads"] + run["vector_reads"]) / run["cycles"]
    lines.append(f"SRAM reads per 1000 cycles, window\t{workload['window_reads']:.0f}\t{virus['window_reads']:.0f}")
    lines.append(f"window ns\t{workload['start_ns']:.3f} to {workload['end_ns']:.3f}\t"
                 f"{virus['start_ns']:.3f} to {virus['end_ns']:.3f}")
    for group in GROUPS + ("Total",):
        for column in COLUMNS:
            lines.append(f"{group} {column} mW\t{milliwatts(workload['power'][group][column])}\t"
                         f"{milliwatts(virus['power'][group][column])}")
    lines.append(f"clock port nets, not in the totals, mW\t{milliwatts(workload['clock_port_power'])}\t"
                 f"{milliwatts(virus['clock_port_power'])}")
    lines.append("")
    lines.append("Cell class\tcells\tworkload mW\tvirus mW\tvirus/workload")
    for group, (work, vir, count) in split_table(workload["instances"], virus["instances"],
                                                 lambda name, master: cell_class(master)):
        lines.append(f"{group}\t{count}\t{milliwatts(work)}\t{milliwatts(vir)}\t{quotient(vir, work)}")
    lines.append("")
    lines.append("Unit\tcells\tworkload mW\tvirus mW\tvirus/workload")
    for group, (work, vir, count) in split_table(workload["instances"], virus["instances"], unit_of):
        lines.append(f"{group}\t{count}\t{milliwatts(work)}\t{milliwatts(vir)}\t{quotient(vir, work)}")
    lines.append("")
    lines.append(f"virus to workload\t{ratio:.3f}")
    lines.append(f"virus to workload with the clock port nets\t{ratio_with_ports:.3f}")
    text = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.write_text(text)
    print(text, end="")

    print(f"virus_ratio {ratio:.3f}")
    if ratio < RATIO_LIMIT:
        print(f"power: the virus draws {ratio:.3f} times the workload, under the specification's {RATIO_LIMIT}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
