import argparse
import os
import re
import sys
from collections import defaultdict

# The nets and spares of an ECO patch file: their routed length in the final DEF, their worst slew and load at
# each mode and corner, the clock arrival at their sinks before and after (slow corner, the flow's extraction of
# both layouts), and the worst paths through the spares.
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"eco nets: FAIL {message}")
    sys.exit(1)


def read_patch(path):
    declared, nets, spares = [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "net":
            declared.append(words[1])
        elif words[0] == "use":
            name = words[4] if len(words) > 4 and words[3] == "as" else words[1]
            spares.append(name)
            for assignment in words[2:]:
                if "=" in assignment:
                    nets.append(assignment.split("=", 1)[1])
        elif words[0] == "reconnect":
            nets.append(words[3])
        else:
            fail(f"{path}:{number}: unknown line '{words[0]}'")
    kept = []
    for net in nets:
        if net == "-" or re.fullmatch(r"spare_\w+_tie_\d+", net) or net in kept:
            continue
        kept.append(net)
    return declared, kept, spares


def def_lengths(path, names):
    # Routed length of each net: the sum of its segments between points, in DEF units.
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    units = None
    lengths = {}
    inside = False
    current = None
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            current = wanted.get(name)
            if current is not None:
                lengths[current] = 0.0
        if current is None:
            continue
        points = re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", stripped)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[current] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        if stripped.endswith(";"):
            current = None
    if units is None:
        fail(f"{path} gives no DEF units")
    missing = [name for name in names if name not in lengths]
    if missing:
        fail(f"{path} has no net {missing[0]}")
    return {name: value / units for name, value in lengths.items()}


def read_results(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    nets, paths = {}, []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net" and len(fields) == 5:
            spread = fields[4].split()
            nets[fields[1]] = (int(fields[2]), float(fields[3]), tuple(float(v) for v in spread) if spread else None)
        elif fields[0] == "path" and len(fields) == 6:
            paths.append((fields[1], fields[2], None if fields[3] == "none" else float(fields[3]), fields[4], fields[5]))
        else:
            fail(f"{path}: unparsed line '{line.strip()}'")
    return nets, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("list", "report"))
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--data-limit", type=float, default=0.55)
    parser.add_argument("--clock-limit", type=float, default=0.30)
    parser.add_argument("--fanout-limit", type=int, default=8)
    args = parser.parse_args()
    declared, nets, spares = read_patch(args.patch)
    os.makedirs(args.out, exist_ok=True)

    if args.command == "list":
        with open(os.path.join(args.out, "nets.txt"), "w") as stream:
            stream.write("\n".join(nets) + "\n")
        with open(os.path.join(args.out, "nets_before.txt"), "w") as stream:
            stream.write("\n".join(net for net in nets if net not in declared) + "\n")
        with open(os.path.join(args.out, "spares.txt"), "w") as stream:
            stream.write("\n".join(spares) + "\n")
        open(os.path.join(args.out, "spares_before.txt"), "w").close()
        print(f"eco nets: {len(nets)} nets, {len(spares)} spares")
        return

    lengths = def_lengths(args.def_file, nets)
    after = {(mode, corner): read_results(os.path.join(args.out, f"{mode}_{corner}.tsv"))
             for mode in MODES for corner in CORNERS}
    before = read_results(os.path.join(args.out, "before_func_slow.tsv"))[0]
    after_flow = read_results(os.path.join(args.out, "after_func_slow.tsv"))[0]
    problems = []

    print("net\tlength_um\tsinks\tsinks_1.2\t" + "\t".join(f"slew_{m}_{c}" for m in MODES for c in CORNERS)
          + "\tclock_arrival_1.2\tclock_arrival")
    for net in nets:
        row = [net, f"{lengths[net]:.1f}"]
        sinks = after[("func", "slow")][0][net][0]
        row += [str(sinks), str(before[net][0]) if net in before else "new"]
        clock = after[("func", "slow")][0][net][2] is not None
        limit = args.clock_limit if clock else args.data_limit
        for mode in MODES:
            for corner in CORNERS:
                slew = after[(mode, corner)][0][net][1]
                row.append(f"{slew:.3f}")
                if slew > limit:
                    problems.append(f"{net} slew {slew:.3f} ns over {limit} ns in {mode} at {corner}")
        if sinks > args.fanout_limit:
            problems.append(f"{net} drives {sinks} pins, over the fanout limit of {args.fanout_limit}")
        for arrivals in (before.get(net, (0, 0, None))[2], after_flow[net][2]):
            row.append(f"{arrivals[0]:.3f}..{arrivals[1]:.3f}" if arrivals else "-")
        print("\t".join(row))

    print()
    print("mode\tcorner\tcheck\tworst_slack_ns\tthrough\tstartpoint\tendpoint")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                found = [path for path in after[(mode, corner)][1] if path[1] == check and path[2] is not None]
                if not found:
                    problems.append(f"no {check} path through the spares in {mode} at {corner}")
                    continue
                worst = min(found, key=lambda path: path[2])
                print(f"{mode}\t{corner}\t{check}\t{worst[2]:.3f}\t{worst[0]}\t{worst[3]}\t{worst[4]}")
                if worst[2] < 0:
                    problems.append(f"{check} slack {worst[2]:.3f} ns through {worst[0]} in {mode} at {corner}")

    print()
    for problem in problems:
        print(f"eco nets: FAIL {problem}")
    print(f"eco nets: {len(nets)} nets, {len(spares)} spares, {len(problems)} failures")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
